release-1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 719cd82. It was cloned into a new folder whose build
folder was empty, and ``make signoff`` ran there with the default thread
counts (synthesis on 4 threads, layout on 8, sign-off with ``-j 8``). It
synthesized the RTL, proved the netlist equal to it, laid the block out from
the floorplan to GDS, wrote the hand-off views, ran the project's own checks
and then the sign-off command, in 1,023 s (17 minutes) in all. The layout
came out identical to that of signoff-5 (every recorded figure equal).

Last lines of the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed, 333 s
   PASS  rtl          7 of 7 items passed, 350 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which stands where the
specification's lock folder is not found. In the project's own checkout the
lock check passes (run signoff-5).

The project's own checks on the final layout, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells in the final netlist and the routed DEF
     - pass, 27,799 and 80,588 instances, none off the list
   * - floorplan (utilization, outline, macros, pins, layers)
     - pass, aspect 1.93 listed as open
   * - scan chains and a shift through each
     - pass, 8 x 548 flops
   * - a clock gate on every lane and memory
     - pass
   * - four-state simulation of the RTL and of the final netlist
     - pass after 1,015 cycles, both
   * - clock slew at every tree pin, 3 corners and 2 modes
     - pass, worst 0.427 ns at ss against 0.5 ns
   * - supply vias at both faces of every macro
     - pass, all ten
   * - slow abstract against the block at a generated top
     - pass, 38 port figures within 10 ps
   * - the other lane counts (6 and 7)
     - pass, bench and synthesis (16,766 and 18,024 cells)

Release bars
------------

``signoff run signoff/marabou_pcc.toml -j 8 --release`` ran once on the same
build, in 578 s. It ended in SIGNOFF PASS with the same 29 checks passed and
the same figures; it printed no release bar that failed. The command judges
only its own keys, so the project's own listed miss, the outline's aspect of
1.93 against about 1.6 (signoff/pending), does not enter its verdict, and
the block is not signed off at that target.

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
