Marabou-PCC integration notes
=============================

Marabou-PCC is one flat hard block, ``marabou_pcc``, in sky130hd with ten
SRAM macros (``sky130_sram_1kbyte_1rw1r_32x256_8``) in two rows and the logic
in a band between them. The link receivers feed it on the west edge, the
output framer takes its words on the east edge, the DRAM reader's
coefficient stream comes in on the south edge, and the control bus and scan
come in on the north edge. These notes give what the chip team needs to place
and connect the block. Ports and registers are specified in the interface
specification.

The notes describe release 3.3 (see Release 3.3), a metal-only change on
release 3.2 that mends the register port's clock crossing for an access that
meets ``rst_n``; everything else below is release 3.2's. Release 3.2 is a
new layout of release 3.0's function: the same die, pins and pin order, outline, macro
places and supply straps, the same budgets outside in ns, and the same
behaviour in every cycle at every port and register, ``STATUS.STALLED``
included. Its timing views, scan chains and spare places are new, since the
layout is. Its ``clk`` insertion lies inside 3% below and 2.2% above release
1.1's, and its ``reg_clk`` insertion is 5.9 to 7.3% earlier than release
1.1's, which the chip's tree must balance to (see Clocks). Release 3.0 was a
new base that replaced release 2.2 with 12.7% less logic power at the
workload (see Release 3.0). Release 2.2 is a metal-only change on release
2.1, which is release 2.0 at 90 MHz with 36 groups of spare cells for later
metal-only changes (see Spare cells); releases 3.0 and 3.2 keep those
groups. The same layout also meets the specification's 80 MHz.

The coefficient frame marker (``CONTROL.MARKER``, ``STATUS.COEF_ALIGN``)
came with release 1.1, as ECO 1 on release 1.0's layout. In functional mode,
from reset and as long as ``MARKER`` has not been set since, the block
behaves cycle for cycle as release 1.0 at every port and register.

The outline, pin and supply figures come from the floorplan, pin and power
grid scripts, which are the same as release 1.0's. The timing, clock, power
and scan figures come from release 3.2's routed layout (run release-3.2)
where the text says so, and from release 3.0's (run base3-3) or release
2.1's (run spares-1) where it names them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,239.28 x 1,164.16 um
   * - core
     - (4.6, 5.44) to (2,234.68, 1,158.72) um
   * - LEF origin
     - the die's lower-left corner (``FOREIGN marabou_pcc 0 0``, no
       ``ORIGIN`` offset), the frame of every coordinate on this page
   * - orientation at the top
     - N, because the pin edges follow the neighbours
   * - macro rows
     - lower edges at y = 10.92 and 673.32 um, about 5.5 um from the core's
       lower and upper edges
   * - logic band
     - y = 490.70 to 673.32 um
   * - signal layers inside the block
     - met1 to met4
   * - blockages in the abstract LEF
     - li1 to met4 over the whole die; met5 holds only the supply pins and
       is otherwise free

Each signal pin is a rectangle at the die edge, 1 um deep and twice the
layer's minimum width wide (0.28 um on met2, 0.6 um on met3). The pins of a
group are spread evenly over the layer's tracks and centred in their stretch.
The LEF gives their exact places.

.. list-table:: Pins in order, south to north on the west and east edges and
   west to east on the south and north edges
   :header-rows: 1

   * - edge
     - stretch (um)
     - layer
     - pins
   * - west
     - y = 514.4 to 649.1, pitch 1.36
     - met3
     - ``pix_valid``, ``pix_ready``, ``pix_sof``, ``pix_eor``,
       ``pix_data[0]`` to ``pix_data[95]``
   * - east
     - y = 485.9 to 677.6, pitch 1.36
     - met3
     - ``out_valid``, ``out_ready``, ``out_sof``, ``out_last``, ``out_row[0]``
       to ``out_row[9]``, ``out_data[0]`` to ``out_data[127]``
   * - south
     - x = 16.8 to 46.7, pitch 0.46
     - met2
     - ``coef_valid``, ``coef_ready``, ``coef_data[0]`` to ``coef_data[63]``
   * - south
     - x = 460.7 to 518.7, pitch 0.92
     - met2
     - ``coef_data[64]`` to ``coef_data[127]``
   * - north
     - x = 8.1 to 55.9, pitch 0.92
     - met2
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[0]`` to ``reg_addr[15]``, ``reg_wdata[0]`` to
       ``reg_wdata[31]``
   * - north
     - x = 467.1 to 512.2, pitch 0.92
     - met2
     - ``reg_rdata[0]`` to ``reg_rdata[31]``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - north
     - x = 929.4 and 943.7
     - met2
     - ``clk``, ``rst_n``

Lane ``i`` of the pixel input is ``pix_data[12*i+11:12*i]``, so lane 0 is the
southmost, in the link receivers' lane order. The south and north groups sit
at the mouths of the channels beside the macro columns, which keep their
widths because the core width is unchanged. The west stretch lies in the
logic band, 20 um inside each of its edges. The east group needs two met3
tracks a pin, 193 um, more than the band's 182.6 um, so it is centred on the
band and runs about 5 um past each of its edges beside the east channel.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V, which also feeds the
memories. Its pins are horizontal met5 straps across the core width
(x = 4.6 to 2,234.68 um), in pairs 1.74 um wide and 1.66 um apart, so the
centre lines of a pair are 3.4 um apart. The met1 rails and met4 straps
inside are the block's own.

Every macro has a ground and a power stripe along each of its two horizontal
faces, ground outside. Two sets of strap pairs at one pitch lie exactly over
them, one starting with ground over the lower faces of both rows and one
starting with power over the upper faces. The pitch is the one nearest
27.2 um that divides the 662.4 um between the two macro rows into whole
pitches on the 5 nm grid and keeps the two sets a strap spacing apart. Here
that is 23 pitches of 28.8 um, because 24 pitches of 27.6 um would put the
second set only 2.72 um above the first. The offsets follow from the rows, so
another outline gives other figures.

.. list-table:: met5 supply straps for the die of 2,239.28 x 1,164.16 um
   :header-rows: 1

   * - set
     - offset from the core's lower edge
     - first pair, centre lines
     - pitch
     - lies over
   * - ground first
     - 7.71 um
     - ``VSS`` at y = 13.15, ``VDD`` at 16.55 um
     - 28.8 um
     - the lower face of every macro
   * - power first
     - 18.83 um
     - ``VDD`` at y = 24.27, ``VSS`` at 27.67 um
     - 28.8 um
     - the upper face of every macro

Going north the straps therefore read ``VSS``, ``VDD``, ``VDD``, ``VSS`` in
every pitch, with the power-first pair 11.12 um above the ground-first pair.
The chip grid must land on these straps with its own met5 of the same width
and centre lines, so the block is placed at a y where the chip grid's pattern
meets them. The pins stop 4.6 um inside the west and east die edges, so a chip
strap that ends at the die edge does not reach a pin; it must run over the
block. The abstract leaves met5 free between the pins.

The specification allows a static IR drop of 2% per rail, 36 mV at 1.8 V,
and the block's drop adds to that of the chip grid. The block's share is its
own drop from its met5 pins to the cells. The sign-off takes each memory at
the specification's 5 mW, given for 80 MHz, on top of the power of its
typical Liberty view at the workload. Scaled to 90 MHz those 5 mW become
5.625 mW, which adds 6.25 mW for the ten memories. That column is an
estimate, with no IR analysis of its own.

.. list-table:: Power at the workload (tt) and static IR drop on the worst
   rail, run spares-1
   :header-rows: 1

   * - figure
     - 80 MHz, memories at 5 mW
     - 90 MHz, memories at 5 mW
     - 90 MHz, memories at 5.625 mW (estimate)
   * - power
     - 127.1 mW
     - 136.3 mW
     - 142.5 mW, 6.25 mW more
   * - IR drop
     - 0.52 mV
     - 0.59 mV
     - about 0.62 mV, the sign-off's 0.59 mV scaled with the power

The spare cells take about 0.5 mW of it, the clock pins of their flops and
their leaf buffers (the layout tool's power report with clock activity
alone).

With the estimate the block draws about 80 mA at 90 MHz. The chip grid may
use the rest of the 36 mV up to the block's pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - period
     - use
   * - ``clk``
     - ``core_clk``
     - 11.111 ns (90 MHz)
     - functional operation
   * - ``clk``
     - ``core_clk``
     - 12.5 ns (80 MHz)
     - functional operation at the specification's clock, met by the same
       layout
   * - ``clk``
     - ``shift_clk``
     - 50 ns (20 MHz)
     - scan shift
   * - ``reg_clk``
     - ``reg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - register port

Inside the block ``clk`` reaches the registers directly and through the
clock gates of the lanes and memories, and the memories' clock pins behind
their gates. ``reg_clk`` reaches the
register port's flops through a test clock mux, which puts them on ``clk``
while ``test_mode`` is 1. The crossing between the two clocks is inside the
block.

The port budgets below count from the mean clock arrival at the block's
registers. For balancing, the chip's tree must therefore reach the block's
``clk`` and ``reg_clk`` pins earlier than the neighbours' registers by the
insertion delay in this table. Releases 3.0 and earlier held it between 3%
below and 2.2% above release 1.1's figures at every corner (``clk`` 3.551,
1.920 and 1.241 ns, ``reg_clk`` 1.702, 0.920 and 0.595 ns at ss, tt and ff),
so that a chip tree balanced for release 1.1 served them as it was. Release
3.2 holds ``clk`` in that window. Its ``reg_clk`` arrives 0.113 ns earlier
at ss (0.067 ns at tt, 0.035 ns at ff) than release 1.1's, outside the
window, so the chip's tree must delay its ``reg_clk`` pin by that much to
keep the register port's budgets where release 1.1 put them (run tree-1).
The window is narrower on the late side by the 0.8% by which release 2.2's
metal-only change moved ``reg_clk``, so that a later change of that kind
stays inside 3%.

.. list-table:: Mean insertion delay of the rising edge at the registers (ns),
   release 3.2, run tree-1
   :header-rows: 1

   * - clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk`` (``core_clk``)
     - 3.517 (-0.96%)
     - 1.884 (-1.89%)
     - 1.228 (-1.00%)
   * - ``reg_clk``
     - 1.589 (-6.66%)
     - 0.853 (-7.31%)
     - 0.560 (-5.90%)
   * - ``clk`` in shift mode
     - 3.513
     - 1.882
     - 1.227

The block was closed to the specification's budgets at a core period of
11.111 ns, with 5% OCV, 375 ps setup and 50 ps hold uncertainty, setup at ss
and hold at ff, and it meets them at 12.5 ns as well. The budgets outside are
the same in ns at both clocks, so the 1.389 ns of the shorter period all come
from the block's side. A budget is the time left outside the block, and its
minimum is 0 ns in every case. The drivers and loads are those that the
constraints assume for the neighbours.
The Liberty views model the block's side of these paths at its pins, with
the clock tree inside them, so the top times them with propagated clocks.
Their clock-to-output arcs carry no OCV derate while their setup and hold
arcs do, so the top applies its 0.95 and 1.05 cell delay derates to the block
as to any cell, and no derate to the checks. Timed so, at a generated top with
the slow view, 19 ports of the four interfaces read within 10 ps of the same
paths on the routed block (``make abstract_check``, run spares-1). At the
top a port's slack differs from the block's figure above by the block's mean
clock arrival, since the budgets count from it.

.. list-table:: Port timing at ss relative to the block's clock pins, from the
   slow abstract at a generated top and from the routed block (ns, run
   spares-1)
   :header-rows: 1

   * - port
     - figure
     - abstract
     - block
   * - ``pix_data[0]``
     - setup, hold
     - -0.999, 2.279
     - -0.999, 2.279
   * - ``pix_ready``
     - clock-to-output, late and early
     - 5.122, 4.501
     - 5.121, 4.502
   * - ``coef_data[0]``
     - setup, hold
     - -1.105, 2.226
     - -1.105, 2.226
   * - ``coef_ready``
     - clock-to-output, late and early
     - 5.699, 4.963
     - 5.697, 4.964
   * - ``out_ready``
     - setup, hold
     - 1.665, 1.756
     - 1.665, 1.756
   * - ``out_data[0]``
     - clock-to-output, late and early
     - 4.882, 4.221
     - 4.882, 4.222
   * - ``reg_addr[0]``
     - setup, hold (``reg_clk``)
     - 0.863, 0.268
     - 0.863, 0.268
   * - ``reg_rdata[31]``
     - clock-to-output, late and early (``reg_clk``)
     - 3.303, 2.919
     - 3.307, 2.923

These figures belong to the block and do not depend on the clock period. A
negative setup means that the data may reach the pin after the clock edge
reaches ``clk``, because the block's own tree delays the edge at its
registers. The largest difference over the 38 figures of the check is
3.8 ps.

.. list-table:: Functional port budgets, worst setup slack at ss from run
   spares-1
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - driver and load assumed
     - slack at 90 MHz (ns)
     - slack at 80 MHz (ns)
   * - ``pix_valid``, ``pix_sof``, ``pix_eor``, ``pix_data``, ``pix_ready``
     - ``clk``
     - 5.0
     - buf_4, 30 fF on ``pix_ready``
     - +0.747
     - +2.136
   * - ``coef_valid``, ``coef_data``, ``coef_ready``
     - ``clk``
     - 6.25
     - buf_8 (a repeater of the bus across the die), 50 fF on
       ``coef_ready``
     - +0.879
     - +2.268
   * - ``out_ready``, ``out_valid``, ``out_data``, ``out_row``, ``out_sof``,
       ``out_last``
     - ``clk``
     - 5.6
     - buf_4 on ``out_ready``, 20 fF (the framer's registers)
     - +0.474
     - +1.863
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 20
     - buf_2, 40 fF
     - +25.949
     - +25.949
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - half the period, 5.556 (6.25 at 80 MHz)
     - buf_4, 20 fF on ``scan_out``
     -
     -
   * - ``test_mode``, ``scan_en``
     -
     - held at 0
     - buf_2, buf_8
     -
     -
   * - ``clk``, ``reg_clk``
     -
     -
     - clkbuf_8, clkbuf_4
     -
     -

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the ``reg_clk`` side of the
register port. Both are active low and may be asserted and released at any
time, because each is synchronized in its own domain on assertion and on
release. A domain enters and leaves reset on the third rising edge of its
clock after the pin changes. Both resets must be held low for at least
200 ns with both clocks running, which is 18 ``clk`` cycles at 90 MHz (16 at
80 MHz) and 4 ``reg_clk`` cycles. The constraints leave the chip's reset
network half a period of each clock from the pin to the synchronizer's first
flop, driven by a buf_4: 5.556 ns for ``rst_n`` at 90 MHz (6.25 ns at
80 MHz) and 25 ns for ``reg_rst_n``.

.. list-table:: One reset alone
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n``
     - ``pix_ready``, ``coef_ready`` and ``out_valid`` are 0 while the core
       is in reset, and words in flight are lost. The buffered coefficient
       words are dropped. ``CONTROL`` (so ``HOLD`` is 1 again), ``STATUS``,
       ``FRAME_COUNT`` and the geometry return to their reset values, and the
       table keeps its contents. The register port keeps running, and an
       access waits for the core and then completes exactly once: one that
       waited through the reset is carried out at the edge at which the
       core leaves reset, and one carried out before the core entered reset
       is acknowledged and not carried out again. ``MARKER`` and
       ``COEF_ALIGN`` are cleared with the rest.
   * - ``reg_rst_n``
     - ``reg_ack`` is 0 while the port is in reset. An access in flight is
       carried out whole in the core or not at all, and is not
       acknowledged. The port takes a new request only once it has seen
       ``reg_req`` at 0 after leaving reset. The core keeps running and
       frames are not disturbed, and ``MARKER`` and ``COEF_ALIGN`` keep
       their values.

After ``reg_rst_n`` the bus master must start with ``reg_req`` low. After
``rst_n`` alone the block needs this sequence before frames can flow:

#. The DRAM reader restarts at the first coefficient word of a frame and
   offers that word only once ``rst_n`` has risen (see DRAM reader).
#. The controller waits until the core has left reset, on the third rising
   edge of ``clk`` after ``rst_n`` rises. A register access made earlier
   waits for the core anyway.
#. It writes the geometry again if it differs from the reset geometry.
#. It writes ``CONTROL`` = 0x2, which clears ``HOLD`` and turns ``MARKER``
   on again.

Every ``CONTROL`` write sets both ``HOLD`` and ``MARKER``, so every one of
them must carry ``MARKER`` (bit 1) for as long as the check is wanted. That
includes the write after a reset and both writes of the table load. A write
of 0x0 after ``rst_n``, as in release 1.0's sequence, would leave the check
off just when a reader that did not restart has shifted every later frame.

Register port and table load
----------------------------

The control bus talks to the block with a four-phase handshake on
``reg_clk``. It sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises
``reg_req``, waits for ``reg_ack``, takes ``reg_rdata`` for a read, drops
``reg_req`` and waits for ``reg_ack`` to drop. An access takes about eight
``reg_clk`` cycles, so the 256 table words take about 100 us.

The table memories have no reset, so ``HOLD`` is 1 after reset and the table
must be loaded after power-up and after every scan test. The table and the
geometry can only be written while the block is idle:

#. write ``CONTROL`` = 0x3 (address 0x0001, ``HOLD`` and ``MARKER``),
#. read ``STATUS`` (0x0002) until ``IDLE`` is 1, which waits for the current
   frame and all its virtual rows to leave,
#. write the table (0x0100 to 0x01FF) and the geometry (0x0010 and 0x0011),
   then read ``STATUS.REJECTED`` (bit 8, cleared by writing 1) to check that
   every write took effect,
#. write ``CONTROL`` = 0x2, which clears ``HOLD`` and keeps ``MARKER``.

Both ``CONTROL`` writes keep the check on. Coefficient words that arrive
while the block is held are checked when the next frame consumes them. A
chip whose DRAM reader sets no marker writes 0x1 and 0x0 instead and leaves
the check off.

DRAM reader
-----------

The coefficient stream is matched to the pixel stream by counting, and the
frame marker is only checked. Whenever ``rst_n`` is asserted the DRAM reader
must restart at the first coefficient word of a frame, and must not send
words from the middle of a frame after the reset, because the block drops
the words it had buffered when it enters reset. Coefficient words may arrive
while the block is idle and are kept for the next frame. Malformed pixel
rows and frames are padded or cut at the input so that the count stays
aligned, and the reader needs no other recovery.

The reader offers the new frame's first word only once ``rst_n`` has risen,
not at its fall. The core enters reset only on the third rising edge of
``clk`` after ``rst_n`` falls, and until then it still accepts coefficient
words, so a reader that restarts at the fall loses up to three words of the
new frame with the buffer and shifts every later frame. The rule holds for
release 1.0 as well.

The reader sets bit 13 of coefficient 0 (``coef_data[13]``) to 1 on the first
coefficient word of every frame and to 0 on every other word. The marker
came with release 1.1, and release 1.0 ignores the bit. The block ignores
bits 15:14 of coefficient 0 and bits 15:13 of the other coefficients. While
``CONTROL.MARKER`` is 1, every coefficient word that the block consumes is
checked, and ``STATUS.COEF_ALIGN`` (bit 13) is set when the marker disagrees
with the word's place in the frame. The flag stays set until
it is cleared by writing 1, also when ``MARKER`` is cleared. A set flag means
that the two streams have slipped, and the way back to alignment is the
sequence after ``rst_n`` alone (see Resets). The interface specification
gives the exact timing of the check.

Link receivers
--------------

The pixel input takes a word on every cycle while rows stream normally. A
gap-edge row leaves three times, and the input is held meanwhile, so the link
receivers must buffer the words that arrive during the hold and then present
a word on every cycle until their buffer is empty. The output's spare
capacity of about 4% works the backlog off within about 40 rows. Each
receiver needs the depth below plus a margin for its own latency.

.. list-table:: Receiver buffer depth with one idle cycle in every 16 (the
   worst over its phase), testbench on the RTL of commit 9e06540, run
   signoff-5
   :header-rows: 1

   * - geometry
     - worst depth (words)
     - longest input hold (cycles)
     - testbench run
   * - gap-edge rows apart (reset geometry)
     - 240
     - 255
     - ``test=queue``
   * - adjacent gap-edge rows (both halves in one row direction)
     - 479
     - 263
     - ``test=adjacent``

A geometry with both halves in one row direction is legal but needs the
larger depth. A chip that cannot buffer 479 words must keep the reset
geometry's row directions. The depths are counted in words and cycles, and
release 2.0 keeps release 1.0's cycle timing at every port (the lockstep
run), so they hold at 90 MHz as well.

Scan
----

``test_mode`` is 1 for the whole scan test and 0 in operation. ``scan_en`` is
1 while the chains shift. With ``test_mode`` at 1 every flop, the register
port's included, is clocked from ``clk``, every clock gate is open while
``scan_en`` is 1, and the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, so the tester drives the resets in step with
``clk``. The shift simulation holds both resets at 1. The chains shift on
``clk`` as ``shift_clk``. There is no lockup latch, and hold between chains
is met with buffers inside the block. The memories are not on the chains and
lose their contents in test mode.

The flops are stitched by location after placement into eight chains, the
spare flops with them. The
marker's five flops (the two marker bits of the coefficient buffer, the
check's set request, ``MARKER`` and ``COEF_ALIGN``) are stitched like every
other flop. The chains must stay within 10% of each other in length. The
layout is new, so the chain table and the shift patterns differ from
release 2.0's and are handed over anew.

.. list-table:: Scan chains of release 2.1, run spares-1
   :header-rows: 1

   * - chain
     - from
     - to
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 557
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 558
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 557
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 558
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 558
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 557
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 558
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 558

The chains hold 4,461 flops in all, the 72 spare flops among them.

The block is timed in two modes, functional and shift. The capture cycle
between shifts (``test_mode`` 1, ``scan_en`` 0) is not a mode of its own.

Scan shift at the top
~~~~~~~~~~~~~~~~~~~~~

The Liberty views are written in functional mode, with ``test_mode`` and
``scan_en`` at 0, and hold no shift path. Scan shift is timed at the top with
the block's netlist and its SPEF for each corner in place of the Liberty
view, ``test_mode`` and ``scan_en`` set to 1, and ``shift_clk`` on ``clk``.
The block's SDC view of shift mode gives its port constraints.

In shift mode the block was closed with 20 ns of the 50 ns period left
outside on every input and output, the scan ends, resets and ``reg_clk``
included, and 0 ns minimum. Like the functional budgets these count from the
mean arrival of ``clk`` at the block's registers, here the shift-mode row of
the insertion table. Referred to the ``clk`` pin, and for chip flops that see
the clock when the pin does, a path into ``scan_in`` may take up to 20 ns
plus that insertion at ss and must take at least the insertion at ff, and a
path from ``scan_out`` may take up to 20 ns less the insertion at ss.

Spare cells
-----------

Release 2.1 carries 36 groups of spare cells for later metal-only changes,
32 in the logic band and four in the two westmost channels by their mouths
(see the plan, Spare cells). A group holds two scan flops
(``sdfxtp_1`` and ``sedfxtp_1``), ``mux2_2``, two ``nand2_2``, ``nand3_2``,
two ``nor2_2``, two ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, two
``buf_4`` repeaters, a ``diode_2`` and the group's tie, ``conb_1``.

The hand-off views include the spare cell list, ``marabou_pcc_spares.csv``,
with every spare's instance, cell, place (lower left corner in um, in the
block's coordinates), orientation and group. It is written by
scripts/spare_list.py from the final layout. The instances are named
``spare_<column>_<row>_<cell>_<n>`` and the tie nets ``spare_<column>_<row>_lo``
and ``_hi``. Since release 3.2 the base also carries ``eco_tap_take``, an
inv_4 behind the output queue's take gate beside the east group's
``xor2_2``, with its output open, so that a change on the output queue taps
a strong copy of the take signal there.

In the taped-out block every spare gate input and the diode sit on their
group's ``_lo`` net, and every gate output is open, except for the spare
that release 3.3 uses (``spare_1_2_mux2_2_0``, see Release 3.3). The spare flops load 0
on every edge: D is on ``_lo``, the enable flop's DE on ``_hi``, scan enable
comes from ``scan_en``, and each flop is in a scan chain and on an ungated
leaf of ``core_clk``. A metal-only change uses a spare like this:

#. Pick the nearest group of the right cells from the list. Every logic cell
   of the band is within about 115 um of a group.
#. Cut the spare's inputs from ``_lo`` and connect them to the new signals.
   For a flop, cut D (and DE, for a held register) and connect the new data
   and enable; its clock, scan data and scan enable stay as they are, so the
   chains and the tree need no change.
#. Connect the spare's output to its new loads, and cut the old connections
   where the change replaces logic. A ``buf_4`` repeats a long new wire, and
   the ``diode_2`` mends an antenna on a new net.
#. Route only in ``mcon``, ``met1`` to ``met4`` and the vias between them.
   Wells, implants, diffusion, poly, ``licon``, ``li1``, ``via4`` and ``met5``
   are base layers and stay as taped out.
#. Time the changed block at both configurations and run the sign-off again.

A change through a spare at full reach costs about 0.85 ns at ss for a
typical gate (1.2 ns for ``mux2_2``), the slower base driver included, and a
metal-only change cannot resize base cells. The path groups below that
detour at 90 MHz are listed here (run spares-1, sign-off's extraction). A
metal-only change in them keeps 80 MHz only, or needs base masks to keep
90 MHz.

.. list-table:: Path groups below a spare's detour at 90 MHz
   :header-rows: 1

   * - group
     - setup slack at ss (ns)
     - below
   * - worst internal path (the lanes' multiply)
     - +0.188
     - 0.85 and 1.20 ns
   * - ``u_reorder`` replay control to ``u_gap``
     - +0.258
     - 0.85 and 1.20 ns
   * - ``out_ready`` to the input and output queues
     - +0.474
     - 0.85 and 1.20 ns
   * - pixel inputs
     - +0.747
     - 0.85 and 1.20 ns
   * - coefficient inputs
     - +0.879
     - 1.20 ns (``mux2_2``)

Release 3.3
-----------

Release 3.3 replaces release 3.2 in the chip with new ``mcon``, ``met1``,
``via``, ``met2``, ``via2``, ``met3``, ``via3`` and ``met4`` masks. A
layer-by-layer XOR of release 3.2's and release 3.3's GDS (``make
eco3_masks``) finds no difference on any other layer, so wells, implants,
diffusion, poly, ``licon``, ``li1``, ``via4`` and ``met5`` are as taped out,
and the cells, fill, pins, outline, clock tree and scan chains are release
3.2's. The timing views are written again from the changed layout.

At the ports the block differs from release 3.2 only where ``rst_n`` meets
a register access (interface specification, section Resets). An access
carried out before the core enters reset is acknowledged and not carried
out again after it, so a ``CONTROL`` write of 0x2 just before ``rst_n`` no
longer releases frames ahead of the post-reset sequence (see Resets), and a
geometry written just before ``rst_n`` returns to its reset value. An
access that waits through the core's reset is carried out at the edge at
which the core leaves reset, two ``clk`` edges earlier than in release 3.2.

The change takes the core reset off the register crossing's core side: the
request synchronizer's two AND gates take their data on both inputs, and
``spare_1_2_mux2_2_0`` holds the acknowledge level, once given, until the
request falls. It routes 8 nets and adds, removes, resizes or moves no cell
(eco/spares_used.csv lists the spare's pins, and the spare list of the views
marks it). Group 1_2 has no free ``mux2_2`` left, and the other 35 groups
are as release 3.2 left them.

.. list-table:: Worst paths into the changed registers (``make eco3_paths``,
   the flow's extraction)
   :header-rows: 1

   * - path
     - release 3.2 (ns)
     - release 3.3 (ns)
   * - setup into the acknowledge level, ss, 90 MHz
     - +5.711
     - +5.160
   * - setup into the second synchronizer flop, ss, 90 MHz
     - +5.339
     - +9.268
   * - hold into the acknowledge level, ff, functional mode
     - +0.284
     - +0.307
   * - hold into the second synchronizer flop, ff, functional mode
     - +0.245
     - +0.255
   * - hold into the first synchronizer flop, ff, shift mode
     - +0.164
     - +0.171

Release 3.2
-----------

Release 3.2 replaces release 3.0 and 3.1 in the chip. Nothing changes at the
ports: the pins, their order and shapes, the outline, the macro places and
orientations, the met5 straps and every port budget are release 3.0's, and
the abstract's outline and pins equal release 2.2's (``make lef_compare``).
The block behaves as release 3.0 in every cycle at every port and register
(``make lockstep30`` and ``make rtl_equivalence30``). Its netlist, timing
views, scan chains and spare places are new, since the layout is, and it
passes the sign-off and its release bars in both configurations (run
release-3.2).

The chip must take one change into its tree: ``reg_clk`` reaches the
register port's flops 0.113 ns earlier at ss than release 1.1's figure
(0.067 ns at tt, 0.035 ns at ff), outside the window that earlier releases
held, so the chip's tree delays its ``reg_clk`` pin by that much to keep the
register port's budgets where release 1.1 put them (see Clocks). ``clk``
stays inside the window.

.. list-table:: Power at the workload (tt) and static IR drop, release 3.2 (run release-3.2)
   :header-rows: 1

   * - configuration
     - power
     - goal
     - IR drop
   * - 90 MHz
     - 130.02 mW
     - 130.29 mW
     - 0.45 mV
   * - 80 MHz
     - 121.52 mW
     - 121.73 mW
     - 0.40 mV

A metal-only change on the output queue, as release 2.2's, can tap
``eco_tap_take``, an inv_4 that carries the take signal beside the east
spare group's ``xor2_2`` with its output open. Release 2.2's change routed as
a trial on release 3.2's base still misses its limits (see Spare cells and
run release-3.2).

Release 3.1
-----------

Release 3.1 hands over release 3.0's GDS, netlist, abstract, timing views
and SDC unchanged: the same sources build the same layout, byte for byte.
It adds tests to the testbench, an area baseline of the layout (run area-1)
and current documents. Release 3.1 is not signed off. The sign-off
command's register check fails in both configurations on the reorder's chip
map, whose bits it pairs under names that do not meet (run regcheck-1); the
item stands open in signoff/pending as a fault of the command, and the
proof of the placed netlist against the RTL and the sign-off's proof of the
final netlist against synthesis stand in for it. Every other check of the
sign-off passes. A declaration of the map that the check pairs correctly
exists, but each form gave a new netlist whose clock tree missed the
insertion window, so it is not in this release.

Release 3.0
-----------

Release 3.0 is a full mask set that replaces release 2.2. Nothing changes
at the ports: the pins, their order and shapes, the outline, the macro
places and orientations, the met5 straps and every port budget are release
2.2's, and the abstract's outline and pins equal release 2.2's. The block
behaves as release 2.2 in every cycle at every port and register,
``STATUS.STALLED`` included. Its timing views, scan chains and spare places
are new, since the layout is.

.. list-table:: Power at the workload (tt) and static IR drop on the worst
   rail, release 3.0 (run base3-3)
   :header-rows: 1

   * - figure
     - 80 MHz, memories at 5 mW
     - 90 MHz, memories at 5 mW
   * - power
     - 120.3 mW (release 2.2: 127.1 mW)
     - 128.6 mW (release 2.2: 136.3 mW)
   * - IR drop
     - 0.34 mV
     - 0.38 mV

The spares are release 2.1's 36 groups of 17 with the same names and mix,
placed by the same stage, so a change planned on release 2.1's spare list
finds the same cells, at new places (make spare_list). How much room the
base leaves for such a change was measured by routing release 2.2's change
as a trial on a copy of the routed base: it needed 43 nets and reached
0.746 ns of slew at ss, against 40 nets and 0.5 ns, because repair left no
buffered copy of the output queue's take signal by the east spare group
(run base3-3). A later change through the spares should plan a buffer of
its own on every tap, as release 2.2 did on three.

The path groups below a spare's largest detour (1.198 ns) at 90 MHz are
release 2.1's five, each with more slack than in release 2.1, and no other
group joined them (make spare_reach, run base3-3):

.. list-table:: Worst setup slack at ss, 11.111 ns, sign-off's extraction (ns)
   :header-rows: 1

   * - group
     - release 2.1 (spares-1)
     - release 3.0 (base3-3)
   * - worst internal path
     - +0.188
     - +0.725
   * - ``u_reorder`` replay control to ``u_gap``
     - +0.258
     - +0.735
   * - ``out_ready`` to the input and output queues
     - +0.474
     - +0.572
   * - pixel inputs
     - +0.747
     - +0.847
   * - coefficient inputs
     - +0.879
     - +0.987

Four of them stay below a typical spare's detour (0.849 ns), as in release
2.1, and the coefficient inputs only below the largest.

Release 2.2
-----------

Release 2.2 adds ``STATUS`` bit 14 ``STALLED``, a sticky flag set when the
framer holds the output (``out_valid`` at 1 and ``out_ready`` at 0 at a
``clk`` edge), cleared by a write of 1 in bit 14 and by ``rst_n``. It follows
a stall by two edges (interface specification, section Output stall flag).
No port, pin, budget or cycle of any other register changes, and the
layout's cells and fill are release 2.1's, so the block's abstract, pin
shapes and timing budgets stay as they were. The chip's controller can read
the flag after each frame and clear it, to find the frames whose packets may
have come later than the 16-cycle row latency.

The masks to re-cut are ``mcon``, ``met1``, ``via``, ``met2``, ``via2``,
``met3``, ``via3`` and ``met4``. A layer-by-layer XOR of release 2.1's and
release 2.2's GDS (make eco2_masks) finds no difference on any other layer:
wells, implants, diffusion, poly, ``licon``, ``li1``, ``via4`` and ``met5``
are as taped out.

The change uses 20 spares in 12 groups (the list of pins and nets is
eco/spares_used.csv, and the spare list of the views marks the same cells).
Each group began with 17 cells:

.. list-table:: Spares used by release 2.2
   :header-rows: 1

   * - group
     - used
     - left
   * - ``spare_14_1``
     - ``xor2_2``, ``sdfxtp_1``, one ``buf_4``
     - 14
   * - ``spare_13_1``, ``12_2``, ``10_2``, ``9_1``, ``7_1``, ``6_2``,
       ``5_2``, ``3_2``
     - one ``buf_4`` each
     - 16 each
   * - ``spare_2_2``
     - ``sedfxtp_1``, ``mux2_2``, ``nor2_2``, ``inv_2``, ``o21ai_2``,
       ``a21oi_2``, one ``buf_4``
     - 10
   * - ``spare_1_2``
     - both ``buf_4``
     - 15
   * - the other 24 groups
     - none
     - 17 each

The band groups of row 1 and 2 from column 3 to 13 now hold one ``buf_4``
where they held two, or none in ``spare_1_2``. A later change that needs a
long wire along the band finds its repeaters in the groups that this one
left whole, and the ``mux2_2`` and ``sedfxtp_1`` of ``spare_2_2`` are gone.

The path groups' worst setup paths after the change, at 90 MHz on
sign-off's extraction, moved by a few ps at most (run eco2-1):

.. list-table:: Worst path of each group, setup at ss, 11.111 ns, sign-off's
   extraction (make path_groups with sign-off's parasitics)
   :header-rows: 1

   * - group
     - release 2.1 (spares-1)
     - release 2.2 (eco2-1)
   * - worst internal path (the lanes' multiply)
     - +0.188
     - +0.188
   * - ``u_reorder`` replay control to ``u_gap``
     - +0.258
     - +0.257
   * - ``out_ready`` to the input and output queues
     - +0.474
     - +0.467
   * - pixel inputs
     - +0.747
     - +0.739
   * - coefficient inputs
     - +0.879
     - +0.872
   * - register port inputs, outputs (``reg_clk``)
     - +25.949, +26.371
     - +25.947, +26.370
   * - worst half-cycle read
     - +2.537
     - +2.534

The ``out_ready`` group lost 7 ps: the stall condition is taken from a copy
of the take signal off its worst path, and the rest is the coupling of the
new wires. The table of path groups below a spare's detour (Spare cells)
holds for release 2.2 as well.

Estimates
---------

- The memories have a typical-only Liberty (tt, 1.8 V, 25 C), which stands
  in at ss and ff with a 10% derate on their delays. Timing into and out of
  the memories is an estimate at those corners.
- The memory's Liberty ends at 0.04 ns of input slew on the address and mask
  pins. The layout holds those pins to 0.5 ns, so their timing there is taken
  beyond the model's tables.
- The memories' power comes from the same typical model at the workload's
  activity, and the IR drop takes the specification's 5 mW per macro in its
  place. The block's current and its IR drop are estimates in that part.
- The specification's 5 mW per macro is given for 80 MHz. The 5.625 mW per
  macro at 90 MHz, and the power and IR drop figures that use it, are scaled
  from it with the clock and were not analysed on their own.
