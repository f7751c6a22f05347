route-1: first pass to GDS on the trial floorplan
=================================================

Sources: as committed in 09bb14a, from the placement of place-2. Command:
``make route``, which runs the clock tree, repair, global and detailed
routing, fill, the final report and the GDS with its pin shapes copied to
drawing metal. The whole chain from the synthesized netlist to GDS took
1 minute 25 seconds on 8 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - one core_clk tree through the 35 clock gates to 4,384 flops and the
       memories' clock pins, from clkbuf_2, 4 and 8 only, skew bound 0.25 ns
   * - repair after the tree
     - constraints read again behind the tree, setup and hold in both modes
       at both corners, hold margin 0.1 ns
   * - global route
     - 3 gcell edges over at the end (met2 at the channel mouths), which the
       detailed router cleared
   * - detailed route
     - 0 violations, 0 antenna violations, 1.60 m of signal wire
   * - cells
     - 29,053 placed, 322,902 um2 of standard cells with taps and diodes
       (27.1% of the core left by the macros)

The whole sign-off on this layout is in signoff-1 and signoff-2.

.. image:: pictures/route1_routed.png

What was not done on this layout: the timing ECO stage (``make eco``) was
not needed, since no path misses.
