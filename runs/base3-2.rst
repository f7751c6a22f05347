base3-2: release 3.0's base layout
==================================

Sources: commit ab56f26 (the flow) with the trial stage of 2883ad9.
``make route`` from a clean checkout on the pinned six threads. The flow is
release 2.1's but for the clock tree stage and the repair behind it (run
base3-1 and the plan's section Release 3.0): the SRAM gates and the test
clock mux sized before the tree, leaf clusters of 350 um, the tree built
without timing at a leaf slew aim of 0.15 ns, the buffer that the builder
put alone behind the test clock mux taken out, every clock cell held in
place from the tree's last step, the spare groups' leaf buffers at clkbuf_4,
the buffers and inverters on input nets marked against repair, and the trim
aimed at the middle of the insertion window.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (this run)
     - release 2.1 and 2.2
   * - setup at 11.111 ns, ss (sign-off)
     - +0.619 ns
     - +0.189 ns
   * - hold at ff (sign-off)
     - +0.106 ns
     - +0.074 ns
   * - power at 12.5 / 11.111 ns
     - 120.29 / 128.64 mW
     - 127.09 / 136.28 mW (release 2.2)
   * - global-route overflow
     - 411 tracks (407 on met1, 4 on met2)
     - 1,219 tracks
   * - clock tree
     - 725 buffers, 541 leaves, 8 to 11 cells deep
     - 442 buffers, 326 leaves, 7 to 10 cells deep
   * - ``core_clk`` mean insertion at ss, tt, ff
     - +1.23%, +0.20%, +0.97%
     - +2.31%, +1.13%, +1.54% (release 2.2)
   * - ``reg_clk`` mean insertion at ss, tt, ff
     - -0.83%, -2.81%, -1.73%
     - -1.65%, -2.02%, -0.85% (release 2.2)
   * - clock cells moved or resized after the tree's last step
     - none of 807
     - 31 moved and 2 buffers added beside a gate (release 2.1's flow on
       its placement)
   * - standard-cell area
     - logic 313,158 um2, spares 6,171 um2
     - 327,061 and 6,171 um2

Clock tree and trim
-------------------

The builder made 725 buffers over 4,375 registers, latency 3.31 to 3.51 ns
before routing. The buffer that it put alone behind the test clock mux was
taken out (``Clock: u_reg_clock drives its leaves, clkbuf_0__00641_ taken
out``) and the mux put back on mux2_8. After routing the trim read
``core_clk`` inside the window at ss and kept no cell at its root, and read
``reg_clk`` at 1.660 ns, 2.5% early at ss: no mux or port buffer size came
nearer the window's middle, and it took the register port's leaves from
clkbuf_8 to clkbuf_4 one by one, to 1.670 ns by its estimate. The clock
report then read both clocks inside the window at all three corners.

Two layouts of the same tree settings came before this one, and the
sign-off failed on each: with the register port's leaves allowed down to
clkbuf_2, those 88 clock pins reached 194 ps of slew at tt against the
sign-off's 150 ps; with every clock cell marked against repair, repair
rebuilt 1,570 cones of logic, one of them into ``coef_valid``'s own net, so
that input met logic without a buffer, and the spare groups' clkbuf_2
leaves, moved beside their feed nets, drove two spare flops at 166 ps at
tt. The marks now stand on the memory branches, the gates, the trim's cells
and the buffers and inverters of the input nets, and the spare leaves are
clkbuf_4.

Routing room
------------

Global routing ends at 411 tracks over the adjusted capacity, all but 4 on
met1, against release 2.1's 1,219: the output queue's entries no longer
take the pop of ``out_ready`` as a load enable on 768 flops, and the demand
fell from 267,979 to about 250,000 tracks.

Release 2.2's change, routed as a trial on a copy of this layout (make
trial_route trial_report), does not close: 43 nets against 40 and 0.722 ns
of slew at ss against 0.5 ns, on the take signal that the trial taps, an
inv_1. New nets of 50 um or more routed at 1.05 to 2.07 times their span
(release 2.2: 1.6 to 3). The same stage closed in 39 nets and 0.474 ns on
the first layout of the gated netlist (run base3-1), where repair had left
two inverters behind the take signal by the east spare group; on the later
layouts the take signal has no buffered copy there. On an earlier layout of
the final flow three choices of the stage gave 66 nets and 0.588 ns (release
2.2's tap rules), 66 nets and 0.532 ns (the strongest copy of ``out_valid``
as the tap) and 48 nets and 0.528 ns (held nets freed only within 0.5 um of
a violation). The miss stands in signoff/pending (``trial_route``).

Reach of a later change
-----------------------

The path groups at 11.111 ns on the sign-off's extraction (make spare_reach
with the sign-off's slow SPEF) against release 2.1's:

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1
     - release 3.0
   * - internal
     - +0.188
     - +0.725
   * - reorder to gap
     - +0.258
     - +0.735
   * - out_ready
     - +0.474
     - +0.572
   * - pixel inputs
     - +0.747
     - +0.847
   * - coefficient inputs
     - +0.879
     - +0.717

The release 2.1 column is run spares-1's; it first held release 2.2's
figures for three groups (run eco2-1: +0.257, +0.739, +0.872), and was
corrected. Four groups keep more slack than in release 2.1. The coefficient
inputs lose 0.162 ns and fall below a typical spare's detour of 0.849 ns, where release
2.1 had them only below the largest (1.198 ns): their worst path now ends at
the coefficient queue entry's clock gate, whose enable comes from
``coef_valid`` and must be in place before the gate's earlier clock, and
the marks that keep the input buffers against repair also keep them from
being sized up. On the first layouts of the gated netlist (run base3-1) the
group read +1.161 ns. The miss stands in signoff/pending (``reach``).
