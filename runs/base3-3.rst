base3-3: the coefficient inputs' reach on release 3.0's base
=============================================================

Sources: commit e4501a0 (the flow), 123f920 (the reach report against
release 2.1's list). ``make route`` on the pinned six threads, each attempt
in a checkout of its own that began from run base3-2's databases, restarted
at the clock tree stage.

Run base3-2's layout kept +0.717 ns at 90 MHz on the coefficient inputs, on
the sign-off's extraction, against release 2.1's +0.879 (run spares-1), so a
power change of release 3.0 had taken a group of release 2.1's reach list
below its slack there (review P6). The worst path runs from ``coef_valid``
(south edge, x = 16.6 um) through the input's inv_8, about 500 um of wire
up into the band, seven cells of logic at x = 154 to 177 um and a clkbuf_4
that drives 180 um east to the two clock gates of the coefficient queue's
entries, which stand at the centre of their registers. A gate takes its
clock from the tree 1.77 ns before the port's reference register, and its
enable is due 0.38 to 0.40 ns before that clock at ss. Repair works only on
paths below its margin, and the path had +0.717 ns, so nothing in the flow
sized it. Three attempts followed; the figures marked "layout tool" are the
layout tool's extraction (``make path_groups``), which read the
coefficient inputs 0.08 ns higher than the sign-off's on base3-2 (+0.798
against +0.717) and the internal paths 0.2 ns lower.

.. list-table:: Path groups at 11.111 ns, ss, worst setup slack (ns)
   :header-rows: 1

   * - group
     - release 2.1
     - base3-2
     - attempt 1
     - attempt 2
     - attempt 3 (this layout)
   * - parasitics
     - sign-off
     - sign-off (layout tool)
     - layout tool
     - layout tool
     - sign-off (layout tool)
   * - internal
     - +0.188
     - +0.725 (+0.530)
     - +0.384
     - +0.123
     - +0.725 (+0.530)
   * - reorder to gap
     - +0.258
     - +0.735 (+0.535)
     - +0.384
     - +0.123
     - +0.735 (+0.535)
   * - pixel inputs
     - +0.747
     - +0.847 (+0.727)
     - +0.673
     - +0.370
     - +0.847 (+0.726)
   * - out_ready
     - +0.474
     - +0.572 (+0.573)
     - +0.506
     - +0.468
     - +0.572 (+0.572)
   * - coefficient inputs
     - +0.879
     - +0.717 (+0.798)
     - +1.275
     - +0.829
     - +0.987 (+1.081)

Attempt 1: a later budget in every repair
-----------------------------------------

The repairs behind the tree and on the extracted wires read the
coefficient inputs' input delay 0.4 ns later than the constraints' 6.25 ns
(flow/modes.tcl, from the constraints' own line). The tree was base3-2's,
since placement and the tree stage were unchanged; repair then changed the
logic around the input queue, and the routing with it. The coefficient
inputs rose to +1.275 ns on the layout tool's extraction, but the other
groups fell by 0.05 to 0.15 ns, and the sign-off (timing and power only)
read setup +0.534 ns and 128.38 mW at 90 MHz. The clock report failed:
``reg_clk`` came to 1.632 ns at ss, 4.13% below release 1.1, 28 ps earlier
than on base3-2 with the same tree, from its routed wires alone. No size of
the test clock mux or of the reg_clk port buffer landed in the window (the
port buffer's step from clkbuf_8 to clkbuf_4 moves the mean 0.13 ns, the
window is 0.088 ns wide), and the leaves move it 1 to 2 ps each.

Trim with buf_4, buf_6 and buf_8 at the port: on the extracted wires as
they stood, buf_6 and buf_4 moved the mean by +0.033 and +0.069 ns, and
the trim took buf_4 for 1.701 ns. The two nets of the port buffer were then
routed again, at 472 and 376 um against 416 and 311 um before, and the
clock report read 1.829 ns, 7.45% above release 1.1. A size step at the
port is only as good as the route that follows it, so the trim's
candidates were left as they were, and attempt 1 was taken back.

Attempt 2: the coefficient gates at their enable
------------------------------------------------

flow/cts.tcl put the two gates of the coefficient queue at the cell that
drives their enable, 180 um west of their registers' centre, to shorten the
enable's wire. The tree was built anew around them (latency 3.45 to 3.64 ns
before routing against 3.31 to 3.51), global routing ended with 325 tracks
over capacity, and on the layout tool's extraction the coefficient inputs
came to +0.829 ns, 0.03 more than base3-2, while the internal paths fell to
+0.123 ns and the pixel inputs to +0.370. The gate's enable wire was not
the cost that mattered: the gated subtree's own wire then ran back to the
registers and the tree around it changed. Taken back.

Attempt 3: a later budget in the timing ECO alone
-------------------------------------------------

The timing ECO on the extracted wires (flow/timing_eco.tcl) reads the
coefficient inputs 1.1 ns later than the constraints; every stage before it
keeps the plain budget, so placement, tree, repair, global and detailed
routing and the trim are base3-2's, and the clock report reads the same
insertion at ss, tt and ff. On the extracted wires the four endpoints of the
coefficient queue's gates read -0.259 ns against the later budget, and the
router's repair sized up four cells on their path (``_17909_`` nand2_1 to
nand2_4, ``_17910_`` inv_1 to clkinv_2, ``_17950_`` inv_1 to clkinv_1,
``_19147_`` nor2_1 to nor2_2) to +0.010 ns; legalization moved 14 cells
and 7 antenna diodes beside them by 0.5 to 6.4 um. No cell was added or
removed. The sign-off then reads the coefficient inputs at +0.987 ns, above
release 2.1's +0.879, and every other group as on base3-2.

``make spare_reach`` now times the groups on the sign-off's 90 MHz
parasitics and fails where a group of release 2.1's list (flow/reach_release21.txt)
lost slack or another group fell below the largest detour; make
spare_reach_floor_bad sees it fail on base3-2's report (the coefficient
inputs at +0.717 ns) and on one with pix_ready moved below the largest
detour. On this layout every listed group held its slack and no group
joined the list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base3-3
     - base3-2
   * - sign-off at 12.5 and 11.111 ns (``--record``)
     - PASS, 29 checks each
     - PASS, 29 checks each
   * - setup at ss, 11.111 / 12.5 ns (sign-off)
     - +0.619 / +1.342 ns
     - +0.619 / +1.342 ns
   * - hold at ff, both modes (sign-off)
     - +0.106 ns
     - +0.106 ns
   * - power at the workload (tt), 12.5 / 11.111 ns
     - 120.30 / 128.65 mW (goals 121.73 / 130.29)
     - 120.29 / 128.64 mW
   * - memories' share (5 mW each and Liberty)
     - 73.57 / 76.35 mW
     - the same
   * - IR drop, 12.5 / 11.111 ns
     - 0.34 / 0.38 mV
     - 0.34 / 0.38 mV
   * - ``core_clk`` mean insertion at ss, tt, ff
     - +1.23%, +0.20%, +0.97%
     - the same
   * - ``reg_clk`` mean insertion at ss, tt, ff
     - -0.83%, -2.81%, -1.73%
     - the same
   * - clock cells moved or resized after the tree's last step
     - none of 807
     - none of 807
   * - global-route overflow
     - 411 tracks
     - 411 tracks
   * - standard-cell area
     - logic 313,224 um2, spares 6,171 um2
     - logic 313,158 um2, spares 6,171 um2
   * - cells after synthesis (sign-off's ``synth_cells``)
     - 20,365
     - 20,365

The trial route of release 2.2's change on this layout: 43 nets against 40 and 0.746 ns of slew at ss against 0.5 ns on the take
signal that the stage taps (an inv_1, as on base3-2), with 0.538 ns at the
flag's D and 0.501 ns on the tapped ``access_wdata[14]``; it routed clean at
the second try, and new nets of 50 um or more run at 1.12 to 2.12 times
their span. The miss stays listed (signoff/pending, ``trial_route``), with
the three attempts of run base3-2.
