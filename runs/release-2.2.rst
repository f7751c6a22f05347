release-2.2: make signoff from a clean checkout, STATUS.STALLED in metal
=========================================================================

Release 2.2 is commit 7c0bfa6. It was cloned into a new folder with an
empty build folder, and ``make signoff`` ran there with the layout on eight
cores and the sign-off with ``-j 8``, beside the CI test of an earlier
commit and the release runs below on three other cores. It rebuilt release
2.1 (synthesis at 11.111 ns to GDS with the spare stage, views, own checks,
marker runs, lockstep and marker model tests) and signed off its two
configurations, then ran release 2.2's ECO stage on that routed database,
its own checks and tests, and the sign-off command on release 2.2's two
configurations. It took 86 minutes and ended with exit 0.

Release 2.1's final netlist and DEF came out identical to spares-1's (same
checksums), and the ECO stage's digest check passed on it first. Release
2.2's final DEF came out identical to eco2-1's. Every record check passed
against the rows that spares-1 and eco2-1 wrote.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_eco2_90mhz: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the project's checkout, where the lock check has no
locked files to compare, so it was not applicable there. The release runs
below ran in the project's checkout, whose layouts are the same, and include
the lock.

Release bars
------------

``signoff run --release`` once on each ECO configuration, in the project's
checkout on the eco2-1 build:

.. code-block:: text

   SIGNOFF PASS marabou_pcc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS marabou_pcc_eco2_90mhz: 31 passed; not applicable: rebuilt, levels, faults

Both passed with the lock (rtl/ as released in 2.0 and 2.1, the limits and
the testbench), the frozen check against release 2.1's routed DEF, the goals
(no cell added, removed, resized or moved, 40 nets routed again, setup and
hold at or above 0, the period of at most 11.111 ns in the 90 MHz
configuration) and every release bar, in about 25 minutes each on three
cores. The rtl check's note stands as in earlier releases: 558 of 13,929
compare points rest on 20,000 random cycles.

Own checks
----------

From the same ``make signoff``, on release 2.2's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - digest of release 2.1's base against the start of the ECO stage
     - pass, 81,577 instances in 426 groups; seen to fail on one cell moved
       by a site
   * - mask XOR of release 2.1's and release 2.2's GDS
     - pass, masks to re-cut mcon, met1 to met4, via to via3, no base layer
       changed; seen to fail on a GDS with one cell moved
   * - spare cells with the used list
     - pass, 20 used on their listed nets, every other spare as release 2.1
       left it; seen to fail with the read join's mux left out of the list
   * - approved cells in the final netlist and the routed DEF
     - pass
   * - floorplan and cell area budgets
     - pass, release 2.1's areas, aspect 1.93 listed as open
   * - mean clock insertion against release 1.1 at ss, tt and ff
     - pass, ``core_clk`` +2.31%, +1.13%, +1.54%, ``reg_clk`` -1.65%,
       -2.02%, -0.85%
   * - scan chains and a shift through each, on the ECO's netlist
     - pass, 557 and 558 flops
   * - four-state simulation of the patched RTL and of the ECO's netlist
     - pass after 1,015 cycles, every control output and ``scan_out`` known,
       and the ``STATUS`` read that holds ``STALLED`` known
   * - clock slew at every tree pin, three corners and two modes
     - pass
   * - abstract check at a generated top
     - pass
   * - stall runs, at 12.5 and 11.111 ns, and on release 2.1's RTL
     - pass; on release 2.1 the stall and backpressure runs fail on
       ``STALLED`` alone
   * - lockstep of release 2.1 against release 2.2, and its bad case
     - pass on three seeds; the bad case fails on ``reg_rdata``
   * - the model's stall tests, and their bad case
     - pass, 29 cases; the bad case fails on the two cases that pin it
   * - picture of the used spares and the new wires
     - written; refuses a net or a spare that the DEF lacks

The abstract of release 2.2 agrees with release 2.1's in outline, pins,
directions and pin shapes (scripts/compare_lef.py on the two LEFs of this
build, as ``make lef_compare`` runs it), and the spare list of release 2.2's
views marks the 20 used spares.

Power at the workload is 136.3 mW at 90 MHz and 127.1 mW at 80 MHz, as
release 2.1's to 0.1 mW, and the IR drop 0.59 and 0.52 mV, as release
2.1's.

CI
--

``.ci/run`` of commit 6965442 (7c0bfa6 and a run record) in a clean clone
with an empty HOME, on three cores beside the clean-checkout sign-off: 26
steps passed in 21.6 minutes. The four new steps (the lock, design and bench
of release 2.2's two configurations, the lockstep of release 2.1 against
release 2.2 and the model's stall tests) took 3.6 minutes of it. The same run
of e319ec5, with the earlier form of the lockstep bench, had passed in 20.7
minutes.
