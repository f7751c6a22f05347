area-1: area baseline of release 3.1
====================================

Release 3.1's routed layout, which is release 3.0's (run base3-3), holds
31,304 placed cells of 309,582 um2 against synthesis's 20,365 cells of
206,466 um2. We measured where the difference stands and which step of the
flow put each buffer there. Nothing in the design, the constraints or the
flow was changed.

Sources: the stage databases, logs and clock cell lists that ``make
signoff`` keeps, and the sign-off's instance power at 12.5 and 11.111 ns
(the ``workload`` run, seed 1, as in runs power-1 and power-2). ``make
signoff`` runs ``make area_report area_report_bad`` after the sign-off, and
in the clean checkout of release 3.1 (run release-3.1) the report came out
the same, line for line, as the first one on the build of run base3-3. To
read another build::

    make area_report AREA_FLOW_DIR=<build>/flow AREA_SIGNOFF_DIR=<build>/signoff

The report is ``build/area/area_report.txt``. Both targets run in about
15 s on four cores.

Method
------

``scripts/area_stage.tcl`` runs in the layout tool on each of ten databases
(1_synth, 2_floorplan, 3_3_place_gp, 3_4_place_resized, 3_5_place_dp,
4_1_cts, 5_1_grt, 5_2_route, 5_3_fillcell, 6_final) and writes every
instance with its master, place and signal pins, closed by a count line.
``scripts/area_report.py`` reads the ten tables and sorts each instance of
the final layout into one class by its master and name. A buffer or inverter
that synthesis did not make is given to the stage whose database first holds
it. Within a stage it goes to a repair by its name prefix and by its number:
the layout tool numbers the cells of every repair from one counter through
the whole flow, so the numbers give the order in which they were made, and
the report matches that order to the order and counts of the stage's log
(``tools/area_repairs.txt`` holds each repair's log line). A buffer that fits
no repair of its stage, or more buffers than a log counts, stop the report.

Logic of synthesis without a register name takes the unit of the nearest
named cell that it drives, as ``scripts/power_breakdown.py`` does. Power is
the sign-off's per-instance figure with 5 mW added to each memory, as in runs
power-1 and power-2. Its switching part is the power of the net that a cell
drives, and that net stays when a buffer goes, so the internal part at
12.5 ns is given beside the total.

The report's 31,304 placed cells and 309,582 um2 (every cell but macros, taps
and fill) are the sign-off's ``placed_cells`` and ``cell_area_um2`` of this
layout, and its power adds up to the sign-off's 120.302 and 128.654 mW.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - mW, 12.5 ns
     - of it internal
     - mW, 11.111 ns
   * - macros
     - 10
     - 1,907,126
     - 73.574
     - 23.153
     - 76.353
   * - logic of synthesis
     - 14,587
     - 108,190
     - 9.000
     - 3.677
     - 10.064
   * - flip-flops
     - 4,391
     - 120,843
     - 14.285
     - 12.428
     - 15.997
   * - clock gates
     - 45
     - 892
     - 0.243
     - 0.173
     - 0.272
   * - clock tree
     - 761
     - 8,432
     - 8.077
     - 3.028
     - 9.053
   * - logic rebuilt by the setup repair
     - 1,601
     - 9,300
     - 0.755
     - 0.307
     - 0.845
   * - repair buffers
     - 8,495
     - 53,688
     - 14.111
     - 3.320
     - 15.781
   * - ties
     - 27
     - 101
     - 0
     - 0
     - 0
   * - spares
     - 612
     - 6,171
     - 0.257
     - 0.257
     - 0.289
   * - antenna diodes
     - 785
     - 1,964
     - 0
     - 0
     - 0
   * - taps
     - 7,843
     - 9,813
     - 0
     - 0
     - 0
   * - fill
     - 46,032
     - 284,124
     - 0
     - 0
     - 0
   * - decap
     - none
     -
     -
     -
     -

The clock tree is the 725 buffers of the tree builder (one of its 726 is taken
out behind the test clock mux) and the 36 leaf buffers of the spare flops;
the trim after routing only resized cells in this layout. Logic holds 1,330
buffers and inverters of synthesis, and the test clock mux stays in
``u_reg_clock``. Repair buffers include the 302 buffers of the scan enable
tree that the scan stitch builds, as run power-2 counted them. Run power-2
gave 8,486 repair buffers on run base3-2's layout, and
``scripts/power_breakdown.py`` gives the same 8,495 as this report on this
one.

Of the 103,116 um2 between synthesis and the final layout, scan replacement
in the floorplan stage takes 27,613 (4,391 flops onto scan cells), repair
buffers 53,688, the tree 8,432, rebuilt logic 9,300, spares 6,171 and
diodes 1,964. The repair behind the tree removed 2,095 buffers, inserted
1,450 and rebuilt 972 cones of logic, of which the 1,601 cells above remain.

By unit, u_gap holds the most logic (30,542 um2, with 5,060 rebuilt) and the
most repair buffers (1,929, 12,267 um2). u_table holds 874 repair buffers
for 67 cells of logic, because a buffer takes the unit of what it drives and
these drive the table's SRAM inputs and read registers.

Repair buffers by stage and repair
----------------------------------

.. list-table::
   :header-rows: 1

   * - database
     - where it runs
     - repair
     - made
     - final
     - um2
     - mW, 12.5 ns (internal)
   * - 2_floorplan
     - stock floorplan step
     - setup before placement, wire load
     - 168
     - 30
     - 168
     - 0.025 (0.002)
   * - 3_3_place_gp
     - stock global placement
     - port buffers
     - 434
     - 367
     - 1,767
     - 0.470 (0.144)
   * - 3_3_place_gp
     - stock global placement, timing-driven
     - the placer's own repair, kept (design rules and timing, not split in
       its log, which gives +43,170 um2 with sizing)
     - n/a
     - 4,762
     - 30,151
     - 7.960 (1.655)
   * - 3_3_place_gp
     - flow/scan_stitch.tcl
     - scan enable tree, fanout 16
     - 302
     - 302
     - 1,963
     - 0 (0)
   * - 3_4_place_resized
     - stock repair after placement
     - design rules: slew 316, capacitance 233
     - 935
     - 549
     - 4,743
     - 2.635 (0.703)
   * - 4_1_cts
     - flow/post_cts.tcl
     - setup behind the tree, 0.15 ns margin
     - 1,450
     - 1,359
     - 8,459
     - 2.324 (0.410)
   * - 4_1_cts
     - flow/post_cts.tcl
     - hold, both modes
     - 281
     - 281
     - 2,233
     - 0.267 (0.202)
   * - 5_1_grt
     - flow/post_global_route.tcl
     - design rules, scan_en and test_mode free: slew 148
     - 148
     - 148
     - 1,097
     - 0.111 (0.031)
   * - 5_1_grt
     - flow/post_global_route.tcl
     - hold, both modes
     - 534
     - 534
     - 2,349
     - 0.215 (0.130)
   * - 5_2_route
     - flow/pre_detail_route.tcl
     - design rules on the saved routes: slew 21
     - 21
     - 21
     - 163
     - 0.043 (0.011)
   * - 5_2_route
     - flow/timing_eco.tcl
     - timing ECO, hold (29 in the routed repair, 21 after it)
     - 50
     - 50
     - 188
     - 0.022 (0.012)
   * - 5_2_route
     - flow/timing_eco.tcl
     - timing ECO, pins into blocks guarded against coupling
     - 68
     - 68
     - 288
     - 0.026 (0.013)
   * - 5_2_route
     - flow/timing_eco.tcl
     - timing ECO, design rules: slew 24
     - 24
     - 24
     - 119
     - 0.014 (0.007)
   * - all
     -
     -
     -
     - 8,495
     - 53,688
     - 14.111 (3.320)

"Made" is the log's count and "final" those left in the final layout. The
timing ECO's setup repair only resized ten cells, and its last design rule
repair added none. No repair named a buffer for fanout or for a long wire,
so the design rule repairs split into slew and capacitance alone. The flow's
own lines behind some of the counts::

    Scan: scan_en reaches 4508 pins through 302 buffers in 3 levels
    Ports: 270 buffers and inverters on input nets marked against repair
    ECO: hold, 21 new cells, 42 nets to route again
    ECO: design rules, 0 new cells, 0 nets to route again

Drivers and causes
------------------

Each buffer is traced up through other repair buffers to the first cell that
is not one, or to a port, and its driver's net as it was before any buffer
is measured: its leaves and the half perimeter round the driver and them.

.. list-table::
   :header-rows: 1

   * - repair
     - drivers with the most buffers
     - cause
   * - timing-driven placement
     - u_gap logic 656 buffers, u_remap logic 357, u_reorder logic 314,
       u_regs.table_wdata 186, lanes' deadtime 169, gap SRAM read data 233;
       u_reorder.read_replay alone 25 buffers over 211 leaves
     - the placer repairs an unfinished placement at 0.64 density and keeps
       what it adds. 1,686 of these buffers sit on nets with one leaf, and
       1,690 on nets under 100 um
   * - design rules after placement
     - table copies' read data 148, reorder banks' read data 64
     - slew and load of SRAM read data, whose pins stand at the macro edges
       and whose loads stand in the band; 398 of the 549 buffers sit on nets
       over 300 um
   * - setup behind the tree
     - scan_en 279, u_gap logic 221, reorder read registers 62, table read
       data 105
     - on scan_en the repair sized the tree's buf_4 leaves down and buffered
       the enable pins again (the tree stood at 2,417 um2 after the stitch
       and holds 3,801 with these and the 48 below); elsewhere setup on long
       read data paths
   * - hold, both modes (all stages)
     - input ports coef_data 217 and pix_data 144; scan paths 401, the
       output queue's entries and the lanes' scaled registers first
     - the input budgets count from the tree's mean arrival with a minimum
       delay of 0, and the repairs before routing keep 0.1 ns of hold margin;
       that the input registers' leaves come later than the mean is inferred,
       not timed. Scan neighbours stand 31 um apart (median) but are stitched
       before the tree, and every one of the 401 scan hold buffers lies
       between flops on different clock nets. No hold buffer sits on SRAM
       read data
   * - design rules on global routes
     - scan_en 48, test_mode 5
     - the enable tree weakened by the setup repair, as
       flow/post_global_route.tcl records, once its case analysis is lifted
   * - timing ECO, coupling and design rules
     - SRAM din0 pins (86 of 92), u_regs.table_wdata 37
     - nets into the SRAMs that a switching neighbour could upset

Across all repairs (groups overlap):

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - um2
     - mW, 12.5 ns (internal)
     - median span (um)
   * - from SRAM read data, not hold (u_table 370)
     - 829
     - 6,384
     - 3.916 (0.887)
     - 482
   * - into SRAM inputs, not hold (u_reorder logic 315, u_regs.table_wdata 279)
     - 1,117
     - 9,547
     - 2.393 (0.495)
     - 1,033
   * - drivers that reach two SRAMs or more (u_regs.table_wdata to the four
       table copies, u_reorder.address)
     - 495
     - 4,202
     - 0.305 (0.055)
     - 1,126
   * - into output ports (u_remap.queue_data 228, u_regs.reg_rdata 142)
     - 444
     - 2,977
     - 0.551 (0.145)
     - 300
   * - drivers of 33 leaves or more, scan_en aside (selects in u_remap,
       u_gap and u_reorder)
     - 430
     - 3,037
     - 0.186 (0.038)
     - 374
   * - scan_en, tree and repairs
     - 629
     - 3,801
     - 0 (0)
     - 3,243
   * - hold from input ports
     - 366
     - 2,429
     - 0.348 (0.245)
     - 556
   * - hold on scan paths alone (SCD pins)
     - 401
     - 1,853
     - 0.131 (0.084)
     - 31
   * - timing-driven placement, nets under 100 um with 8 leaves or fewer
     - 1,471
     - 6,162
     - 1.331 (0.406)
     - 24

The workload runs with scan_en at 0, so the enable tree draws no power here,
while the hold buffers on scan paths switch with every functional change of
the flop in front of them.

Changes at the cause
--------------------

Nothing was changed for area. The figures below are rough: a removed buffer
saves its area and its internal power, while the wire it drove stays driven,
and later repairs put back part of what an earlier one leaves out. None of
them was tried.

.. list-table::
   :header-rows: 1

   * - change
     - kind
     - rough gain
   * - keep the placer's timing-driven repair out of the placed netlist
       (``GPL_KEEP_OVERFLOW``), leaving design rules to the repair after
       placement
     - setting
     - 6,000 um2 and 0.4 mW at least (the short nets), up to about
       18,000 um2 and 1 mW if half of the rest comes back
   * - mark the scan enable tree against the repair behind the tree, as the
       SRAM branches and port buffers are
     - setting in flow/post_cts.tcl
     - 327 buffers, 1,400 um2 net of the tree's own sizes, no power
   * - stitch scan neighbours by clock leaf, or order the chains again once
       the tree stands
     - scan chain order
     - most of the 401 scan hold buffers, 1,500 to 1,850 um2, 0.08 mW
   * - put the input registers on early leaves of the tree, or hold 0.05 ns
       of margin before routing where 0.1 ns is held now
     - placement, setting
     - a third to a half of 366, 800 to 1,200 um2, about 0.1 mW; a smaller
       margin puts the sign-off's +0.106 ns hold at risk
   * - place the read data registers at the SRAMs' data pins, the lanes by
       their table copy
     - placement
     - a third to a half of 829, 2,100 to 3,200 um2, 0.3 to 0.45 mW
   * - place the lane crossbar of u_reorder between its four banks, and the
       output queue's head by the east edge
     - placement
     - a third to a half of the 444 output port buffers and of the 315 on
       u_reorder's logic into the banks (taken at the group's mean size),
       1,900 to 2,900 um2, about 0.1 mW
   * - a write data register beside each pair of table copies
     - net topology (RTL)
     - none to little: two more 32-bit registers take 1,700 to 2,300 um2 of
       scan flops against at most the 2,400 um2 of the bus's 279 buffers, and
       the bus is quiet
   * - a fanout budget in synthesis for the selects
     - budget
     - little: duplicated drivers take the buffers' place

Together the changes that seem worth a trial might take 14,000 to 28,000 um2
of the 53,688 um2 of repair buffers and 1 to 2 mW at 12.5 ns, before the
overlap of the groups is taken out, most of it from the placer's kept repair.
The input port buffers stay, since every data input must meet a buffer
first.

Not measured, or inferred
-------------------------

- The split of the repairs of one stage (setup and hold behind the tree,
  design rules and hold on global routes, and the four repairs of 5_2_route)
  follows the cell numbers and the log counts. It is inferred, not read: the
  databases between those repairs are not saved.
- Whether a buffer of the timing-driven placement served timing or a design
  rule is not known, since its log gives area alone.
- A cell removed and made again under its old name within one stage cannot
  be told from one kept. No name in this layout leaves a stage and comes back.
- Causes come from each buffer's driver, leaves and span in the final layout,
  not from slacks or slews at the time of the repair. No timing was run.
- Power is the workload's in the functional mode. The shift mode's power and
  the power at the slow and fast corners were not measured.
- The gains above are estimates. No flow run tried any of the changes.
- ``make area_report_bad`` fails as expected on a stage table with a cut
  instance line, on a missing stage table and on a missing database.
