eco2-1: STATUS.STALLED in metal on release 2.1
==============================================

Sources: release 2.1's routed database as make rebuilds it (netlist and DEF
of run spares-1), eco/rtl.patch, eco/model.patch and eco/tb.patch on copies of
the released sources, and the ECO stage flow/eco2.tcl, flow/eco2_route.tcl
and flow/eco2_finish.tcl with scripts/eco_route_def.py. Commands: ``make
eco2_layout``, the own checks of ``make signoff`` for release 2.2, then
``signoff run`` on signoff/marabou_pcc_eco2.toml and
signoff/marabou_pcc_eco2_90mhz.toml with ``--record``. One pass of the stage
takes about a minute on eight cores. Slacks are sign-off's unless a line says
"layout tool", which marks the router's own extraction.

.. image:: pictures/release22_eco.png

The used spares in magenta and the wires of the routed nets in yellow over
release 2.1's layout, dimmed, with every spare group outlined (``make
eco2_picture``, scripts/eco2_picture.py). The chain of repeaters runs from
``spare_14_1`` by the output queue at the east to ``spare_2_2`` by the
register file at the west.

.. image:: pictures/release22_eco_west.png

The west end: ``spare_1_2`` with the two buffers of the write decode and of
``access_wdata[14]``, and ``spare_2_2`` with the flag, its clear and the
read join.

Start
-----

The stage first holds the start to eco/base_digest.txt, the digest of
release 2.1's 81,577 instances (cell, place and orientation, fill included,
in 426 row groups), written by scripts/base_digest.py: ``PASS ... 81577
instances in 426 groups agree``. ``make eco2_digest_bad`` moves
``u_core_reset.first`` by one site in a copy of the DEF, and the check fails
on that row group and names the flop, as it must.

Connections
-----------

The stage's connection report (6_eco2_connect.rpt) names every tap and every
spare pin that it joins:

.. code-block:: text

   tap out_valid: net658, driven by u_remap.out_valid$_DFF_P_ (sdfxtp_1) at (2052.3 526.3), 2 loads
   take signal (out_valid and out_ready): _00892_, driven by remap14430 (inv_8) at (2214.2 501.8), 6 loads
   take signal copy net15420, driven by rebuffer16036 (inv_2) at (2055.1 569.8), 2 loads: setup slack 0.879238 ns
   take signal copy net3052, driven by rebuffer3052 (inv_8) at (2037.6 569.8), 1 loads: setup slack 0.347271 ns
   read data bit 14 next value (cut and joined again): _01481_, driven by _17914_ (a221o_1) at (302.7 646.0), 1 loads
   tap the STATUS read select: net6556, driven by rebuffer6556 (inv_2) at (285.9 651.4), 7 loads
   tap the STATUS write decode (low for a write): _01587_, driven by _18020_ (nand2_2) at (244.0 640.6), 5 loads
   tap the core reset (high in reset), a local branch: _01533_, driven by _17966_ (clkinv_8) at (354.0 624.2), 17 loads
   tap access_wdata[14]: net3920, driven by rebuffer3920 (clkbuf_4) at (126.0 659.6), 3 loads
   repeaters: 9 for 1769.64 um, longest span 264.92 um, groups spare_14_1 spare_13_1 spare_12_2 spare_10_2
     spare_9_1 spare_7_1 spare_6_2 spare_5_2 spare_3_2

The change uses 20 spares in 12 groups (eco/spares_used.csv, written by
``make eco2_used_list`` from the report) and routes 39 new and changed nets;
the route freed one more (below), 40 in all. The spare check holds the final
layout to the list and every other spare to release 2.1's state, and passes.
``make eco2_spares_bad`` leaves the read join's ``mux2_2`` out of the list,
and the check fails on its four pins alone.

Attempts
--------

The slew limit of 0.5 ns at ss decided the layout. Each attempt below was
timed by ``signoff run --only timing`` at 90 MHz on its layout.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nets routed
     - worst slew at ss (ns)
   * - 1
     - nand2, inverter and register at the east, three repeaters 650 um
       apart, the whole flag in ``spare_2_2``
     - 29
     - 0.995 (repeaters)
   * - 2
     - repeaters at most 300 um apart (five)
     - 36
     - 0.659 (the write decode's ``nand2_2``)
   * - 3
     - the clear in ``spare_1_2`` by the write decode
     - 37
     - 1.162 (``nor2`` and ``o21ai`` outputs between the groups)
   * - 4
     - held route without the track reserves
     - 37
     - 1.323 (the same)
   * - 5
     - guide boxes over every net's pins
     - 37
     - 1.403 (the same), repeaters 0.63
   * - 6
     - the flag in ``spare_1_2``, the join in ``spare_2_2``, nine repeaters
     - 41
     - not timed: 12 shorts left in ``spare_1_2``
   * - 7
     - all in ``spare_2_2`` but a buffer of the write decode in
       ``spare_1_2``; ``xor2`` at the east; seven repeaters on the chain
       with the shortest longest span (281 um)
     - 38
     - 0.519 (repeaters)
   * - 8
     - nine repeaters (longest span 265 um), ``a21oi`` for the flag's next
       value
     - 38
     - 0.518 (bit 14's ``a221o_1``)
   * - 9
     - the join in front of the ``a221o``'s C1 input
     - 38
     - 0.644 (the ``a22o_1`` there)
   * - 10
     - join at D again; guide boxes over the pins of base nets under
       150 um
     - 38
     - 0.575 (the read select's ``inv_2``)
   * - 11
     - a buffer takes over all the read select's loads
     - 39
     - 0.550 (``access_wdata[14]``'s ``clkbuf_4``, with boxes up to 300 um)
   * - 12
     - both the write decode and ``access_wdata[14]`` buffered in
       ``spare_1_2``
     - 40
     - 0.506 (the write decode's ``nand2_2``)
   * - 13
     - the two buffers take over their base loads east of the group
     - 40
     - under 0.5, electrical PASS
   * - 14 (release)
     - the take signal's copy off the ``out_ready`` group's worst path,
       and the flag's next value from the quiet term, which saves the
       stall's inverter
     - 40
     - under 0.5, electrical PASS

Cause: the band's ``met1`` and ``met3`` are full (release 2.1's overflow of
1,219 tracks), so a held route takes the few new wires round the held ones,
at 1.6 to 3 times their span. A ``buf_4`` then drives about 265 um of span at
ss within the limit, and a weak base driver (``inv_2``, ``nand2_2``,
``a221o_1``) no branch of 60 to 90 um, nor a spare gate of the x2 sizes a
wire between two groups. Attempts 7 to 14 answer each of these: the chain's
spans, buffers that take over a weak base net's loads so that its driver
sees only the short way to the buffer, and guide boxes over the pins of
short base nets in place of the global router's guides, which count the held
wires as full gcells. Guide boxes for every net (attempt 5) took the
repeater nets longer, so the spares' own nets keep the global router's
guides. Every attempt spent nets on the goal of 40, so each fix had to pay
for itself: the ``xor2`` at the east saves the inverter's net, and the
flag's next value from the quiet term saves the stall's inverter.

Route
-----

The held route of the release keeps 32,219 nets as special wiring and routes
40. In attempt 7 the first try had found ``spare_2_2_nor2_2_1/Y`` shut in by
held wires (three held nets freed), which is why the flag's next value uses
the ``a21oi``. The release's try 1 left three violations round ``net15420``, the take signal's copy, against
the held ``net15995`` (metal spacing on met1 and met2 by the load pin of
``rebuffer3054``), and try 2 routed ``net15995`` again as well and ended
with none. The antenna check passes after the route, with the router's
layer jumps alone, so no spare diode is used.

Timing
------

New paths and the ``out_ready`` group on the layout tool's extraction
(``make eco2_paths``, scripts/eco2_paths.tcl), release 2.1 before, release
2.2 after. Hold is against the capture register's own clock leaf, which is
the spare group's ``clkbuf_2`` for the spare registers:

.. list-table::
   :header-rows: 1

   * - path
     - check, corner, mode
     - release 2.1
     - release 2.2
   * - ``out_ready`` group, worst path (to ``u_input.pending[8]``)
     - setup, ss, 11.111 ns
     - +0.344
     - +0.335
   * - ``out_ready`` group, worst path
     - setup, ss, 12.5 ns
     - +1.733
     - +1.724
   * - ``out_ready`` to the stall register (``clkbuf_spare_14_1``)
     - hold, ff, func and shift
     -
     - +0.294
   * - core reset to the flag's D and DE (``clkbuf_spare_2_2``)
     - hold, ff, func
     -
     - +0.782, +0.884
   * - ``access_wdata[14]`` to the flag's DE
     - hold, ff, shift
     -
     - +0.805
   * - flag to ``read_data[14]`` (``clkbuf_leaf_41_clk``)
     - hold, ff, func and shift
     -
     - +0.323
   * - stall register to the flag
     - setup, ss, 11.111 ns
     -
     - +3.482
   * - ``access_addr`` to the flag's DE
     - setup, ss, 11.111 ns
     -
     - +3.852
   * - ``access_addr`` to ``read_data[14]``
     - setup, ss, 11.111 ns
     -
     - +2.893

Sign-off's figures for the whole layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (spares-1)
     - release 2.2 (eco2-1)
   * - setup at ss, 11.111 ns
     - +0.189 ns
     - +0.189 ns
   * - setup at ss, 12.5 ns
     - +1.578 ns
     - +1.578 ns
   * - hold at ff, both modes
     - +0.074 ns
     - +0.075 ns
   * - setup in shift mode at ss
     - +21.9 ns
     - +21.9 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 40 (goal 40 or fewer)
   * - power at the workload, 80 MHz
     - 127.1 mW
     - 127.1 mW
   * - power at the workload, 90 MHz
     - 136.3 mW
     - 136.3 mW
   * - IR drop, 80 MHz, 90 MHz
     - 0.52 mV, 0.59 mV
     - 0.52 mV, 0.59 mV
   * - path groups at 11.111 ns (worst internal, reorder to gap,
       ``out_ready``, pixel, coefficient inputs)
     - +0.188, +0.258, +0.474, +0.747, +0.879 ns
     - +0.188, +0.257, +0.467, +0.739, +0.872 ns

Clocks
------

The tree is release 2.1's (signoff's frozen check keeps it). Its mean
insertion on the ECO's layout, against release 1.1's (``make
eco2_checks``, layout tool):

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``, release 2.1
     - +2.19%
     - +1.00%
     - +1.44%
   * - ``core_clk``, release 2.2
     - +2.31%
     - +1.13%
     - +1.54%
   * - ``reg_clk``, release 2.1
     - -2.49%
     - -2.84%
     - -1.62%
   * - ``reg_clk``, release 2.2
     - -1.65%
     - -2.02%
     - -0.85%

The clock wires are unchanged; the rerouted nets by the register port change
their coupling, which moves ``reg_clk``'s mean by 8 ps at tt and
``core_clk``'s by 2 ps. The clock slew check passes at every corner and mode.

Checks
------

On the ECO's final layout (``make eco2_checks``): scan chains (count,
balance, ends) and the shift simulation through every chain of its netlist,
the four-state run of the netlist and of the patched RTL (every control
output and ``scan_out`` known after reset, and the ``STATUS`` read that
holds ``STALLED`` known), clock slew at every corner and mode, the cell
list on the netlist and the DEF, the floorplan check, the spare check with
the used list, the clock report against release 1.1 (G1) and the abstract
check all pass. Sign-off checks DRC, LVS and antennas in both
configurations.

The mask XOR (``make eco2_masks``, scripts/mask_xor.py) of release 2.1's and
release 2.2's GDS:

.. code-block:: text

   Cell definitions under the top: 353 in base, 353 in new, 353 identical
   Masks to re-cut: mcon, met1, met2, met3, met4, via, via2, via3
   PASS no base layer differs, 52 layers compared

``make eco2_masks_bad`` moves ``u_core_reset.first`` by one site in a copy of
release 2.1's GDS, and the XOR fails on 18 base layers (diffusion, poly,
``li1`` among them), as it must.

Tests
-----

The ECO configurations run the released testbench on the patched RTL and on
the ECO's netlists, through eco/tb.patch. Of the released tests only
``backpressure`` (seeds 6 and 12) drives ``out_ready`` low, so only it reads
``STATUS`` after a stall; the patch gives the bench an edge-by-edge model of
the flag that checks bit 14 of every ``STATUS`` read against the
specification and then hands bits 13 to 0 to the released checks. Every other
released test reads bit 14 at 0, as before (review T2). The bench passes in
both configurations (16 of 16), with coverage of 99.8% of lines and 99.2% of
branches and every drawn mutant caught (30 of 30 and 20 of 20); no drawn
mutant landed on the flag's own registers.

The ECO's own runs (``make eco2_stall_runs``, at 12.5 and 11.111 ns) are
``stall_edges`` (stalls of one and of many cycles pinned 1 to 3 edges before
a read and round a clear, the clear in the cycle of a set, writes of 0 and
of other flags' bits), ``stall_ends`` (stalls at row and frame ends),
``stall_resets`` (both resets at their minimum length from a random start,
``rst_n`` alone in mid-stall, ``reg_rst_n`` alone, an access in the first
cycle after each reset, and each reset at every cycle of a ``STATUS``
write-1-to-clear crossing between the clocks, review T5) and
``stall_workload`` (a full frame without backpressure reads 0 throughout, 40
reads under random backpressure read 1). All eight pass; on release 2.1's RTL
(``make eco2_stall_release``) the four stall runs and the two backpressure
runs fail, each only on ``STALLED``, and the other ten released runs pass.

The lockstep run (``make eco2_lockstep``, tests/lockstep_tb.sv with
``STALLED`` defined) runs release 2.1's RTL and release 2.2's on one random
stimulus with backpressure, resets, malformed input and register traffic for
300,000 cycles on each of three seeds, and compares every output in every
cycle but ``reg_rdata[14]``: no mismatch, with 6,490 to 38,345 stall edges,
70 to 168 ``STATUS`` writes with bit 14, and ``STALLED`` read both at 1 and
at 0 after a clear on each seed. ``make eco2_lockstep_bad`` lets the flag
show in bit 15 as well, and the run fails on ``reg_rdata``. The model's stall
tests (``make eco2_model_test``, 29 cases) pass, and ``make eco2_model_bad``,
where a clear beats a set in its cycle, fails on exactly the two cases that
pin it.

Not done
--------

- The path-group figures of the last table are on sign-off's parasitics of
  the 90 MHz run (``make path_groups GROUP_SPEF=...``); the paths table above
  it is on the layout tool's extraction.
- The nets that the held route takes through the register file lose the
  clock tree's non-default spacing to the held clock wires, since a held net
  keeps its width but no rule; DRC passes, and the clock report above shows
  the effect on insertion.
- The net count meets its goal of 40 with nothing to spare.
- The stall runs are an extra bench of the ECO configurations, so they count
  for coverage and mutants but not at a release, where the design's own
  bench binds; there bit 14 is checked through the backpressure runs alone.
- Reads that the released tests make are pinned to a window of about two
  edges, and a read whose window holds a change of the flag is left open
  (16 reads in one run of ``stall_resets``); the stall runs pin each case to
  its edge.
