eco-1: the timing ECO stage on the signed-off layout
====================================================

Sources: the routed database of signoff-5, with flow/eco.tcl and the ECO
hold margin of the commit that adds this record. Command: ``make eco``, which
copies 5_route.odb into a results folder of its own, repairs setup and hold
on the extracted wires of both corners with sizing and buffering, legalizes
only new and resized cells, routes the changed nets again, repairs antennas
and writes the final database and GDS there.

The first try kept the flow's hold margin of 0.1 ns, which covers the step
from estimated to extracted wires. On extracted wires that margin padded
three ends that met hold by less than 0.1 ns with 487 buffers and 915 nets to
route again. The ECO now keeps its own margin of 0.02 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - after the ECO
   * - new cells, nets routed again
     -
     - 32 hold buffers, 63 nets
   * - router violations after the ECO's route
     - 0
     - 0 (65 in the first pass)
   * - antenna violations
     - 0
     - 0 after one round of diodes (4 before)
   * - setup, func, ss (flow's extracted timing)
     - +0.978 ns (sign-off)
     - +0.720 ns
   * - hold, func, ff (flow's extracted timing)
     - +0.097 ns (sign-off)
     - +0.121 ns

The signed-off layout has no violation left, so the ECO is not part of
``make signoff`` and its result was not taken: it would trade 0.26 ns of
setup for 24 ps of hold that sign-off does not ask for. The whole sign-off
command was not run on the ECO's database. The run shows that the stage
works at the 48% outline for the day a change needs it.
