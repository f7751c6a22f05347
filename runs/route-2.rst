route-2: the frozen outline to GDS
==================================

Sources: commit dc14f40, the netlist of synth-1. Command: ``make route``,
then ``make placed_timing place_checks check_final views clock_report
clock_slew final_picture``. Synthesis netlist to GDS took 1 minute 44
seconds on 8 cores.

The outline is the one chosen in outline-1: core 2,230.08 x 1,248.48 um, die
2,239.28 x 1,259.36 um, with a logic band of 265.4 um.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (trial)
     - route-2 (frozen)
   * - die area
     - 3.137 mm2
     - 2.820 mm2
   * - placed setup WNS, ideal clocks
     - +0.842 ns
     - +0.728 ns
   * - global route overflow at the end
     - 3 edges
     - 0
   * - detailed route violations
     - 0
     - 0
   * - standard cells (with taps and diodes)
     - 322,902 um2
     - 323,866 um2
   * - utilization of the core left by the macros
     - 27.1%
     - 36.9%
   * - clock network slew, worst of 5,885 pins
     - 0.390 ns
     - 0.387 ns (limit 0.5)

The own checks on the final layout passed (``make check_final``): approved
cells only in the final netlist and DEF, the floorplan check with the
utilization and aspect misses reported as open, eight chains of 548 flops
with a shift through each, clock gates on every lane and memory, and the
four-state run of the routed netlist.

.. image:: pictures/route2_routed.png
