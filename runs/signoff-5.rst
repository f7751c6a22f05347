signoff-5: whole sign-off at the 48% outline, designed clock tree
=================================================================

Sources: commit d5fa874, the 48% outline of b248a5f with the clock tree by
design (doc/plan.rst, Clocks). ``make signoff`` laid the block out again from
the clock tree on and ran the sign-off command, which failed only on the
record, since the figures had moved from the frozen outline's. The command
was then run once more on the same build with ``signoff run
signoff/marabou_pcc.toml -j 8 --record`` (about 13 minutes, drc the longest
at 753 s), which wrote runs/signoff.csv.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
record not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (stock tree)
     - signoff-5 (designed tree)
   * - setup slack, func, ss_100C_1v60
     - +0.537 ns
     - +0.978 ns
   * - setup slack, shift, ss_100C_1v60
     - +21.617 ns
     - +21.395 ns
   * - hold slack, func and shift, ff_n40C_1v95
     - +0.105 ns
     - +0.097 ns
   * - clock arrival of core_clk at ss, tt, ff
     - 3.85, 2.10, 1.35 ns
     - 3.60, 1.96, 1.27 ns
   * - clock arrival of reg_clk at ss, tt, ff
     - 1.75, 0.96, 0.62 ns
     - 1.73, 0.95, 0.61 ns
   * - clock skew, port skew
     - 0.31, 0.16 ns
     - 0.37, 0.10 ns
   * - power at the workload (tt)
     - 125.9 mW
     - 126.3 mW, 73.6 mW in the memories
   * - static IR drop
     - 0.37 mV
     - 0.56 mV (0.03%)
   * - die area
     - 2.607 mm2
     - 2.607 mm2 (goal 2.615 mm2)
   * - DRC, LVS, router violations
     - clean
     - clean

Excerpt of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 147 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  ir           2 of 2 items passed, 342 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on met5
   PASS  lvs          10 of 10 items passed, 476 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock tree
----------

The clock report (``make clock_report``) on the final layout, functional
mode, extracted wires, mean arrival and in parentheses the skew in ns:

.. list-table::
   :header-rows: 1

   * - group
     - ss
     - tt
     - ff
   * - free-running registers
     - 3.55 (0.14)
     - 1.92 (0.08)
     - 1.24 (0.05)
   * - lanes, each
     - 3.45 to 3.51 (0.09)
     - 1.85 to 1.89 (0.06)
     - 1.20 to 1.23 (0.04)
   * - reorder write registers
     - 3.54 (0.04)
     - 1.89 (0.02)
     - 1.21 (0.02)
   * - SRAM clock pins, each memory
     - 3.52 to 3.81 (0.06)
     - 1.88 to 2.04 (0.03)
     - 1.21 to 1.30 (0.02)
   * - read data registers, each memory
     - 3.46 to 3.68 (0.10)
     - 1.85 to 1.99 (0.07)
     - 1.20 to 1.28 (0.04)
   * - SRAM pins less their read data
     - 0.04 to 0.26
     - 0.02 to 0.14
     - 0.01 to 0.08
   * - ``reg_clk`` registers
     - 1.64 (0.01)
     - 0.88 (0.01)
     - 0.57 (0.01)

The skew targets hold in every group. The mean insertion at ss misses the
plan's 3.3 ns target, set on placement wires, by up to 0.25 ns, and the
clock pins of T0 arrive 0.26 ns after their read data registers, 0.01 ns
over the 0.25 ns target. Both are written down in the plan; sign-off passes
with them.

Supply and power
----------------

The macro feeds check (``make macro_feeds``) lists a met4-to-met5 via of
each net at both faces of all ten memories:

.. code-block:: text

   macro                                        face      VDD    VSS
   u_gap.u_g0.u_macro                           lower       1      1
   u_gap.u_g0.u_macro                           upper       1      1
   ...
   u_table.copies\[3\].u_copy.u_macro           upper       1      1
   macro feeds: both faces of all 10 macros reach met5 on VDD and VSS

On the frozen outline's layout the same check fails at all ten upper faces.

The power check counts 73.6 mW in the memories because the limits' 5 mW per
macro is added to what each macro's typical Liberty view draws at the
workload's activity (about 2.9 mW for each table and reorder memory, mostly
its clock pins, and 0.04 mW for each clock-gated gap memory). The static
IR-drop analysis loads every instance with these figures, 126.3 mW in all,
so its 0.56 mV of drop is cautious by the 23.6 mW of Liberty power on top of
the specification's 50 mW.

Own checks
----------

On this layout the project's own checks passed: cell list in the final
netlist and DEF, floorplan (aspect 1.93 listed as open), scan chains (8 x
548 flops) and their shift simulation, clock gates, four-state simulation,
clock slew at every tree pin at each corner and mode (worst 0.427 ns at ss
against 0.5 ns), macro feeds, the slow abstract against the block (38 port
figures within 10 ps) and the other lane counts.
