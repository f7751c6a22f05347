spares-1: spare cells on release 2.0, synthesis to GDS
======================================================

Sources: release 2.0's RTL and constraints, its synthesized netlist (the same
file, byte for byte, as the clean release 2.0 build) and the layout scripts
of commits 8718450 to 04dcd95 on release 2.0's floorplan. Command: ``make
route``, the own checks of ``make signoff``, then ``signoff run`` on both
configurations with ``--record``. Every layout below was taken from placement
to GDS by the flow on seven or eight cores, in four to nine minutes each.
Slacks are sign-off's at ss unless a line says "layout tool", which marks the
router's own extraction.

.. image:: pictures/release21_spares.png

The 36 spare groups in red, drawn 6 um larger than they are, over the routed
layout (``make spare_picture``, scripts/spare_picture.py).

Spare groups
------------

The spare stage (flow/spares.tcl) runs after global placement, ahead of the
scan stitch. Its log gives each group's grid point, the spot of least logic
within 20 um of it and the rows it took. Four band columns came within 10 um
of a channel and moved along the band: column 0 by +7.09 um, column 3 by
+52.63 um, column 6 by -13.01 um and column 9 by -1.05 um. The spots of least
logic put 3,971 um2 of globally placed cells under the 32 band groups, against
4,626 um2 on the grid points. The four channel groups stand at x = 31.7 and
489.5 um, 45.6 um south and north of the band. The chains hold 4,461 flops,
557 or 558 each (balance 1.002), with 58,265 um of wire between neighbours
(release 2.0: 4,389 flops and 57,100 um).

The spare check passes on the placed and the final DEF: 36 groups, 612
cells, 6,170.9 um2, 72 flops on ``scan_en``, in chains and on ungated
``core_clk`` leaves, 972 gate and diode inputs on their ties, 72 free sites
beside the ties, tie wiring on met1 with no li1, and every spare as the stage
placed it. ``make check_spares_bad`` fails it on a DEF without
``spare_5_1_nand2_2_0`` (count, mix, record and the tie net's missing
component) and on one where ``spare_5_1_xor2_2_0`` is an ``xor2_4`` (name, mix
and record), as it must.

Layouts tried
-------------

Attempts in order; the last one is the release. The placement of the spares
settled with the third; the later ones change the tree and the repairs.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global-route overflow, first and last (tracks)
     - ``core_clk`` / ``reg_clk`` at ss (ns)
     - setup after the ECO
   * - grid
     - groups on their grid points, channel groups at the channels' far ends,
       spare flops in the tree
     - 695 / 1,363
     - 3.687 / -
     - -0.795 (layout tool)
   * - least logic
     - groups on the spot of least logic within 20 um
     - 751 / 1,150
     - -
     - -0.859 (layout tool)
   * - channel mouths
     - channel groups just beyond the mouths' soft blockage
     - 778 / 861
     - 3.772 / 1.754
     - -0.738 (layout tool)
   * - flops off the tree
     - spare flops joined to the nearest leaf driver after the tree
     - 703 / 842
     - 3.814 / 1.918
     - -0.245 (layout tool)
   * - double-width clock wires
     - the builder's rule on every clock net above the registers
     - 909 / 811
     - 3.666 / 1.812
     - -0.348 (layout tool), -0.353
   * - router's own ECO
     - the ECO repairs, routes and extracts in rounds
     - 909 / 811
     - 3.666 / 1.812
     - -0.266
   * - no repair on global routes
     - repair behind the tree with 0.3 ns margin, mux at full size
     - 1,128 / 1,161
     - 3.632 / 1.837
     - +0.171; 109 registers over the clock slew limit
   * - nearest register's leaf
     - spare flops joined to the leaf of the nearest register, two a leaf
     - 910 / 910
     - 3.607 / 1.892
     - +0.108; 81 registers over the clock slew limit
   * - leaves of their own
     - a ``clkbuf_2`` leaf for each group's flops, margin 0.15 ns
     - 1,219 / 1,219
     - 3.644 / 1.658
     - +0.190; an SRAM clock gate's leaf net at 1.04 ns of slew
   * - release
     - clock nets over the slew limit, hold and design rules in the ECO
     - 1,219 / 1,219
     - 3.629 / 1.659
     - +0.189

Diagnostic layouts, not candidates, separated the causes. Without the spare
flops (gates and ties only) the overflow was 588 tracks at first and 529 at
the end, and ``core_clk`` 3.466 ns. With the flops on the clock alone or in the
chains alone it was 716 and 1,034 tracks. Moving every group two sites east
gave 852 tracks and 3.699 ns, so the figures move by about 20% with any
change of placement. A skew limit of 0.45 ns, which the builder's message
named as leaving room, built a tree of 4.03 to 4.24 ns; one root buffer for
each trunk branch made the mean 0.02 ns later on estimated wires; a channel
margin of 40 um gave 630 tracks at first but 1,058 after repair and
``core_clk`` at 3.958 ns; a margin of 0.6 ns behind the tree stopped global
routing (GRT-0232), as the repair on global routes did twice.

Clock tree
----------

The clock report of every layout with the spare flops in the tree read
``core_clk`` 3.69 to 3.96 ns at ss against release 1.1's 3.551 ns, and the
builder's log counted 17 to 33 leaves more than release 2.0's 329 and up to
10 mm more clock wire. Without the spare flops it read 3.466 ns. The trim can
only add delay to ``core_clk``, so the tree settings moved as follows, each
from these readings.

- The spare flops join the tree after it is built, each group's two on a
  ``clkbuf_2`` leaf of their own fed from the net above the ungated leaf with
  the register nearest to them. Joined to existing leaves, they put 81 to 200
  registers over sign-off's clock slew limit of 150 ps at tt.
- Every clock net above the registers takes the builder's rule of double
  width and spacing. On the same placement the clock report read
  ``core_clk`` 3.666 ns against 3.814 ns on plain wires.
- The test clock mux goes in at ``mux2_8``. At its RTL size the builder put a
  root buffer behind it in the layouts where ``reg_clk`` read 1.81 to 1.92 ns;
  that level took 0.45 ns.
- The ``reg_clk`` trim sizes the mux and then the port buffer, timed on the
  extracted wires by the mean arrival at the register port. Port buffers of
  other places, timed on estimated wires, had read 0.13 to 0.28 ns off once
  routed.

On the release layout neither trim kept a cell: every ``core_clk`` candidate
and every size of the mux and the port buffer came farther from release
1.1's mean than the tree as it stood (``reg_clk``: ``mux2_4`` +0.220 ns,
``clkbuf_4`` at the port +0.176 ns).

.. list-table:: Mean insertion at the registers, functional mode (clock report)
   :header-rows: 1

   * - clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - release 1.1 (ns)
     - change
   * - ``core_clk``
     - 3.629
     - 1.940
     - 1.259
     - 3.551, 1.920, 1.241
     - +2.19%, +1.00%, +1.44%
   * - ``reg_clk``
     - 1.659
     - 0.894
     - 0.585
     - 1.702, 0.920, 0.595
     - -2.49%, -2.84%, -1.62%

Timing closure
--------------

With the repair on global routes left out, the repair behind the tree keeps
0.15 ns of setup margin. With the spare flops joined to leaves by slew, the
same placement and tree left -0.21 ns after routing at 0.15 ns and -1.17 ns
at 0.3 ns (layout tool), and 0.6 ns stopped global routing.

The timing ECO after routing then runs the router's own repair of a routed
block (from -0.469 ns to +0.007 ns on the layout tool's extraction), buffers
two clock nets over the slew limit (an SRAM clock gate stood 160 um into
channel 3 after legalization, and its leaf net read 1.04 ns), repairs hold
behind them (84 cells) and repairs the design rules with the case analysis
of ``scan_en`` and ``test_mode`` lifted (2 cells). Each of the last three
steps answers a miss of the layout before it: a buffer ahead of the tree's
own leaves made 97 port registers late by 0.6 ns, the clock buffers then
left a spare flop's scan data 5 ps short of hold at ff, and a hold buffer
then drove a port buffer's input at 0.97 ns of slew.

.. list-table:: Worst path of each group, setup at ss, 11.111 ns, on sign-off's
   extraction (``make path_groups GROUP_SPEF=...``)
   :header-rows: 1

   * - group
     - start
     - end
     - release 2.0 (grade-1)
     - release 2.1
   * - worst internal path
     - ``lanes[0].u_lane.gain[2]`` (2.0: ``lanes[7].u_lane.gain[7]``)
     - ``lanes[0].u_lane.product_low[21]`` (2.0: ``lanes[7]...product_high[22]``)
     - +0.019
     - +0.188
   * - reorder replay control to the gap filler
     - ``u_reorder.read_replay``
     - ``u_gap.inner[2][4]`` (2.0: ``u_gap.edge_third[0][10]``)
     - +0.134
     - +0.258
   * - pixel inputs
     - ``pix_sof``
     - ``u_input.pix_ready``
     - +0.240
     - +0.747
   * - ``out_ready``
     - ``out_ready``
     - ``u_input.pending[8]`` (2.0: ``u_remap.queue_row[0][5]``)
     - +0.227
     - +0.474
   * - coefficient inputs
     - ``coef_valid``
     - ``u_input.pix_ready``
     - +0.340
     - +0.879
   * - register port inputs and outputs (``reg_clk``)
     - ``reg_req``, ``u_regs.reg_rdata[17]``
     - ``u_regs.access_wdata[28]``, ``reg_rdata[17]``
     - +26.494, +26.144
     - +25.949, +26.371
   * - worst half-cycle read
     - ``u_reorder.banks[2].u_bank.u_macro/dout1[25]`` (2.0: ``banks[1]``)
     - ``u_reorder.banks[2].u_bank.rdata1[25]``
     - +3.253
     - +2.537

Each group held or gained against release 2.0. No group needed a fix of its
own: the misses on the way (``out_ready`` to ``u_input.pending``, -0.27 to
-0.35 ns, and the gap filler's ``inner`` registers, to -0.86 ns on the layout
tool's extraction) came and went with the layouts above, and the release's
flow closes them. At 12.5 ns the internal path has +1.577 ns, the pixel,
``out_ready`` and coefficient inputs +2.136, +1.863 and +2.268 ns.

Reach of a spare
----------------

``make spare_reach`` on the report above, with a typical detour of 0.849 ns
(``nor2_2``) and the largest of 1.198 ns (``mux2_2``): four groups lie below
the typical detour, the worst internal path (+0.188), reorder to gap
(+0.258), ``out_ready`` (+0.474) and the pixel inputs (+0.747), and the
coefficient inputs (+0.879) below the largest. A metal-only change through a
spare at full reach in these groups keeps 80 MHz only, or needs base masks
for 90 MHz. The other 15 groups, the half-cycle reads among them, keep more
than 1.198 ns.

Global routing
--------------

Global routing ends with 1,219 tracks over the adjusted capacity on 801
gcell edges and none short of tracks, against release 2.0's 576 tracks on 357
edges at the same settings. The detailed router finishes with no violation.
The crowded edges are horizontal, in the band and near the channel mouths:

.. list-table:: Most crowded gcell edges (capacity and usage in tracks)
   :header-rows: 1

   * - release 2.0
     - release 2.1
   * - (2001.0, 489.9) 17 / 22; (1504.2, 524.4) 16 / 21; (1649.1, 627.9)
       15 / 20; (1649.1, 503.7) 19 / 23; (1345.5, 662.4) 19 / 23
     - (1649.1, 641.7) 18 / 23; (2076.9, 489.9) 17 / 22; (1504.2, 641.7)
       17 / 22; (1504.2, 538.2) 16 / 21; (1345.5, 489.9) 21 / 25

This budget is missed and stays open. Three changes aimed at it did not bring
it under 576 tracks: the spots of least logic (751 tracks at first), a 40 um
margin from the channel mouths (630 at first, 1,058 after repair) and leaving
out the repair on global routes, which had raised the overflow by 10 to 70%
in every layout and twice stopped global routing (the release: 1,219, with
no rise in the routing stage). The cause is the spare flops' wiring and the
logic the groups displace in a band whose met1 and met3 are full: without
the flops the overflow was 529 tracks. The best layout with all the spares
and no repair on global routes reached 693 tracks.

Sign-off
--------

``signoff run`` with ``--record`` on the final layout gave SIGNOFF PASS in
both configurations, 29 checks passed each (frozen, rebuilt, levels and
faults not applicable; the record renewed in runs/signoff.csv):

.. code-block:: text

   marabou_pcc_90mhz: period_ns=11.111 setup_slack_ns=0.18916 hold_slack_ns=0.073717
     power_mw=136.27 cell_area_um2=3.2342e+05 wire_length_um=1.7197e+06 synth_cells=19617
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   marabou_pcc: period_ns=12.5 setup_slack_ns=1.5782 hold_slack_ns=0.073717 power_mw=127.07
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Shift mode keeps +21.905 ns of setup. The static IR drop is 0.59 mV at 90 MHz
and 0.52 mV at 80 MHz (release 2.0: 0.46 and 0.41 mV). Power at the workload
is 136.3 and 127.1 mW against release 2.0's 136.9 and 127.7 mW; the
layout tool's power report with clock activity alone gives the spares about
0.5 mW, 0.31 mW in the spare cells and 0.17 mW in their 36 leaf buffers. The
sign-off's cell area (323,419 um2) leaves out the taps that the floorplan
check counts.

Own checks of ``make signoff`` on this layout: floorplan and budgets
(logic 327,061, spares 6,171, whole 333,232 um2) with the three bad cases,
spare check with its two bad cases, spare reach and its bad case, cell list,
scan check and shift through each chain of the final netlist, four-state
(every ``scan_out`` known after reset), clock gates, clock report at ss, tt
and ff and its bad case, clock slew, port report, path groups, the abstract
check at a generated top (38 rows within 10 ps) and the abstract against
release 2.0's (``make lef_compare``: same outline, pins, directions and pin
shapes), the other lane counts, the marker runs, the lockstep run and the
marker model tests. All passed.
