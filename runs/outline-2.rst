outline-2: the outline fixed again at 48%
=========================================

Sources: the netlist of synth-1 and the flow of commit 05ab637 (both macro
faces fed, scan chain ends mended), with the outline of b248a5f. Run 2 had
the strips of b248a5f but not yet its pin spacing. Each run went from the
floorplan to GDS in a folder of its own, on 4 or 8 threads.

The outline-1 study froze a 36.9% outline and rejected bands of 182.6 and
210.2 um on global-route overflow alone, although both ended detailed routing
with no violation and met extracted timing. The die goal of the
specification (2,615,000 um2, 48% at RTL freeze) leaves a core of at most
1,156.9 um at the plan's width. These runs look for a band that fits in it.

.. list-table::
   :header-rows: 1

   * - run
     - strips (um)
     - band (um)
     - die (um)
     - global route overflow
     - detailed route
     - routed WNS / TNS / hold (ns)
     - verdict
   * - 1
     - 12.4 / 12.5
     - 168.8
     - 2,239.28 x 1,164.16
     - 1,456 tracks, then 5,253 after repair; stopped
     - not reached
     - not reached
     - fail
   * - 2
     - 5.5 / 5.6
     - 182.6
     - 2,239.28 x 1,164.16
     - 420 tracks on 297 edges
     - 0 violations, 35 s
     - +0.949 / 0 / +0.063 (func), +0.043 (shift)
     - routes and meets timing; 39 output pins off the band
   * - 3
     - as 2
     - 182.6
     - as 2
     - as 2
     - not run
     - not run
     - routability-driven placement, same placement as 2

Timing is the flow's own extracted timing, setup at ss and hold at ff. Run 2
ended at 323,572 um2 of cells, 48.7% of the core that the macros leave.

Run 1
-----

The outline of attempt A in outline-1 (band 168.8 um) with the flow of
today. The first global route overflowed 1,456 tracks, 1,436 of them
horizontal met1 in the band. After the repairs the incremental route gave
up, routed every net again and stopped at 5,253 tracks::

  [WARNING GRT-1285] 1062 nets must cross the edge of the area from
  (959.1, 20.7) to (1338.6, 669.3) um, but at these settings the router
  counts 942 tracks across it, so the route can't finish.

That area is the second reorder column with the band beside it. Every
horizontal wire past a macro column runs in the band or in the strips, since
the macros block met1 to met4, so the band's height sets the tracks past each
column. The 10 um strips at the core edges held only the wires of four pins
a macro, and 12.4 um and 12.5 um of them were left over after the 6.9 um row
alignment.

Run 2
-----

The strips were cut to at least 4 um (5.5 and 5.6 um after the alignment),
and the 13.8 um they gave up went to the band at the same die height. The
overflow fell to 420 tracks, all in the band's east half (x from 1,490 to
2,230 um, over the gap fill and output packing), and the detailed router
cleared them in its first iterations. Setup at ss gained on attempt A
(-0.309 ns) because the band is no longer packed to the edge.

The output bus (142 pins at two met3 tracks each, 193 um) does not fit in
the 142.6 um that the band gives it between its margins, and the pin step
moved the last 39 pins north of the band. The pin script now centres such a
bus on the band, and the floorplan check allows the stretch that the bus
needs.

Run 3
-----

Routability-driven placement changed nothing, as in outline-1.

Decision
--------

The outline is fixed at die 2,239.28 x 1,164.16 um (2,606,901 um2), core
2,230.08 x 1,153.28 um, in flow/config.mk. With the cell area of route-1
that is 48.6% of the core that the macros leave, and the aspect is 1.93.
The whole sign-off of this outline is in signoff-4.
