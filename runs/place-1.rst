place-1: first placement on the trial floorplan
===============================================

Sources: as committed in e59f272 (floorplan, grid and pin scripts) with the
netlist of synth-1. Command: ``make place placed_timing``, then the
congestion map of ``make pictures``.

The trial core is 2,230 x 1,390 um (aspect 1.60) with the ten memories in two
rows of five, turned R270 in the south row and R270 mirrored in the north
row. Flops were swapped for scan flops after the floorplan, and the chains
were not stitched yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, ideal clocks
     - +0.847 ns (TNS 0)
   * - hold WNS, fast corner
     - +0.113 ns
   * - instances
     - 41,255, of which 14,295 taps and about 8,200 repair and port buffers
   * - standard-cell area
     - 314,430 um2, 26.4% of the free core
   * - global-route overflow
     - 246 gcell edges (met2 182, met4 64), at most 2 tracks over

The closest paths were all inside the lanes (the gain product into the
scaled result, 23 stages, +0.847 ns), so the placed timing already meets the
-0.625 ns limit for this stage with room to spare.

Overflow
--------

The overflow sat in the R1 to G0 channel of both rows, somewhat in R0 to R1,
and in gcells across the macros' east and west edges. The router's capacity
map showed that the met4 supply straps, not the macro edges, were taking the
channel tracks. A strap pair takes the met4 capacity of one to two gcells
(about 12 tracks), and the uniform 27.14 um pitch put three pairs in the T0
to T1 channel and two in R1 to G0, where one would do. The channel sizing
also ignored the router's 0.2 layer adjustment.

The fix went into place-2: one strap pair per channel, placed inside one
gcell, and channel sizing that counts the adjustment and that pair.

Aligning the macros' x edges to the gcell grid was looked at and left out,
since a partly covered gcell only lost tracks in proportion to its covered
width.
