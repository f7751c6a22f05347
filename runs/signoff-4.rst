signoff-4: whole sign-off at the 48% outline, stock clock tree
==============================================================

Sources: commit b248a5f (48% outline, both macro faces fed, output pins
centred on the band). Command: ``make signoff`` on the existing build, which
laid the layout out again from the floorplan and ran ``signoff run
signoff/marabou_pcc.toml -j 8`` (about 27 minutes in all).

Verdict: SIGNOFF FAIL, 29 checks passed, only ``record`` failed. The recorded
figures in runs/signoff.csv were those of the frozen outline, and the die
and core areas, the excepted endpoints and the clock figures moved more than
the record allows. No check of the layout failed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (frozen outline)
     - signoff-4 (48% outline)
   * - setup slack, func, ss_100C_1v60
     - +1.458 ns
     - +0.537 ns
   * - hold slack, func and shift, ff_n40C_1v95
     - +0.089 ns
     - +0.105 ns
   * - clock arrival at ss, skew, port skew
     - 3.62, 0.31, 0.17 ns
     - 3.85, 0.31, 0.16 ns
   * - power at the workload (tt)
     - 124.6 mW
     - 125.9 mW, 73.6 mW in the memories
   * - static IR drop
     - 0.50 mV
     - 0.37 mV (0.02%)
   * - die area
     - 2.820 mm2
     - 2.607 mm2 (goal 2.615 mm2, passed)
   * - DRC, LVS, router violations
     - clean
     - clean

.. code-block:: text

   PASS  slack        36 of 36 items passed, 137 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       22 of 27 items passed, 0 s
           core_area_um2  2.5719e+06, recorded as 2.7842e+06 (within 5.57e+04)
           die_area_um2   2.6069e+06, recorded as 2.8201e+06 (within 5.64e+04)
   SIGNOFF FAIL marabou_pcc (not signed off): 29 passed; failed: record

The project's own checks passed on this layout: cell list, floorplan (the
aspect of 1.93 listed as open), scan chains and their shift, clock gates,
four-state, clock slew at every tree pin (worst 0.405 ns at ss against
0.5 ns), and the other lane counts.

The stock tree gave 3.85 ns of insertion at ss, more than on the frozen
outline, because the logic band is narrower and the memories' clock pins at
the core edge are the farthest sinks. The clock tree was then designed from
the floorplan (doc/plan.rst, Clocks) and the layout run again as signoff-5.
