base3-1: the first layouts of release 3.0's base
================================================

Sources: the head with the gated queue entries (commit 1444b87) and the scan
stitch's reset rule (bc92a75), synthesized and laid out with release 2.1's
flow settings, then with changes to the tree builder's settings only. Every
layout below starts from the same placement and is taken through detailed
routing, the timing ECO and the insertion trim (``make route``, about five
minutes on three cores). Insertion is the mean at ss against release 1.1's
(3.551 ns for ``core_clk``, 1.702 ns for ``reg_clk``), as the trim reads it
after routing. Sign-off figures come from ``signoff run --only
slack,power`` on the layout.

The first layout
----------------

With release 2.1's settings the power target is met with room: 120.24 mW at
12.5 ns and 128.58 mW at 11.111 ns, against 121.73 and 130.29 mW. Setup at
11.111 ns is +0.351 ns and hold +0.109 ns. Global routing ends with 350
tracks over capacity (347 on met1, 3 on met2) against release 2.1's 1,219,
since the output queue's entries no longer take ``out_ready``'s pop as a
load enable on 768 flops.

The tree builder made 759 clock buffers and a tree 9 to 12 cells deep,
against release 2.1's 442 buffers and 7 to 10 cells, and both clocks came
late: ``core_clk`` +4.49% and ``reg_clk`` +4.18% at ss. Every leaf group
reads about the same arrival, so the whole tree is later, not one branch.
The gated entries of the output queue stand at the far east end of the
band, 1.8 mm from the ``clk`` pin, and a gate with its own leaves is one
level deeper than a leaf of the free-running tree, which the builder
balances by padding every other branch. ``reg_clk`` got a root buffer of
its own behind the test clock mux, a level that release 2.1's tree did not
have.

Tree settings tried
-------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change from release 2.1's settings
     - tree
     - ``core_clk``, ``reg_clk`` at ss
   * - r3
     - none
     - 759 buffers, depth 9-12
     - +4.49%, +4.18%
   * - r3a
     - every gate sized before the tree and marked against repair
     - latency 4.02-4.17 ns before routing
     - stopped: the post-tree resize refused a marked gate
   * - r3b
     - leaf clusters of 300 um
     - depth 11-13
     - +17.4%, +4.8%
   * - r3c
     - leaf clusters of 350 um
     - depth 9-12
     - +2.42%, +4.46%
   * - r3d
     - gates of registers alone as leaves of the tree, copied
     - latency 5.36-5.57 ns, 2.4 ns of slew at a register
     - stopped
   * - r3e
     - skew bound 0.4 ns
     - 518 buffers
     - +12.9%, -8.9%
   * - r3f
     - tree from clkbuf_4 and clkbuf_8 only
     - 487 buffers, depth 8-10
     - +5.3%, -7.9%
   * - r3g, r3h
     - skew bound 0.15 ns, with 250 and 350 um clusters
     - 250 um: latency 3.98-4.12 ns; 350 um: as r3c
     - (r3g stopped), as r3c
   * - r3i, r3k
     - 350 um, tree built without timing
     - 488 buffers, depth 7-10
     - -2.74%, -9.3% before the trim
   * - r3l, r3m
     - 350 um, no timing, leaf slew aim 0.20 and 0.24 ns
     - 500 and 550 buffers
     - +6.1% and +3.3%
   * - r3n
     - 350 um, no timing, leaf slew aim 0.15 ns
     - 721 buffers, depth 8-10
     - +0.45%, +12.7%
   * - r3n, mux to leaves
     - as r3n, and the buffer that the builder puts alone behind the test
       clock mux taken out
     - as r3n
     - +0.84%, -2.79% (tt -0.36%, -4.51%; ff +0.30%, -3.52%)

The builder's insertion does not move smoothly with any one setting: the
leaf slew aim gave -2.7%, +0.45%, +6.1% and +3.3% for the default (0.163
ns), 0.15, 0.20 and 0.24 ns. Building the tree without timing took the
builder's skew on purpose out of it, which made the tree shallower and
cheaper (r3k: 119.24 mW at 12.5 ns, 127.46 mW at 11.111 ns, setup +0.715
ns at 11.111 ns). The trim after routing can only add delay, in steps of
about 5.6% for ``core_clk`` (the smallest root cell adds 0.198 ns at ss),
so a tree that lands early by less than that cannot be brought into the
window of 3% below to 2.2% above at all three corners, and one that lands
late cannot be mended at all.
