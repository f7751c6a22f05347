release-3.2: make signoff from a clean checkout and the release bars
====================================================================

Release 3.2's sources are commit 18f8ddd (cb0c4d1 with the area report's table mended, see below). Against release 3.0 (0fd9af0) it
declares the reorder's chip map packed within a slot, so that the sign-off's
register check passes with no retimed entry (run regcheck-1), and builds a
new layout of that netlist: the scan chains end on no flop that launches a
crossing and on no flop behind the test clock mux, the input queue's four
clock gates start the tree at full strength, a strong copy of the output
queue's take signal stands by the east spare group, the trim judges its
steps at three corners on routed wires, and the timing ECO aims
``out_ready`` 0.5 ns later than its budget (run tree-1 and this record).

Function
--------

``make lockstep30`` ran release 3.0's RTL beside release 3.2's for three
seeds of 400,000 cycles with backpressure, resets in mid-run, register
traffic, malformed frames and ``pix_sof`` inside rows, and compared every
output in every cycle: no difference. ``make lockstep30_bad`` fails on a
read address bit held at 1. ``make rtl_equivalence30`` proved the two RTLs
equal at all 21,775 pairs of outputs, register inputs and macro pins, with
the chip map's bits paired by element, in about 20 s; with a chip-map bit
flipped it leaves exactly that bit's two pairs unproven. The model and the
specification are unchanged, and tb/ is the locked testbench of release
3.1. The sign-off's bench catches the same 27 of 30 drawn mutants and 19 of
20 in control logic, with the same four survivors as release 3.1, and
covers 99.84% of lines and 99.20% of branches.

Clean checkout
--------------

A clean clone of cb0c4d1 was taken into a new folder with an empty build
folder, and ``make signoff`` ran there with the layout tool on its eight
threads. The synthesized netlist, the final netlist and the final DEF came
out byte-identical to those on which ``--record`` had written the figures.
Every own check passed with its bad case where the project wrote one: clock
insertion (``core_clk`` inside at ss, tt and ff; ``reg_clk`` -6.66, -7.31
and -5.90%, open under its row), the trim's rule cases, clock places (none
of 838 moved), clock slew (worst 0.343 ns at ss, limit 0.5), floorplan and
budgets (logic 314,903, spares 6,171, whole 321,074 um2), spare check, scan
shift through every chain, clock gates, four-state, the abstract at a
generated top (38 rows within 10 ps), the marker, stall and gate runs, the
three lockstep runs, the model tests and the reach report's bad cases. The
overflow (2,167 tracks), the trial route (107 nets) and the outline's aspect
reported their listed misses as open. Then the sign-off command on both
configurations, and the reach report against release 2.1's list on the
sign-off's 90 MHz parasitics:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   out_ready                                         0.571    0.474  held
   coefficient inputs                                1.173    0.879  held
   every listed group held its slack, and no group joined the list

The run took 75 minutes. Its last step, the area report, stopped: its table
of repairs expected the timing ECO to log two rounds of hold buffers, as on
release 3.0, and this layout's ECO repaired hold once and setup once (the
``out_ready`` margin). Commit 18f8ddd counts each as the sum of its rounds,
and ``make area_report area_report_bad`` then passed in the same clone,
updated to 18f8ddd, on the same build: 8,875 repair buffers, 54,159 um2.
Nothing else that the build reads changed between cb0c4d1 and 18f8ddd but
the reasons of signoff/pending's rows, whose keys are the same, so release
3.2's sources are 18f8ddd. ``make lef_compare`` against release 3.0's
abstract, whose outline and pins are release 2.2's (run release-3.0), read
"abstracts agree: outline, pins, directions and pin shapes".


Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout at 18f8ddd on the same layout (the build of the clean clone):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both pass the release bars, so release 3.2 is signed off. The rows of
signoff/pending under the project's own keys (the outline's aspect, the
trial route, the global-route overflow and ``reg_clk``'s insertion) are the
project's own checks and no items of the sign-off.


Overflow and the trial route
----------------------------

``make overflow`` reads 2,167 tracks over the adjusted capacity at global
routing, 2,121 on met1, against release 2.1's 1,219 (release 3.0: 411). The
demand is 265,022 tracks. The same flow gives release 3.0's netlist 538
tracks at about 249,500, and every layout of release 3.2's netlist in run
tree-1 gave 1,953 to 2,197. The two synthesized netlists differ only in the
chip map's few cells (72,086 against 72,100 pins, the same high-fanout
nets), so the new netlist's placements take about 6% more wire. Detailed
routing closes clean. Three placement settings were tried afterwards on the
same netlist, each in a checkout of its own and judged at global routing:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow (tracks)
     - outcome
   * - release 3.2's flow (timing-driven)
     - 2,167
     - this layout
   * - without timing drive
     - 301
     - tree 9.3% late (``core_clk``) and 11.3% late (``reg_clk``) at ss
   * - routability-driven
     - 2,167
     - the same placement: the layout tool does not take the setting here
   * - target density 0.45 for 0.50
     - 2,167
     - the same placement

None was adopted, since the only one that lowered the overflow moved the
tree out of the window, and a new base would have needed the records and the
release runs again. The miss stands in signoff/pending
(``global_route_overflow``).

The trial of release 2.2's change (``make trial_report``) taps the new
``eco_tap_take`` by name. Its take net is 6.7 um of wire at 0.067 ns of slew. It routed clean at
the third try, with 107 nets against 40: 19 new, and 88 held nets freed
round the violations of the first two tries, whose joins in ``spare_2_2``
met held wiring. The worst slew at ss is 0.466 ns on ``net7400``, the next
value of ``read_data[14]``, inside 0.5 ns, and new nets run at 0.32 to 1.41
times their span (1.02 to 1.41 for those of 50 um or more). The same figures
came with six and with eight threads. On the layout before the timing ECO's
``out_ready`` margin the trial kept 46 violations after six tries, and the
report now gives such a route as a miss with its net count, since
extraction refuses a layout with shorts.

Against release 3.0
-------------------

Figures of the sign-off's record runs on this layout (``--record``, then the
clean-checkout run below) against release 3.0's (run release-3.0):

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.2
   * - sign-off at 80 / 90 MHz, ``--release``
     - PASS / PASS, resting on a ``[[retimed]]`` entry that was untrue
     - PASS / PASS with the register check passing, no retimed entry
   * - power at the workload, 80 / 90 MHz (goals 121.73 / 130.29)
     - 120.30 / 128.65 mW
     - 121.52 / 130.02 mW
   * - setup at ss, 80 / 90 MHz
     - +1.342 / +0.619 ns
     - +1.930 / +0.541 ns
   * - hold at ff
     - +0.106 ns
     - +0.098 ns
   * - static IR drop, 80 / 90 MHz
     - 0.34 / 0.38 mV
     - 0.40 / 0.45 mV
   * - standard-cell area (sign-off's count)
     - 309,582 um2
     - 311,261 um2
   * - logic / spares / whole (floorplan check, with taps)
     - 313,224 / 6,171 / 319,395 um2
     - 314,903 / 6,171 / 321,074 um2
   * - wire length
     - 1.618 m
     - 1.669 m
   * - synthesized cells
     - 20,365
     - 20,376
   * - ``core_clk`` insertion, ss / tt / ff
     - +1.23 / +0.20 / +0.97%
     - -0.96 / -1.89 / -1.00%
   * - ``reg_clk`` insertion, ss / tt / ff
     - -0.83 / -2.81 / -1.73%
     - -6.66 / -7.31 / -5.90% (open)
   * - clock cells on record, moved after the tree
     - 807, none
     - 838, none
   * - global-route overflow
     - 411 tracks
     - 2,167 tracks (open)
   * - spare reach at 90 MHz against release 2.1's list
     - held, coefficient inputs +0.987 ns
     - held, out_ready +0.571 ns, coefficient inputs +1.173 ns
   * - trial of release 2.2's change (40 nets, 0.5 ns)
     - 43 nets, 0.746 ns on an inv_1
     - 107 nets, 0.466 ns (open)
   * - drawn mutants caught, coverage
     - 27 of 30, 19 of 20; 99.84% lines, 99.2% branches
     - the same, the same four survivors

The power goals hold with 0.21 and 0.27 mW to spare, against 1.43 and
1.64 mW for release 3.0. Most of the rise is the clock: 8.87 mW at 80 MHz
and 9.95 mW at 90 MHz on the sign-off's analysis, against release 3.0's 8.33
and 9.33 mW, from a tree of 838 clock cells against 807. The hold slack's
worst end is in shift mode at ff.


CI
--

``.ci/run`` in a clean clone with an empty HOME, 29 steps in six groups
(three more than release 3.1's: ``lockstep30``, ``rtl_equivalence30`` and
``clock_trim_bad``):

.. list-table::
   :header-rows: 1

   * - commit
     - cores
     - time
     - result
   * - b0f6aac
     - 7-14, alone
     - 6.8 minutes (``make ci`` 403 s)
     - 29 passed
   * - 11f7c5a
     - 0-6, beside the clean-checkout sign-off
     - 8.7 minutes (``make ci`` 515 s)
     - 29 passed
   * - c224f5a
     - all 15, alone
     - 5.2 minutes (``make ci`` 307 s)
     - 29 passed

The longest group is the testbench through the sign-off with coverage and
mutants (403 to 465 s). ``make mutant_proofs`` passed on release 3.2's RTL
in 13 minutes, within its limit of 2,100 s for the gap proof (run ci-1), and
``make mutant_proofs_bad`` saw every spoiled proof fail.

