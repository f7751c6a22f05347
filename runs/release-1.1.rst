release-1.1: make signoff from a clean checkout, release 1.0 and ECO 1
======================================================================

Release 1.1 is ECO 1 at commit 18dccab. That commit was cloned into a new
folder beside the project's checkout, whose build folder was empty, and
``make signoff`` ran there with the default thread counts (synthesis on 4
threads, layout on 8, sign-off with ``-j 8``). It rebuilt release 1.0 from
its sources to GDS with its views and own checks, then applied the patches
of eco/ to a copy of the sources, synthesized it, proved the netlist change,
ran the ECO's layout stage on release 1.0's database, wrote the ECO's views
and ran its own checks, the marker runs, the lockstep run and the marker
model tests, and last ran the sign-off command on both configurations. It
took 2,476 s (41 minutes) in all and ended with exit 0.

Both layouts came out identical to the recorded ones: release 1.0's to
signoff-5, ECO 1's to eco1-signoff-1 (every figure equal, and both record
checks pass).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The clone stands beside the project's checkout, so the lock check ran and
passed in both configurations.

The project's own checks, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ECO 1
   * - approved cells in the final netlist and the routed DEF
     - pass
     - pass
   * - floorplan (utilization, outline, macros, pins, layers)
     - pass, aspect 1.93 listed as open
     - pass, aspect 1.93 listed as open
   * - scan chains and a shift through each
     - pass, 8 x 548 flops
     - pass, 548 to 551 flops
   * - a clock gate on every lane and memory
     - pass
     - pass
   * - four-state simulation of the RTL and of the final netlist
     - pass after 1,015 cycles, both
     - pass after 1,015 cycles, both (the ECO's RTL)
   * - clock slew at every tree pin, 3 corners and 2 modes
     - pass
     - pass, worst 0.427 ns at ss against 0.5 ns
   * - supply vias at both faces of every macro
     - pass
     - pass
   * - slow abstract against the block at a generated top
     - pass, 38 port figures within 10 ps
     - pass, 38 port figures within 10 ps
   * - the other lane counts (6 and 7)
     - pass, bench and synthesis (16,766 and 18,024 cells)
     -
   * - netlist change proved against the new synthesis
     -
     - pass, 5 registers added and 2 changed; the wrong gate of
       tests/cases/eco_netlist_wrong_gate.patch is rejected
   * - marker runs
     -
     - pass, all five; on release 1.0's RTL all five fail, on COEF_ALIGN
       and the ``CONTROL`` read-back only, as expected
   * - lockstep of release 1.0 and ECO 1 with ``MARKER`` at 0
     -
     - pass, 4 seeds of 300,000 cycles (12 rst_n and 8 reg_rst_n pulses,
       short, long and unframed rows, short frames, backpressure); the
       late ``coef_ready`` case fails as expected
   * - model on the marker cases
     -
     - pass, 142 tests; the copy that skips pad words fails the three
       expected tests

Release bars
------------

``signoff run --release`` then ran once on each configuration on the same
build, the two side by side on seven and eight cores: release 1.0's in 533 s
and ECO 1's in 548 s. Both ended in SIGNOFF PASS with the same checks and
figures as above, the lock check included, and printed no release bar that
failed.

.. code-block:: text

   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS marabou_pcc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The command judges only its own keys, so the project's own listed miss, the
outline's aspect of 1.93 against about 1.6 (signoff/pending), does not enter
its verdicts, and neither layout is signed off at that target. At a release
the ECO's marker runs, which are an extra bench of its configuration, do not
count for coverage and mutants; the released testbench alone reached 99.8%
of lines, 99.2% of branches and every drawn mutant on the ECO's RTL.
