release-2.1: make signoff from a clean checkout, spare cells on the 90 MHz grade
===============================================================================

Release 2.1 is commit fb2a638. It was cloned into a new folder with an
empty build folder, and ``make signoff`` ran there with the default thread
counts (synthesis on 4 threads, layout on 8, sign-off with ``-j 8``), beside
the CI test of the same commit on three other cores. It synthesized the RTL
at 11.111 ns, took it to GDS with the spare stage, wrote the hand-off views,
the spare list among them, ran the project's own checks, the marker runs,
the lockstep run and the marker model tests, and last the sign-off command
on both configurations. It took 37 minutes and ended with
exit 0.

The final netlist and DEF came out identical to spares-1's (same checksums),
and both record checks passed against the rows that spares-1 wrote.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the project's checkout, where the lock check has no
locked files to compare, so it was not applicable there. The release runs
below ran in the project's checkout, whose layout is the same, and include
the lock.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout on the spares-1 build:

.. code-block:: text

   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both passed with the lock (rtl/ as released in 2.0, the limits and the
testbench) and every release bar, in about 10 minutes each on twelve cores.
The rtl check's note stands as in earlier releases: 558 of 13,923 compare
points rest on 20,000 random cycles.

Own checks
----------

From the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells in the final netlist and the routed DEF
     - pass
   * - floorplan (outline, macros, pins, layers, cell area against the
       logic's 339,800 um2, the spares' 6,200 um2 and the whole's
       346,000 um2)
     - pass, logic 327,061, spares 6,171, whole 333,232 um2, aspect 1.93
       listed as open; seen to fail above each budget (265,900, 5,000 and
       300,000 um2)
   * - spare groups (count, mix, places, ties, open outputs, flops on
       ungated leaves and in the chains, free sites beside the ties, tie
       wiring, no spare changed since the stage)
     - pass on the placed and the final DEF, 36 groups and 612 cells; seen
       to fail on a removed and on a resized spare
   * - mean clock insertion against release 1.1 at ss, tt and ff
     - pass, ``core_clk`` +2.19%, +1.00%, +1.44%, ``reg_clk`` -2.49%,
       -2.84%, -1.62%; seen to fail on a scaled reference
   * - scan chains and a shift through each
     - pass, 557 and 558 flops with the spare flops (balance 1.002)
   * - a clock gate on every lane and memory
     - pass, 35 gates
   * - four-state simulation of the RTL and of the final netlist
     - pass after 1,015 cycles, both, every ``scan_out`` known
   * - clock slew at every tree pin, three corners and two modes
     - pass
   * - supply vias at both faces of every macro
     - pass
   * - slow abstract against the block at a generated top
     - pass, 38 port figures within 10 ps
   * - abstract against release 2.0's
     - same outline, pins, directions and pin shapes (below); seen to fail
       on a pin moved to met3
   * - path groups below a spare's detour at 90 MHz
     - listed in run spares-1 and the integration notes; the report fails
       on a slack that is not a number
   * - the other lane counts (6 and 7)
     - pass, bench and synthesis
   * - marker runs at 12.5 and 11.111 ns, lockstep of release 1.0, model
       tests with the marker cases
     - pass; each seen to fail on its bad case

Abstract against release 2.0
----------------------------

Release 2.0's LEF, from a clean build of 135ad5e, against this release's::

    make lef_compare REFERENCE_LEF=.../marabou_pcc.lef
    reference ...: marabou_pcc, 2239.28 x 1164.16 um, 479 pins, 637 pin shapes on met2, met3, met5
    abstracts agree: outline, pins, directions and pin shapes

Power and IR
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz
     - 80 MHz
     - release 2.0, 90 and 80 MHz
   * - power at the workload, tt, memories at the specification's 5 mW
       (sign-off)
     - 136.3 mW
     - 127.1 mW
     - 136.9, 127.7 mW
   * - the spares' share, clock activity alone (layout tool)
     - about 0.5 mW
     -
     -
   * - power with the memories scaled to 5.625 mW (estimate)
     - about 142.5 mW
     -
     - about 143.2 mW
   * - static IR drop, worst rail (sign-off)
     - 0.59 mV
     - 0.52 mV
     - 0.46, 0.41 mV

Not run here
------------

``.ci/run`` of fb2a638, in a clean clone with an empty ``HOME`` on three
cores beside the ``make signoff`` above, passed all 22 steps in 16.8
minutes, the spare check and its bad cases among them. The GDS was not read
by a second DRC or LVS deck beyond the sign-off command's own; the memories
keep their typical-only models, so their figures at ss and ff and their
power are estimates; and no IR analysis was run at the scaled memory power.
