Marabou-PCC integration notes
=============================

These notes are for the chip team that places Marabou-PCC and connects its
neighbours. The ports and registers are specified in the interface
specification; this page lists what the neighbours must do.

Link receivers
--------------

The pixel input accepts a word on every cycle while rows stream normally. A
gap-edge row is read out three times, and the input is held meanwhile, so the
link receivers must buffer the words that arrive during the hold and then
present a word on every cycle until their buffer is empty. The output's spare
capacity of about 4% then works the backlog off within about 40 rows. The
depth each receiver needs is the worst queue depth of the testbench's runs at
15 valid cycles in 16 (table below), plus a margin for the receiver's own
latency.

.. list-table:: Measured receiver buffer depth
   :header-rows: 1

   * - geometry
     - worst depth (words)
     - run
   * - reset geometry (gap-edge rows apart)
     - 240
     - testbench run ``test=queue``
   * - both halves in one row direction (adjacent gap-edge rows)
     - 479
     - testbench run ``test=adjacent``

The same runs measured the longest hold of the input after a gap-edge row
as 255 cycles, and 263 with adjacent gap-edge rows. The figures come from
the testbench on the RTL of commit 9e06540. A geometry with both halves in
one row direction is legal but needs the larger depth. A chip that cannot buffer that much must keep the reset
geometry's row directions.

DRAM reader
-----------

The coefficient stream carries no frame marker and is matched to the pixel
stream by counting. Whenever ``rst_n`` is asserted the DRAM reader must
restart at the first coefficient word of a frame, and must not send words
from the middle of a frame after the reset. The block drops the words it had
buffered when it enters reset. Malformed pixel rows and frames are padded or
cut at the input so that the count stays aligned, and the reader needs no
other recovery.

Register port
-------------

The control bus talks to the block with a four-phase handshake on ``reg_clk``
(20 MHz, asynchronous to ``clk``). Set ``reg_write``, ``reg_addr`` and
``reg_wdata``, raise ``reg_req``, wait for ``reg_ack``, take ``reg_rdata`` for a
read, drop ``reg_req`` and wait for ``reg_ack`` to drop. One access takes about
eight ``reg_clk`` cycles, so a full table load of 256 words takes about
100 us. The table and the geometry can only be written while the block is
idle:

#. write ``CONTROL.HOLD`` = 1,
#. read ``STATUS`` until ``IDLE`` is 1 (the current frame finishes first),
#. write the table and the geometry, and check ``STATUS.REJECTED``,
#. write ``CONTROL.HOLD`` = 0.

``HOLD`` is 1 after reset because the table memories have no reset value.
Both resets must be held low for at least 200 ns with both clocks running.
After ``reg_rst_n`` the bus master must start with ``reg_req`` low. The
constraints give the chip's reset network half a period to reach the block's
reset synchronizer: 6.25 ns for ``rst_n`` and 25 ns for ``reg_rst_n``.

Neighbours as the constraints assume them
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - driver into the block
     - load on the block's outputs
   * - ``clk``, ``reg_clk``
     - clkbuf_8, clkbuf_4
     -
   * - ``rst_n``, ``reg_rst_n``
     - buf_4
     -
   * - pixel input (west)
     - buf_4
     - 30 fF on ``pix_ready``
   * - coefficients (south)
     - buf_8, a repeater of the bus that crosses the die
     - 50 fF on ``coef_ready``
   * - output (east)
     - buf_4 on ``out_ready``
     - 20 fF, the framer's registers
   * - register port (north)
     - buf_2
     - 40 fF
   * - ``scan_en``, ``scan_in``, ``test_mode``
     - buf_8, buf_4, buf_2
     - 20 fF on ``scan_out``

The input and output budgets are those of the specification: 5.0 ns for the
pixel input, 6.25 ns for the coefficients, 5.6 ns for the output and 20 ns
each way for the register port, counted from the mean clock arrival at the
block's registers.

Power
-----

The block's supply pins are its met5 horizontal straps (``VDD`` and ``VSS``)
at the chip grid's pitch, and the chip grid connects to them on met5 over the
whole block. Signals use met1 to met4 only, and met4 also carries the block's
vertical straps. The block needs no other supply.
