base3-2: release 3.0's base layout
==================================

Sources: commit 2ef5f05 with the trial stage of f800341. ``make route``
from a clean checkout on the pinned six threads gives a final DEF
byte-identical to the layout r3x on which the settings were chosen. The
flow is release 2.1's but for the clock tree stage (run base3-1 and the
plan's section Release 3.0): gates and the test clock mux sized before the
tree, leaf clusters of 350 um, the tree built without timing at a leaf slew
aim of 0.15 ns, the buffer that the builder put alone behind the test clock
mux taken out, every clock cell held in place from the tree's last step,
and the trim aimed at the middle of the insertion window.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (this run)
     - release 2.1 and 2.2
   * - setup at 11.111 ns, ss (sign-off)
     - +0.750 ns
     - +0.189 ns
   * - hold at ff (sign-off)
     - +0.105 ns
     - +0.074 ns
   * - power at 12.5 / 11.111 ns
     - 120.04 / 128.36 mW
     - 127.09 / 136.28 mW (release 2.2)
   * - global-route overflow
     - 553 tracks (543 on met1, 10 on met2)
     - 1,219 tracks
   * - clock tree
     - 725 buffers, 541 leaves, 8 to 11 cells deep
     - 442 buffers, 326 leaves, 7 to 10 cells deep
   * - ``core_clk`` mean insertion at ss, tt, ff
     - +0.69%, -0.33%, +0.53%
     - +2.31%, +1.13%, +1.54% (release 2.2)
   * - ``reg_clk`` mean insertion at ss, tt, ff
     - -0.14%, -1.56%, -0.21%
     - -1.65%, -2.02%, -0.85% (release 2.2)
   * - clock cells moved after the tree's last step
     - 0
     - 31 moved, 2 buffers added beside a gate (release 2.1)

Clock tree and trim
-------------------

The builder made 725 buffers over 4,375 registers, latency 3.31 to 3.51 ns
before routing. The buffer that it put alone behind the test clock mux was
taken out (``Clock: u_reg_clock drives its leaves, clkbuf_0__00641_ taken
out``), and the mux was put back on mux2_8 after repair had sized it down.
After routing the trim read ``core_clk`` at 3.575 ns against release 1.1's
3.551 ns at ss, inside the window, and kept no cell at its root.
``reg_clk`` read 1.647 ns, 3.2% early at ss, where no mux or port buffer
size landed inside the window (mux2_4 added 0.293 ns, the port's clkbuf_4
0.147 ns), and the trim took the register port's leaves down to clkbuf_2
one by one to 1.663 ns by its estimate. The clock report then read the
final layout at all three corners inside the window, 3% below to 2.2% above
release 1.1's.

Routing room
------------

Global routing ends at 553 tracks over the adjusted capacity, all but 10
on met1, against release 2.1's 1,219: the output queue's entries no longer
take the pop of ``out_ready`` as a load enable on 768 flops, and the demand
fell from 267,979 to 250,873 tracks.

Release 2.2's change, routed as a trial on a copy of this layout (make
trial_route trial_report), does not close: 48 nets against 40 and 0.528 ns
of slew at ss against 0.5 ns, on the core reset's buf_2 branch that the
flag's gate taps. New nets of 50 um or more routed at 1.30 to 1.86 times
their span (release 2.2: 1.6 to 3). The same stage closed in 39 nets and
0.474 ns on the first layout of the gated netlist (run base3-1, r3), where
repair had left two inverters behind the take signal by the east spare
group. On this layout the take signal has no buffered copy there, so the
trial taps the take signal itself and the strongest copy of ``out_valid``
(an inv_6); two shorts by the flag's register in spare_1_2 in the first
try free nine held nets. Three attempts are in signoff/pending
(``trial_route``).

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
     - +0.749
   * - reorder to gap
     - +0.257
     - +0.749
   * - out_ready
     - +0.474
     - +0.854
   * - pixel inputs
     - +0.739
     - +1.169
   * - coefficient inputs
     - +0.872
     - +1.161

Two groups lie below a typical spare's detour of 0.849 ns (release 2.1:
four), five below the largest (1.198 ns, as in release 2.1), so no group
joins the list and none loses slack.
