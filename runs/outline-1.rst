outline-1: outline study for the RTL freeze
===========================================

Sources: the netlist of synth-1 and the flow as committed in 7da486c, with
the scan stitch's fix for inverter pairs on test_mode that went into
dc14f40. Each outline was one run of the whole flow in a folder of its own,
with only DIE_AREA and CORE_AREA changed (and the two settings named below).
All keep the plan's width, two rows of five macros, their orientations,
channels, strips and pins.

The question was how small the outline can get while the block still routes
clean and meets timing, since 48% utilization and a 1.6:1 outline cannot
both hold at the real cell count (doc/plan.rst, RTL freeze).

.. list-table::
   :header-rows: 1

   * - attempt
     - band (um)
     - core height (um)
     - utilization
     - aspect
     - global route overflow
     - routed WNS / TNS / hold (ns)
     - verdict
   * - trial (route-1)
     - 403.4
     - 1,389.92
     - 27.6%
     - 1.60
     - 0
     - +0.462 / 0 / +0.056
     - pass
   * - A: 48% at the plan's width
     - 168.8
     - 1,156.00
     - 49.4%
     - 1.92
     - 1,597 tracks on 1,006 edges
     - -0.309 / -0.562 / +0.029
     - fail
   * - B: 48%, channels open to cells
     - 168.8
     - 1,156.00
     - 47.8% placed
     - 1.92
     - 2,082 tracks, global route aborted
     - placed -5.843
     - fail
   * - C: 48%, routability-driven placement
     - 168.8
     - 1,156.00
     - 49.4%
     - 1.92
     - as A
     - as A
     - fail
   * - band 182.6
     - 182.6
     - 1,166.88
     - 46.7%
     - 1.90
     - 514 tracks on 386 edges
     - +0.901 / 0 / +0.081
     - fail (overflow)
   * - band 210.2
     - 210.2
     - 1,194.08
     - 43.8%
     - 1.87
     - 23 tracks on 22 edges
     - +0.873 / 0 / +0.109
     - fail (overflow)
   * - band 237.8
     - 237.8
     - 1,221.28
     - 40.4%
     - 1.82
     - 3 tracks on 3 edges
     - +0.581 / 0 / +0.102
     - fail (overflow)
   * - band 265.4
     - 265.4
     - 1,248.48
     - 36.9%
     - 1.79
     - 0
     - +1.344 / 0 / +0.085
     - pass

Utilization here is the final cell area with taps and diodes over the core
left by the macros. Timing is the flow's own extracted timing, setup at the
slow and hold at the fast corner. Every detailed route ended with no
violation; attempt A took 11.5 minutes to get there, every other run 1.5 to
3 minutes.

Causes
------

Attempt A
  Placement density in the band reached 0.81 to 0.99. Almost all the
  overflow is horizontal met1 in the band (1,581 of 1,597 tracks), two thirds
  of it in the east third over the gap fill and output packing. Three
  deadtime paths of lane 4 missed setup after routing, from
  ``u_table.copies[2].u_copy.rdata0[17]`` to ``lanes[4].u_lane.deadtime``,
  with launch and capture 38 um apart: clock and data wires detoured round
  the full band and the skew grew from 0.15 ns at the tree to 0.30 ns. The
  timing ECO stage could not repair it with same-footprint swaps and left 26
  DRC and 18 antenna violations after rerouting its hold buffers.

Attempt B
  Without the macro step's soft blockages over the channels the band's
  overflow halved, but the channels overflowed vertically (1,058 tracks on
  met2, 188 on met4) and the register port's read logic spread out, so
  placed setup fell to -5.8 ns. The channels must stay routing space.

Attempt C
  Routability-driven placement gave the same placement and routing as A.

Decision
--------

The outline is frozen at the 265.4 um band: core 2,230.08 x 1,248.48 um,
die 2,239.28 x 1,259.36 um. It is the smallest outline tried that routes
with no overflow and meets timing with margin, and it saves 10% of die
area against the trial. Going to 48% would save another 0.21 mm2 and fails.
The utilization target (36.9% against 48%) and the outline aspect (1.79
against about 1.6) stand in signoff/pending with this record as their
cause. The met5 strap pitch must fall on the manufacturing grid, which
allows band heights of 168.8, 182.6, 210.2, 237.8, 265.4, 293.0 and
320.6 um at this width.

Not checked on these runs: sign-off DRC and LVS, IR drop and the GDS; each
outline was run once.
