mutants-1: the drawn mutants that survived the bench
====================================================

Sources: the RTL and specification at d67c1de (release 3.0's sources,
0fd9af0), unchanged, with the testbench and the bench run lines of this
record. Commands: ``signoff run
signoff/marabou_pcc.toml --only design,bench,coverage,mutants`` and the same
on ``signoff/marabou_pcc_90mhz.toml``, then the make targets that build the
testbench (``marker_runs``, ``marker_release``, ``stall_runs``,
``stall_release``, ``gate_checks``, ``gate_checks_bad``).

Five mutants of the sign-off's draw had survived the bench in earlier runs:
2, 5, 17 and 28 of the 30 drawn over all modules and 103 of the 20 in control
logic. One of them shows at the ports and now fails a run. The other four
change no output under any input, as far as the proofs and the reading below
reach, so they stay survivors.

Mutant 2: the output queue's start-of-frame tag
-----------------------------------------------

In ``pcc_remap`` the shift of queue entry 2 reads ``queue_sof`` of entry 2
instead of entry 3. The tag of a word moving up from entry 3 is then lost, and
a tag already in entry 2 is kept. It shows on ``out_sof`` only when the first
word of a frame sits three or four entries deep and the queue moves, that is
when the output is held on one of the last words of a frame while the next
frame's first words are already queued. The random backpressure of seed 12
(an extra run) caught it in one earlier sign-off and missed it in the next,
and seed 6 never did.

The backpressure run now takes ``+park_frame_end=2``. The output is held on
the third-last word of the frame's last virtual row until the next frame's
raw row 0 has been taken and 64 more cycles have passed, so the next frame's
first word waits four entries deep. The run fails if the park never happens,
or if ``out_valid`` falls between the release and the transfer of that word
(then the word did not wait in the queue). That last check was seen to fail
on a copy of the bench that pauses the pixel source through the frame's last
row. The park lasts about 65 cycles. The scoreboard's check of ``out_sof``
catches the mutant::

  BENCH FAIL cycle 132318: output word 0 of virtual row 0 (raw row 0): got row 0 sof 0 last 0 data ffff580effffffff000024450345ffff, expected row 0 sof 1 last 0 data ffff580effffffff000024450345ffff

Both sign-off configurations now mark it caught by
``test=backpressure,seed=6,park_frame_end=2``. The same line came from a run
of the bench on a hand-mutated copy of the RTL, while the run without the
plusarg passed on that copy.

Mutants that no input can show
------------------------------

Each was proved on the RTL text, copied and changed only as said. Clock
gates were taken as enables on ``clk``, which is how the kit's gate cell
clocks the flops behind it, and the memory macros were cut out with their
read data left free in every cycle. An assertion of the design that states a
property of its surroundings was left out of the copy it sits in. Every proof
was also run on a spoiled variant (an assumption or a cycle taken away, or a
bit flipped) and failed there, as it must. The whole-lane proof below is the
exception, since it never finished.

Mutant 5 holds the read data gate of table copy 2, port 0, open. Only lane 4
reads that register (copy 2's port 1 feeds lane 5, and only copy 0 serves
table reads). The lane reads ``table_data`` for a word two cycles after the
word entered, and in both designs the register was loaded at the edge before,
because the table read and the lane input are both ``join_valid``. Proved by
induction: in every cycle with the lane's ``valid[2]`` set, the original and
the mutant register hold the same value. A second proof of the whole lane
pair (every valid ``out_pixel`` equal) was still undecided after 30 minutes
by induction and 15 minutes by a property-directed search, so that step rests
on reading ``pcc_lane`` (``table_data`` enters only ``deadtime_sum``, which
is loaded at that cycle) and ``pcc_reorder`` (lane results are written only
at the edge timed by ``delay_valid``).

Mutant 17 holds ``read1`` of row bank 3 at 1. The bank reads in every cycle
and its read data register loads in every cycle out of reset. Port 1 of the
macro only reads, so both macros hold the same contents. Proved by induction:
two cycles after a read of the original (``fire`` with ``pass != 2``), which
is when the gap stage takes the data as a valid, non-replayed word, both
registers hold the same value. Also proved: ``pcc_remap`` ignores
``in_word``, ``in_pixels``, ``in_row``, ``in_sof`` and ``in_frame_end`` while
``in_valid`` is 0 (all 1,462 equivalences of its registers and outputs, by
induction, against a copy that zeroes those inputs then). The step between,
through ``pcc_gap``, was proved on two copies from any start state, one fed
the original's bits 127:96 and one anything but in a valid, non-replayed
cycle. From the second edge on both give the same ``out_valid`` and, while it
is 1, the same word, pixels, row and tags, and in every cycle they drive the
gap memories' write pins alike, so the two copies may share the memories'
read data. Induction had not decided it in 15 minutes. A property-directed
search proved it in 11.5 minutes.

Mutant 28 inverts ``delay_part == source_high`` in ``position_enable``. The
term counts only when ``delay_split`` is 1, and ``join_split`` loads
``split``, which is ``(LANES != 8) && ...``, so a constant 0 at eight lanes
(the logic optimizer removes the register). Proved by induction on
``pcc_reorder`` with ``join_split`` at 0: five edges later the two ``position_enable``
vectors are equal in every cycle. As ``join_split`` holds its power-up value
until the first edge, the mutant can differ only up to the sixth edge after
power-up, when the write path holds power-up values in either design, and
every bank address of a slot is written again by the row that fills it
before the slot is read.

Mutant 103 loads ``flush_row`` in every cycle instead of with ``in_valid``.
``flush_row`` is read only through ``push_row``, and only while
``flush_full`` or ``flush_last`` is 1. Both are set one edge after a cycle
with ``in_valid``, which loads ``flush_row`` with the same ``in_row`` in
either design. Proved by induction on a copy of ``pcc_remap`` that holds both
registers from the same start value: ``push_row`` is the same in every cycle.
The mutant is equivalent, which confirms the earlier analysis.

The harnesses are kept in ``tests/proofs``. ``make mutant_proofs`` builds
the copies of each proof from ``rtl/`` when it runs. A script
(``tests/proofs/gates_as_enables.py``) moves every flop behind a clock gate
onto ``clk`` with the gate's enable, and a patch per copy applies the mutant,
cuts out the macros and drops the assertions named above. Each proof runs in
``build/mutant_proofs/NAME``, and a time-out, a crash or an undecided proof
fails the target. ``make mutant_proofs_bad`` applies a case from
``tests/cases`` to each proof and passes only if every one ends with a
counterexample or an unproven equivalence. Neither target is part of CI or
make signoff, because the gap proof alone takes about 13 minutes.

Two details differ from the first runs, and the proofs pass with them. The
macro stand-in of the mutant 28 proof now leaves its read data free instead
of at 0, and the copy of ``pcc_remap`` for mutant 103 now takes its entries'
clock gates as enables. One check is new (``mutant28_split``). It proves with
Yosys's ``sat`` that ``split`` is 0 in every state of ``pcc_input`` at eight
lanes, with its buffers' contents left free, and it finds a state with
``split`` at 1 at seven lanes.

Both targets ran on release 3.0's RTL (``rtl/`` is unchanged since 0fd9af0),
one proof at a time. From the logs of the gap proof and of the equivalence::

  SBY  1:41:00 [mutant17_gap] summary: engine_0 (abc pdr) returned PASS
  SBY  1:41:00 [mutant17_gap] DONE (PASS, rc=0)
  Of those cells 1462 are proven and 0 are unproven.

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - method
     - time (s)
     - spoiled case
     - spoiled result
   * - ``mutant5_bank``
     - 5
     - induction, depth 6
     - 1
     - registers compared at ``valid[1]``
     - fails at step 2
   * - ``mutant17_bank``
     - 17
     - induction, depth 6
     - 1
     - read data not taken equal after a read
     - fails at step 2
   * - ``mutant17_gap``
     - 17
     - property-directed search
     - 771
     - bits 127:96 never taken equal
     - fails at step 0, the gap memories' write data differ
   * - ``mutant17_remap``
     - 17
     - Yosys equivalence, 1,462 pairs
     - 18
     - pixel bit 0 flipped in the masked copy
     - 32 pairs unproven (``out_data`` and queue entry 0)
   * - ``mutant28_reorder``
     - 28
     - induction, depth 8
     - 1
     - ``join_split`` not held at 0
     - fails at step 5
   * - ``mutant28_split``
     - 28
     - Yosys ``sat``, one step
     - 1
     - ``LANES = 7``
     - a state with ``split`` at 1
   * - ``mutant103_remap``
     - 103
     - induction, depth 4
     - 1
     - ``flush_row`` compared instead of ``push_row``
     - fails at step 1
   * - whole target
     -
     -
     - 798
     -
     -
     - 50 s, every case fails

The gap proof took 11.5 minutes in the first run and 771 s here, so its time
moves with the machine's load. Its limit is 900 s, and the other proofs stop
after 120 s (300 s for the equivalence). The spoiled gap proof is searched by
induction, not by the property-directed search. On the spoiled harness that
search reported a failure after 5 s, but the conversion of its trace stopped
with an internal assertion of the tool, which counts as an error. The bad
target therefore shows that the gap harness can fail, not how the search
reports it. For mutant 103 the start-value assumption turned out not to be
needed (the proof passes without it), so its spoiled case compares the
registers themselves and shows that the mutant does change ``flush_row``. The
proofs that never finished (the whole lane pair of mutant 5, and the gap step
by induction) are not in the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all (before, after)
     - control (before, after)
     - lines
     - branches
   * - 12.5 ns
     - 26 or 27 of 30, 27 of 30
     - 19 of 20, 19 of 20
     - 99.84%, 99.84%
     - 99.197%, 99.197%
   * - 11.111 ns
     - 26 or 27 of 30, 27 of 30
     - 19 of 20, 19 of 20
     - 99.84%, 99.84%
     - 99.197%, 99.197%

Before is run release-3.0, where the extra backpressure run of seed 12
caught mutant 2 (27 of 30), and a later sign-off of the same sources, not
recorded, where it survived (26 of 30). The survivors after are 5, 17, 28
and 103 in both configurations. Coverage is the design's own bench, as the
sign-off counts it at a release.

Wall time of the twelve runs in the sign-off's bench, in seconds. The times
move by a few tenths from run to run with the machine's load. The park adds
about 65 cycles to the backpressure run, and no other run's stimulus changed.

.. list-table::
   :header-rows: 1

   * - run
     - 12.5 ns before
     - 12.5 ns after
     - 11.111 ns before
     - 11.111 ns after
   * - workload
     - 1.905
     - 2.125
     - 2.416
     - 2.478
   * - queue
     - 1.679
     - 1.243
     - 1.588
     - 1.524
   * - adjacent
     - 2.489
     - 2.250
     - 2.383
     - 2.473
   * - geometry 14567
     - 2.178
     - 1.586
     - 1.715
     - 1.973
   * - geometry shuffled
     - 2.459
     - 2.646
     - 1.741
     - 2.387
   * - backpressure
     - 1.988
     - 1.859
     - 2.113
     - 1.655
   * - late_coefficients
     - 0.907
     - 0.849
     - 0.850
     - 0.854
   * - registers
     - 2.093
     - 2.115
     - 1.896
     - 2.056
   * - resets
     - 0.339
     - 0.483
     - 0.648
     - 0.618
   * - malformed
     - 2.542
     - 1.546
     - 2.477
     - 2.354
   * - marker_errors
     - 0.130
     - 0.132
     - 0.149
     - 0.088
   * - stall_resets
     - 0.589
     - 0.499
     - 0.327
     - 0.546
   * - total
     - 19.30
     - 17.33
     - 18.30
     - 19.01

The marker, stall, release-comparison and clock-gate targets pass with the
new bench, and so does the bench part of ``make lanes`` (the short run at six
and seven lanes), run by hand. On release 2.1's RTL the backpressure run with
the park fails only on ``STALLED``, as ``stall_release`` requires.

Not run or not checked
----------------------

The sign-off ran only design, bench, coverage and mutants. Gate-level runs,
power and the rest were not run. The workload's stimulus is unchanged. The
synthesis part of ``make lanes`` and the lockstep targets, which do not build
this testbench, were not run. The gate checks run backpressure without the
new plusarg. The sign-off's own prover did not try the survivors (it cannot
model the design's memories), so the four survivors stay listed. The proofs
cover single modules. The links between them (which signal feeds which, and
at which cycle) and the step through ``pcc_lane`` for mutant 5 rest on
reading the RTL.
