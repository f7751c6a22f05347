ci-1: CI steps in groups side by side
=====================================

Sources: 208ae7b with the CI groups, the release-source and stamp changes and
the proof limits that this record describes, which landed in commit b0f6aac
together with three more CI steps (lockstep30, rtl_equivalence30 and
clock_trim_bad, run release-3.2). Commands: ``taskset -c 0-6 env -i
PATH=$PATH HOME= bash .ci/run`` in a clean clone, then ``make
mutant_proofs`` and ``make mutant_proofs_bad`` pinned to the same seven
cores.

CI ran its 26 steps one after another and took 21.6 minutes on release 3.1
(run release-3.1), while most of the machine stood idle. Most steps use one
to four cores, and the longest, the sign-off's bench with coverage and
mutants, waits most of its time on one long build of the bench.

What changed
------------

``make ci`` now runs the steps in six groups side by side (``CI_GROUPS`` in
the Makefile). Each group runs its steps in order on its own share of the
cores that make may run on, or of ``CI_CPUS``. The shares are set for 15
cores (3, 6, 1, 1, 2 and 2), and on fewer cores they shrink in proportion, so
on seven cores the groups took 0-1, 1-4, 4, 4-5, 5-6 and 6. Every tool that
the Makefile pins is given the group's cores, and thread counts stay as they
were. Each step's output is kept in build/ci and printed whole when the step
ends, and the table of verdicts and times follows as before. The run fails if
any step fails, and a step that is in no group stops it before it starts.

The first group alone builds the cell list, the memory views, the netlist
and the placement. The lane counts' step waits for that group's synthesis,
because its own synthesis checks the same content stamp. The stamps and the
sources of releases 1.0, 2.1, 2.2 and 3.0 used to be written through fixed
``.new`` names, which two makes side by side would write at once. They are
now written to a name of the shell's own and renamed, and release 2.2's are
made in a folder of their own.

The first clean run failed 16 of the steps, on the kit's root::

  tools/fourstate.sh: 9: PDK_ROOT: parameter not set

``env -i`` clears the variable, and the simulation scripts read it from the
environment. The sequential CI fails the same way under ``env -i``. The
Makefile now exports its default.

Results
-------

All 26 steps passed. ``make ci`` took 572 s and ``.ci/run`` 9.6 minutes on
seven cores, beside other jobs that held the machine's load at 14 to 16 and
at times ran on cores 0-6 as well. The model's tests shared core 4, which
slowed both. An earlier run of the same groups in the working clone took
461 s.

.. list-table::
   :header-rows: 1

   * - step
     - cores
     - time (s)
   * - cells, check_cells_synth
     - 0-1
     - 4, 18
   * - check_gates, check_gates_bad, equivalence
     - 0-1
     - 5, 10, 51
   * - placed_timing (with placement), place_checks
     - 0-1
     - 67, 2
   * - check_floorplan, check_floorplan_bad, check_spares, check_spares_bad
     - 0-1
     - 2, 5, 4, 6
   * - check_cells_placed, placed_equivalence, check_scan_placed
     - 0-1
     - 2, 34, 8
   * - early, early_90mhz
     - 0-1
     - 91, 106
   * - function
     - 1-4
     - 518
   * - model_marker_test
     - 4
     - 472
   * - model_test, model_stall_test
     - 4-5
     - 155, 266
   * - gate_checks, lockstep, lockstep22, fourstate
     - 5-6
     - 220, 114, 93, 3
   * - lanes (after check_cells_synth), bench_90mhz
     - 6
     - 413, 136
   * - whole of ``make ci``
     - 0-6
     - 572, against 1,296 one after another (run release-3.1)

The placed database came out byte for byte the same as one placed on eight
cores outside CI, although the layout tool ran with two threads here. The
lockstep run against release 3.0, which is not in CI, took 59 s on two cores.

Mutant proofs
-------------

Every mutant proof passed. The gap proof took 1,003 s, more than its former
limit of 900 s, so on this load it would have failed as a time-out::

  mutant17_gap: PASS in 1003 s
  mutant17_remap: PASS in 16 s

Its limit is now 2,100 s, about twice that run. The others keep theirs. The
remap equivalence (16 s here, 41 s with its spoiled case) stops after 300 s,
and the proofs that take a second stop after 120 s. Every spoiled proof still
failed as expected, in 50 s in all, and a limit of 5 s ended the gap proof as
a time-out with exit 2.

Not checked
-----------

No run had 15 cores of its own, so the time there is not measured. The
longest group there is expected to be the one of ``function`` alone, which
more cores do not shorten much, because its mutants wait for one long build
of the bench. Interrupting a run was tried only on a small make file, where
every step stopped.
