eco1-signoff-1: ECO 1 on release 1.0's routed layout
====================================================

Sources: commit 21ef4f4 for the ECO's layout stage. Release 1.0's layout
is rebuilt by ``make route`` from the released sources (its layout is that
of signoff-5), and ECO 1 runs on it: ``make eco_layout``, then ``make
eco_checks`` and ``signoff run signoff/marabou_pcc_eco1.toml --record``,
which wrote the ``marabou_pcc_eco1`` rows of runs/signoff.csv. Verdict::

    SIGNOFF PASS marabou_pcc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

in 10.7 minutes on seven cores.

.. image:: pictures/eco1_cells.png

The memories, the 55 cells that ECO 1 adds and the wires of their nets. The
marker bit runs from its pin at the south-west corner up the west edge to the
coefficient queue, and ``MARKER``, the coefficient pop and the flag cross the
band between the register file (west) and the join's position counters
(middle).

The change
----------

The patched RTL synthesizes to the release's 4,384 registers plus the five
new ones, and only two registers change their next state, bits 1 and 13 of
the register read data. eco/netlist.toml adds these five flops, 14 gates and
an input buffer, and moves the two read-data D pins onto an AND-OR each.
scripts/eco_patch.py proved all seven registers against the new synthesis
before the layout was touched. The sign-off command's equiv check then
compared the routed netlist with that synthesis, and its rtl check with the
patched RTL, both passing.

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - scan flops (``sedfxtp_1`` for the marker bits, ``sdfxtp_1``)
     - 5
   * - gates of the change and the marker bit's input buffer
     - 15
   * - repeaters on the new and changed nets (``buf_1`` to ``buf_6``,
       ``clkbuf_1`` to ``clkbuf_8``)
     - 35
   * - all
     - 55

The stage placed the new cells next to the cells named in the change, with
every start cell locked, after taking out 106 fill cells. The other 44,066
fill cells kept their names and places, and new fill filled the gaps. The
five flops went on the clock leaf of the nearest flop under the core clock's
root and shift in ahead of it, which leaves the chains at 549, 551, 548, 548,
549, 548, 548 and 548 flops (balance 1.005, limit 1.1). The scan check and
the shift simulation pass on the ECO's netlist.

Frozen and goals
----------------

From the sign-off report::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 5 changes
    figures: cells_added=55 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=279
    PASS  goals        7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-5)
     - ECO 1
     - goal
   * - setup, func, ss
     - +0.978 ns
     - +0.978 ns
     - at least +0.958 ns
   * - setup, shift, ss
     - +21.39 ns
     - +21.37 ns
     -
   * - hold, ff
     - +0.097 ns
     - +0.086 ns
     - at least +0.077 ns
   * - cells added
     -
     - 55
     - at most 60
   * - nets routed again
     -
     - 279
     - at most 300
   * - clock skew, port skew
     - 0.369 ns, 0.101 ns
     - 0.364 ns, 0.119 ns
     -
   * - core clock insertion, ss
     - 3.60 ns
     - 3.62 ns
     -
   * - power at the workload, IR drop
     - 126.3 mW, 0.56 mV
     - 126.5 mW, 0.57 mV
     -

The hold path is the same in both, from ``coef_data[73]`` to
``u_input.coef_entry[1][61]``. Its capture clock arrives 13.9 ps later,
although no net of that clock path has a new sink or a new wire: nets that
the ECO routed beside those clock wires add coupling, most on
``clkbuf_leaf_7_clk``'s output (55.9 fF in release 1.0, 61.9 fF in ECO 1).
The data arrives 3.4 ps later, since the ports' reference arrival moves with
the new sinks. The abstract check on the ECO's views passes (38 rows
within 10 ps), and so do the clock slew, macro feed, cell list, floorplan and
four-state checks on its layout.

What failed on the way
----------------------

- Routed in the full database, the changed nets made the router move 342
  neighbours (399 nets routed again). The route now runs in a design read
  from DEF in which every other signal net is special wiring. Held that
  strictly, the new cells' pins under other nets' met1 had no access
  (DRT-0073), so a net whose wire lies over a new cell is routed again too,
  and a try that leaves violations frees the nets around them for the next.
  This run took two tries (6 violations after the first).
- Clock nets freed that way moved hold from +0.097 to +0.090 ns. Clock nets
  are now always held, and their met1 wires are placement blockages for the
  new cells.
- The first placement put each cell at the middle of its neighbours, which
  spread the change over 800 um and failed clock slew (334 ps on a marker
  flop's leaf) and 113 slew limits. Cells now stand next to a named cell, and
  each flop takes its nearest flop's leaf.
- Repair on placement estimates left 8 and then 2 pins over the slew limit
  after the route. The repair now keeps 40% of slew and load in hand, only on
  new and changed nets, and the cells placed before it stay where they are.
  A repair with a wire-length limit put 2,253 buffers on 1,853 nets, most of
  them start nets, and was dropped.
- The hold repair padded 57 start endpoints that met hold narrowly (32
  buffers) until its margin was set just under zero.

Not run here: ``make signoff`` from a clean checkout and the release runs,
which are in release-1.1.
