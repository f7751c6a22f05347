grade-1: the 90 MHz grade, synthesis to GDS at 11.111 ns
=========================================================

Sources: the RTL with ECO 1 folded in (commit 4171771), the constraints at
11.111 ns (7e8b2de) and the layout scripts of 5001d67 on release 1.1's
floorplan: die 2,239.28 x 1,164.16 um, the same pins, pin order, macro places,
channels and power grid. Command: ``make route``, then the own checks of
``make signoff`` and ``signoff run`` on both configurations with
``--record``. Every layout below was taken from synthesis or placement to GDS
by the flow on eight cores, in two to four minutes each. Slacks are
sign-off's at ss unless a line says otherwise.

.. image:: pictures/release20_routed.png

Before: release 1.1's layout at 11.111 ns
-----------------------------------------

Release 1.1's routed layout (rebuilt from 18dccab) timed at 11.111 ns on
sign-off's own extraction (``make path_groups GROUP_RESULTS=...
GROUP_SPEF=...``) shows the three groups that the plan expected to fail. At
12.5 ns the same report gives +0.978 ns on the first path, as sign-off did
for release 1.1.

.. list-table:: Worst path of each group, setup at ss, 11.111 ns
   :header-rows: 1

   * - group
     - start
     - end
     - release 1.1's layout
     - grade-1
   * - reorder replay control to the gap filler's edge split
     - ``u_reorder.read_replay``
     - ``u_gap.edge_ninth[0][11]`` before, ``u_gap.edge_third[0][10]`` after
     - -0.411
     - +0.134
   * - pixel inputs
     - ``pix_sof``
     - ``u_input.pix_ready``
     - -0.205
     - +0.240
   * - ``out_ready`` to the output queue
     - ``out_ready``
     - ``u_remap.queue_row[0][1]`` before, ``u_remap.queue_row[0][5]`` after
     - -0.164
     - +0.227
   * - coefficient inputs
     - ``coef_valid``
     - ``u_input.pix_ready``
     - +0.156
     - +0.340
   * - worst internal path
     - as the first row before; ``lanes[7].u_lane.gain[7]`` after
     - as the first row before; ``lanes[7].u_lane.product_high[22]`` after
     - -0.411
     - +0.019

Each group closed without an RTL change, by synthesis at 11.111 ns (19,627
cells against 18,404 for ECO 1's synthesis at 12.5 ns) and by placement,
sizing and buffering at the new period. This record does not split the gain
between those steps. The worst path is now the gain multiply of lane 7,
which the timing repair on extracted wires took from -0.045 to +0.019 ns
(below).

The half-cycle read paths, from each memory's read data to its read data
register at the band edge, keep +3.25 ns or more at 11.111 ns, and lose
0.69 ns, half of 1.389 ns, against 12.5 ns:

.. list-table:: Half-cycle reads, setup at ss (``make path_groups``)
   :header-rows: 1

   * - memory
     - worst path
     - 11.111 ns
     - 12.5 ns
   * - ``u_reorder.banks[1]``
     - ``dout1[25]`` to ``rdata1[25]``
     - +3.253
     - +3.947
   * - ``u_gap.u_g1``
     - ``dout1[27]`` to ``rdata1[27]``
     - +3.298
     - +3.992
   * - ``u_gap.u_g0``
     - ``dout1[19]`` to ``rdata1[19]``
     - +3.349
     - +4.044
   * - the other seven
     - 
     - +3.449 to +3.759
     - +4.144 to +4.454

The layouts
-----------

Attempts in order. Only the last one is the release.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, hold
     - core_clk and reg_clk insertion at ss against release 1.1
     - other
   * - first at 11.111 ns, leaf clusters of 150 um
     - +0.053, +0.096
     - +6.6%, +16.3%
     - 566 clock leaves against release 1.1's 460; the tree got a level deeper
   * - clusters of 200 um
     - +0.234, +0.114
     - -4.5%, +0.4%
     -
   * - clusters of 250 um
     - -0.241, slew misses
     - +1.9%, -1.2%
     - 39 pins over the slew limit on detoured nets in the output queue
   * - clusters of 175 and 225 um
     -
     -
     - stopped in global routing (GRT-0232) after the repairs
   * - 200 um and a clock cell at the root after routing
     - +0.234, +0.107
     - +0.9%, +0.4%
     - four-state check failed: ``scan_out[0]`` unknown after reset
   * - chains ending on reset flops only, 200 um and the root cell
     -
     - +16.3%, +0.5%
     - cell area 342,973 um2, over the budget
   * - 150 um and the insertion trim
     -
     - +0.5%, +2.4% (+3.07% at tt)
     - ``reg_clk`` out at tt, and its port buffer was already the strongest
   * - 175 um
     -
     - -0.2%, +0.2%
     - cell area 339,970 um2, over the budget
   * - 200 um
     -
     - +10.9%, +0.5%
     - late, which no cell at the root can mend
   * - 250 um
     - -0.045, +0.120
     - +0.7%, +0.3%
     - one endpoint short, in lane 7's multiply
   * - 250 um and the timing repair on extracted wires (release)
     - +0.019, +0.120
     - +0.7%, +0.3%
     - 331,540 um2, DRC clean

The scan chains first ended on ``u_regs.access_wdata[6]``, which has no reset
by design. The chain-end rule counted a flop as reset when the reset reached
its enable, and the split of the test-bypass mux into two gates by synthesis
at 11.111 ns hid the core reset net from it. The rule now follows the
bypass through one more gate and takes only a reset in the data cone, and
every ``scan_out`` is known after reset (the four-state run of the final
netlist).

The tree builder's insertion moves with every change of placement: at 200 um
the mean at ss went from -4.5% to +10.9% when only the chain ends changed. After detailed routing,
flow/clock_trim.tcl times the block in a session of its own with the clock
report, and where a clock lies outside a third of the 3% tolerance it puts a
clock cell ahead of the core root, or resizes and moves the ``reg_clk`` port
buffer, whichever comes nearest to release 1.1's mean. On the released layout
both clocks were within a third of the tolerance, so the trim changed
nothing. The timing repair on extracted wires (flow/timing_eco.tcl, also the
body of the timing ECO stage) then resized 11 cells on lane 7's multiply and
added 13 hold buffers, and routed 36 nets again.

Clock insertion (G1)
--------------------

From ``make clock_report``, mean insertion at the register clock pins::

    func slow      core_clk    4301    3.576     3.551   +0.70%
    func slow      reg_clk       88    1.707     1.702   +0.28%
    func typical   core_clk    4301    1.939     1.920   +0.98%
    func typical   reg_clk       88    0.927     0.920   +0.69%
    func fast      core_clk    4301    1.254     1.241   +1.09%
    func fast      reg_clk       88    0.599     0.595   +0.69%

The reference is flow/clock_insertion_release11.txt, written by ``make
clock_reference`` from release 1.1's layout rebuilt from 18dccab.
``make clock_report_bad`` fails on a reference scaled by +25% and -20%, as it
must.

Global routing
--------------

Global routing ends with 576 tracks over the adjusted capacity on 357 gcell
edges and none short of tracks, all horizontal in the band. Release 1.1 ended
with 403 tracks on 293 edges at the same settings. The capacity is adjusted
by the 30% of met1 kept for pin access, so these edges use part of that
reserve, and the detailed router finished with no violation. The band
(182.6 um) carries 542 nets across x = 1,500 um, about the met1 and met3
tracks it has there. Routability-driven placement, placement without register
spreading and a hold margin of 0.05 ns (fewer hold buffers) did not lower it:
the first two left the placement as it was, and the third stopped in global
routing. This is listed as open.

Sign-off
--------

Both configurations were run whole with ``--record``, which wrote their rows
of runs/signoff.csv, one after the other on twelve cores. Verdicts::

    SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS marabou_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

in about 10.5 and 11 minutes. From the 90 MHz report::

    goals    period_clk_ns        11.111 (at most 11.111)
             die_area_um2         2.6069e+06 (at most 2.615e+06)
             bench_frame_cycles   67082 (at most 69905)
             bench_row_latency    15 (at most 16)

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz
     - 80 MHz
   * - setup, func, ss
     - +0.019 ns
     - +1.408 ns
   * - setup, shift, ss
     - +21.538 ns
     - +21.538 ns
   * - hold, ff (both modes)
     - +0.120 ns
     - +0.120 ns
   * - clock latency, skew, port skew (sign-off's figures)
     - 3.614, 0.432, 0.220 ns
     - the same
   * - clock slew at typical
     - 146 ps (limit 150)
     - the same
   * - power at the workload (memories at 5 mW)
     - 136.9 mW
     - 127.7 mW
   * - IR drop
     - 0.46 mV
     - 0.41 mV
   * - cells in synthesis
     - 19,617
     - the same

The first whole run of the 90 MHz configuration failed coverage and
mutants: its marker bench stopped in ``marker_clear`` where, at 11.111 ns, a
``reg_clk`` edge fell within 1 ns of a ``clk`` edge. The bench now waits for
the next usable edge (1e81c69), ``make marker_runs`` runs the marker tests at
both periods, and the second run passed. At 12.5 ns the marker bench passed
before and after the change.

The clock slew is 4 ps inside its limit and the setup at 90 MHz 19 ps, so
little is left for a later change of this layout.

Not run here: the clean-checkout build and the release bars, which are in
release-2.0.
