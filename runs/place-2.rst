place-2: trial floorplan with the strap fix and stitched scan chains
====================================================================

Sources: as committed in da82a00. Commands: ``make place placed_timing
place_checks check_floorplan placed_equivalence check_scan_placed early``,
then ``make pictures``.

Changes from place-1: the met4 strap pitch puts exactly one pair in every
channel, the channel widths count the router's layer adjustment (54.3, 66.2,
32.6, 31.7, 42.7 and 15.1 um from west to east), and the eight scan chains
are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - setup WNS, slow corner, ideal clocks
     - +0.847 ns
     - +0.842 ns
   * - hold WNS, fast corner
     - +0.113 ns
     - +0.152 ns
   * - global-route overflow
     - 246 edges
     - 3 edges
   * - standard-cell area
     - 314,430 um2
     - 313,940 um2
   * - utilization of the trial core
     - 26.4%
     - 26.3%

Before the scan chains were stitched, the strap fix alone took the overflow
to zero. The chains add about 75 mm of estimated wire, and three gcell edges
in the south end of the R1 to G0 channel are now one track over (capacity
10, usage 11). This is left for the routed run to judge.

Checks on this placement, all passing:

.. code-block:: text

   floorplan check: pass (aspect 1.604, macro faces, pin sides, layers)
   place checks: 0 queries of func.sdc match nothing, check_setup clean,
     10 macros legal, VDD and VSS connected
   placed equivalence: EQUIVALENT (851 compare points, scan_en held at 0)
   scan: 8 chains of 548 flops, balance 1.000, shift of 581 bits per chain
   early sign-off: lock, constrained, exceptions, sdc, placement PASS

.. image:: pictures/trial_placed.png

.. image:: pictures/trial_congestion.png

The congestion map shows the channels busiest where they meet the band, and
the band itself below capacity. Not checked at this stage: clock tree,
routing, extraction, IR drop.
