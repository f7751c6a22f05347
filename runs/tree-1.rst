tree-1: the clock tree's insertion on release 3.2's netlist
===========================================================

Sources: commit 13b1231 (the chip map packed within a slot) and the flows of
commits 208ae7b to 3279c61. Synthesis, placement and ``make route`` on
pinned threads, eight in every layout below but the first comparison of
three netlists, which took four. Tree designs
were built on release 3.2's placed database in a session of their own and
timed at ss on estimated wires (``estimate_parasitics -placement``), as the
tree settings of run base3-1 were. Insertion is the mean of the early and
late arrivals at the register clock pins, as the clock report gives it.

The window runs from 3% below to 2.2% above release 1.1's means. At ss that
is 3.444 to 3.629 ns for ``core_clk`` and 1.651 to 1.739 ns for ``reg_clk``.
A trim that can only add delay needs a tree that lands below 3.444 ns.

The builder's tree on the new netlist
-------------------------------------

.. list-table:: Insertion against release 1.1 after routing, ss / tt / ff (the trim's first measurement; the clock report on the final layout for the last two rows)
   :header-rows: 1

   * - layout of release 3.2's netlist
     - core_clk
     - reg_clk
   * - release 3.0's flow
     - +7.13% at ss
     - -4.33% at ss
   * - every clock gate started at sdlclkp_4
     - +0.28 / -0.76 / -0.00%
     - -4.33 / -5.77 / -4.68%
   * - the same, with the scan chains' ends changed (commit 4b4a0e7)
     - +10.56 / +9.46 / +10.18%
     - -6.63 / -7.54 / -6.02%
   * - gates at their RTL sizes, scan ends changed
     - +2.59 / +1.54 / +2.28%
     - -4.33 / -5.47 / -4.34%
   * - the same, with the take signal's tap after the tree (commit f2d465a)
     - +2.88 / +1.81 / +2.49%
     - -5.16 / -6.12 / -4.82%
   * - the same, with the scan chains ending on flops clocked from clk (commit 65777d2)
     - +7.30 / +6.02 / +6.71%
     - -6.51 / -7.54 / -6.02%
   * - the same, with the lane and input queue gates started at full strength and marked
     - +10.28 / +8.94 / +9.62%
     - -7.22 / -8.30 / -6.86%
   * - the same, with the input queue's four gates alone so (commits 4614bd5 and 4a7bbbb)
     - -0.96 / -1.89 / -1.00%
     - -6.65 / -7.31 / -5.89%
   * - the same, with the timing ECO's out_ready margin (release 3.2, commit 3279c61)
     - -0.96 / -1.89 / -1.00%
     - -6.66 / -7.31 / -5.90%

The change of netlist is the chip map's declaration alone, and each further
row changed a few cells or nets. Before routing the builder reads 0.19 to
0.22 ns lower than the routed layout. The start at full-strength gates
moved the tree only through the legalization of the wider cells: on a fixed
placement the builder built the same tree (837 buffers, 3.707 ns before
routing) with and without it, and with ``set_effort high`` and ``top``.
Marking chosen gates at full strength on that placement gave 3.39 to
4.24 ns before routing, depending on which gates were marked. No setting of
the builder was found that holds its insertion, so the full-strength start
was taken out again (commit 46ddea9).

On the last layouts the latest branches were the lane and input queue
gates' subtrees, 1.45 to 1.94 ns from gate to registers at ss, and the
builder balanced every other sink to them. Starting those twelve gates at
full strength, marked so that the builder keeps the size, put ``core_clk``
10.28% late. The input queue's four gates alone put it 0.96% early, inside
the window at every corner, and release 3.2 keeps that start, though it
was not foreseen and makes no designed insertion. The trim found the tree
inside at ss by less than one step of the aim, tried the cells ahead of the
root (each over the window's top), kept none, and routed the root's nets
again, which moved the mean at ss from 3.501 to 3.517 ns.

Tree designs
------------

Three designs put a fixed top on the tree and left the builder only the
trees below its taps. Each top was placed by query from the floorplan:
the root at the ``clk`` pin, a buffer where the wire from the pin meets the
band (x = 930 um), and clkbuf_8 nodes along the band's middle. The sinks
went to the nearest tap by x, and the builder built the trees behind the
clock gates first and then the tap trees, so that it balanced the gated
branches inside each tap.

.. list-table:: Mean insertion of core_clk at ss before routing (ns)
   :header-rows: 1

   * - tree
     - taps reached at
     - below the taps
     - mean
   * - builder, release 3.0's flow
     -
     -
     - 3.581
   * - builder, clock gates started at full strength
     -
     -
     - 3.367
   * - builder, clock gates at full strength and marked
     -
     -
     - 3.393
   * - 1: balanced binary top, eight taps, six stages
     - 2.69 to 2.74
     - 1.35 to 2.15
     - 4.466 (4.48 to 4.59 with slew aims of 0.25 ns, 0.30 ns and none; 4.580 with four taps)
   * - 2: short top (root, band buffer, a west and an east node), gates at full strength
     - 2.02 to 2.09 (four taps), 2.21 to 2.23 (eight)
     - 1.78 to 2.57 (four taps)
     - 4.283 (four taps), 3.994 (eight)
   * - 3: clock gates on the west and east nodes beside the taps, the builder balancing below those nodes
     - taps 2.71 to 3.10 after balancing
     -
     - 4.045 (four taps), 4.141 (eight)

Every design came 0.35 to 1.0 ns above the window's top before routing, so
none was routed. The tops themselves came out even (taps within 0.05 ns in
designs 1 and 2), but the branches below a tap take 1.4 to 2.6 ns wherever
a tap holds a clock gate, since the gate and its subtree over 96 to 141
registers take 1.0 to 1.9 ns. A top that reaches every tap at one time
reaches the gates as late as the farthest tap. In design 2 the band buffer
drove 1,115 um of wire to the two nodes, 0.72 ns with 0.59 ns of slew at
their inputs.

The floor of this floorplan
---------------------------

On release 3.2's routed layout the output queue's entries at the band's
east end (x = 2,056 to 2,087 um) take their clock gates' clock at 2.09 to
2.17 ns at ss, and their 141 registers each come 1.41 to 1.50 ns behind
the gate. The gates lie 1.73 mm of wire from the ``clk`` pin (580 um down
the channel, 1,150 um along the band), which takes three to four clkbuf_8
stages at about 0.45 ns each before a leaf buffer. A tree therefore reaches
these registers at about 3.3 ns at ss at the earliest, within 0.15 ns of
the window's bottom, and every other sink must be balanced to them. The
builder's own trees, which feed the gates early and balance the rest to
them, come nearest to this floor, and no design that gives the top a fixed
shape came below the window. The shortest tree of 2.8 ns in the plan
counted the way to the far SRAM clock pins, not the gated registers behind
their gates.

The same flow on three netlists
-------------------------------

Release 3.2's committed flow as of commit 4a7bbbb, with no setting changed
and eight threads each (the timing ECO's ``out_ready`` margin came later and
moved release 3.2's ``reg_clk`` by 0.01 points), on release 3.0's RTL, release 3.2's RTL, and the chip
map as ``logic [1:0] map_chip [8]`` indexed by slot and column
(regcheck-1's third declaration, the latest-landing one other than release
3.2's). Untrimmed is the trim's first measurement after detailed routing,
trimmed is the clock report on the final layout.

.. list-table:: Mean insertion against release 1.1, ss / tt / ff
   :header-rows: 1

   * - netlist
     - cells after synthesis
     - core_clk untrimmed
     - core_clk trimmed
     - reg_clk untrimmed and trimmed
     - trim's choice
   * - release 3.0's RTL
     - 20,375
     - +2.91 / +1.73 / +2.49%
     - the same
     - -5.13 / -6.69 / -5.48%
     - none: core_clk late, no reg_clk step within its bound
   * - release 3.2's RTL
     - 20,386
     - -1.41 / -2.34 / -1.42%
     - -0.96 / -1.89 / -1.00%
     - -6.68 / -7.33 / -5.92%, then -6.65 / -7.31 / -5.89%
       (-6.66 / -7.31 / -5.90% with the later out_ready margin)
     - none: the root cells tried landed 3.0 to 22.9% late, and the root's
       nets routed again moved core_clk by +0.016 ns at ss
   * - flat chip map
     - 20,431
     - +8.38 / +7.18 / +7.91%
     - the same
     - +11.91 / +10.60 / +11.37%
     - none: both late

On no netlist but release 3.2's is ``core_clk`` inside, and on none is
``reg_clk``. Earlier commits of the flow gave the same picture: at f2d465a
the three netlists put ``core_clk`` at +0.82, +2.88 and +3.11% at ss and
``reg_clk`` at -3.20, -5.16 and +3.36%; with the gates started at full
strength, before the scan and tap changes, release 3.0's netlist and the
flat map put ``core_clk`` at +6.71 and +7.24%. The flow is not robust
across netlists. No trim step was kept on any netlist, so no step's change
after routing could be measured; every candidate's step at ss, read on the
extracted wires before its route, is in the flow's log.

``reg_clk``
-----------

The port buffer's smallest size step (clkbuf_8 to clkbuf_4) adds 0.142 ns
at ss and would land ``reg_clk`` +4.0%, and the mux's adds 0.251 ns. The
leaves behind the mux move it by 0.001 to 0.004 ns each. A buffer at the
``reg_clk`` pin, put in before the tree, moved the mean from 1.628 to
1.634 ns. A ladder of cells on the port side of the mux adds at least one
cell delay, about 0.2 ns at ss, which lands ``reg_clk`` above the window.

Outcome
-------

Three tree designs missed the window on release 3.2's netlist, so the
register check comes first. Release 3.2 keeps the packed chip map and the
builder's tree with release 3.0's settings and the input queue's gates
started at full strength. ``core_clk`` lands 0.96 to 1.89% early, inside the
window at ss, tt and ff, and ``reg_clk`` 5.90 to 7.31% early. Its miss
stands in signoff/pending under ``clock_insertion_reg_clk``, and the
integration notes give its insertion for the chip's tree to balance to. The
trim now times its steps at ss, tt and ff on routed wires and keeps none on
this layout. Not done: a trim ladder of fine steps and its measurement after
routing, which need a tree below the window to start from, and a routed
layout of any of the three designs.
