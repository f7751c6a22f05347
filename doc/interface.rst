Marabou-PCC interface
=====================

Marabou-PCC takes the raw counts of one detector module, corrects every pixel
and hands the output framer a gap-filled virtual frame of 1036 x 516 pixels.
This page gives everything that can be seen at the block's ports and
registers. ``LANES`` is the number of correction lanes (8 in the signed-off
block, 6 and 7 also legal). ``W`` is the number of words in a raw row,
``ceil(1024 / LANES)``: 128, 147 and 171 for 8, 7 and 6 lanes.

The page describes release 3.3. At the ports and registers it behaves as
release 2.2 in every cycle, except where ``rst_n`` meets a register access
(section Resets): earlier releases could carry out an access done just
before the core entered reset a second time after it, and carried out an
access that waited through the core's reset two edges later. Releases 2.0 to
3.3 run ``clk`` at 90 MHz and also meet the specification's 80 MHz.
``STATUS.STALLED`` (bit 14, see section Output stall flag) came with release
2.2, and in releases 1.0 to 2.1 bit 14 reads 0. The coefficient frame
marker, with ``CONTROL.MARKER`` and ``STATUS.COEF_ALIGN``, came with release
1.1 and is absent from release 1.0, which otherwise behaves the same (see
section Coefficient frame marker). Port timing in ns is given in the
integration notes.

Ports
-----

Widths are given for ``LANES = 8``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock ``core_clk``, 90 MHz in ``func`` (80 MHz also met);
       ``shift_clk``, 20 MHz, in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - ``clk``
     - pixel word handshake
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - first word of a frame
   * - ``pix_eor``
     - in
     - 1
     - ``clk``
     - last word of a raw row
   * - ``pix_data``
     - in
     - ``LANES*12``
     - ``clk``
     - ``LANES`` raw counts, pixel ``i`` of the word in bits ``12*i+11:12*i``
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - ``clk``
     - coefficient word handshake
   * - ``coef_data``
     - in
     - ``LANES*16``
     - ``clk``
     - ``LANES`` coefficients, coefficient ``i`` in bits ``16*i+15:16*i``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - output word handshake
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - eight virtual pixels, pixel ``i`` in bits ``16*i+15:16*i``
   * - ``out_row``
     - out
     - 10
     - ``clk``
     - virtual row of the word, 0 to 515
   * - ``out_sof``
     - out
     - 1
     - ``clk``
     - first word of a virtual frame
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last word of a virtual row
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock ``reg_clk``, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 while scan chains shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chain ends

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. The scan chains are stitched during layout, so in the RTL
``scan_out`` is tied to 0.

Handshakes
----------

The pixel, coefficient and output interfaces use valid and ready. A word is
transferred at a rising edge of ``clk`` where valid and ready are both 1.
Valid never waits for ready, and once valid is 1 the word and valid are held
until the transfer. The block keeps to this on the output: ``out_valid``,
``out_data``, ``out_row``, ``out_sof`` and ``out_last`` do not change while
``out_valid`` is 1 and ``out_ready`` is 0. While ``out_valid`` is 0 the output
fields keep the last word sent. From reset until the first word,
``out_row``, ``out_sof`` and ``out_last`` are 0 and ``out_data`` is
undefined. ``pix_ready``, ``coef_ready`` and
``out_valid`` come straight from flip-flops.

Frames
------

Raw frame
~~~~~~~~~

A raw frame is 512 rows of 1024 pixels. A row is sent as ``W`` words of
``LANES`` pixels in ascending raw column order. At ``LANES`` of 6 and 7 the
last word of a row holds ``1024 - (W-1)*LANES`` pixels (4 or 2) in its low
lanes, and its other lanes are ignored. ``pix_sof`` is 1 on the first word of
the frame and ``pix_eor`` on the last word of each row. Raw rows 0 to 255
come from the bottom half of the module and 256 to 511 from the top half.

The coefficient stream carries one 16-bit word for each raw pixel in the same
order and packing: ``W`` words per row, 512 rows per frame, with the same
partly filled last word. It is matched to the pixel stream by counting. A
coefficient holds the flat-field gain in bits 11:0 (unsigned Q2.10, so 1024
is a gain of 1.0) and the mask in bit 12.

Bit 13 of coefficient 0 (``coef_data[13]``) is the frame marker. It is 1 on
the first coefficient word of every frame and 0 on every other word. Bits
15:14 of coefficient 0 and bits 15:13 of the other coefficients are ignored.
The marker does not take part in the matching and is only checked (see
section Coefficient frame marker).

Module geometry
~~~~~~~~~~~~~~~

The module is 512 module rows of 1024 module columns, made of eight
256 x 256 readout chips in two rows of four. The geometry registers map each
raw row and raw column to the module. Half ``h`` (0 for raw rows 0 to 255, 1
for 256 to 511) has a row direction. Raw row ``256*h + i`` is module row
``256*h + i`` when the half is ascending and ``256*h + 255 - i`` when it is
descending. Each raw row has four segments of 256 pixels. Segment ``s`` of
half ``h`` has a chip column ``C`` and a reversed flag. Raw column
``256*s + j`` is module column ``256*C + j``, or ``256*C + 255 - j`` when the
segment is reversed.

The reset values describe the mounting: the bottom half ascending with
segment ``s`` in chip column ``s``, and the top half, which is rotated by 180
degrees, descending with segment ``s`` in chip column ``3 - s``, reversed.
With these values the top half's rows are read back fully reversed.

Virtual frame
~~~~~~~~~~~~~

Module rows 255 and 256 and module columns 255, 256, 511, 512, 767 and 768
are the gap-edge pixels. Each one spans three pixel pitches and becomes three
virtual pixels, and a pixel that is on a gap-edge row and a gap-edge column
becomes nine. This gives 516 virtual rows of 1036 virtual pixels.

.. list-table:: Module row ``m`` to virtual rows
   :header-rows: 1

   * - module row
     - virtual rows
   * - 0 to 254
     - ``m``
   * - 255
     - 255, 256, 257
   * - 256
     - 258, 259, 260
   * - 257 to 511
     - ``m + 4``

.. list-table:: Module column ``c`` to virtual columns
   :header-rows: 1

   * - module column
     - virtual columns
   * - 0 to 254
     - ``c``
   * - 255, 256
     - ``3*c - 510`` to ``3*c - 508`` (255 to 257, 258 to 260)
   * - 257 to 510
     - ``c + 4``
   * - 511, 512
     - ``3*c - 1018`` to ``3*c - 1016`` (515 to 517, 518 to 520)
   * - 513 to 766
     - ``c + 8``
   * - 767, 768
     - ``3*c - 1526`` to ``3*c - 1524`` (775 to 777, 778 to 780)
   * - 769 to 1023
     - ``c + 12``

A corrected count ``n`` that is split into ``k`` parts (3 or 9) gives
``floor(n/k)`` to every part, and the remainder ``n mod k`` adds one to the
first parts. Parts are ordered by virtual row, then by virtual column, both
ascending. For example ``n = 100`` on a corner pixel gives 12 to the first
part (the lowest virtual row, lowest virtual column) and 11 to the other
eight, and ``n = 8`` on an edge pixel gives 3, 3 and 2.

Output order
~~~~~~~~~~~~

Virtual rows leave in raw row order. The three virtual rows of a gap-edge
module row leave one after the other in ascending order. With the reset
geometry a frame leaves as virtual rows 0 to 257, then 515 down to 261, then
258, 259 and 260.

A virtual row leaves as 130 output words in ascending virtual column order.
Virtual column ``v`` is pixel ``v mod 8`` of word ``v / 8``. The last word of
a row carries virtual columns 1032 to 1035 in ``out_data[63:0]`` and zero in
``out_data[127:64]``. Every word of a row carries the row's virtual row in
``out_row``. ``out_last`` is 1 on the 130th word of every virtual row, and
``out_sof`` on the first word of the first virtual row of a frame. Frames
follow each other with no gap and no marker other than ``out_sof``.

Correction
----------

Each raw count ``x`` (12 bits) is corrected with its coefficient (gain ``g``,
mask ``k``) and the deadtime table. Table segment ``i`` (0 to 255) holds a
16-bit base ``B[i]`` in bits 15:0 and a 16-bit slope ``S[i]`` in bits 31:16.

.. code-block:: text

   i    = x[11:4]
   d    = B[i] + ((S[i] * x[3:0] + 8) >> 4)           17 bits, not cut
   p    = d * g                                       29 bits
   y    = min(65535, (p + 512) >> 10)                 round half up, saturate
   out  = 0 if k = 1, else y

The largest ``d`` is 65535 + 61439 = 126974, so ``d`` needs all 17 bits. For
example ``B = 65000``, ``S = 15000`` and ``x[3:0] = 1`` give
``d = 65000 + 938 = 65938``, and a gain of 922 (0.9004) gives 59370. The
corrected count of a pixel is then split at the gap edges as above.

Throughput and latency
----------------------

The block holds two raw rows. A virtual row only starts to leave once the
previous virtual row has left, so rows never interleave at the output.

The latency of a row is counted in ``clk`` cycles from the transfer of its
row-end word (the word with ``pix_eor``, or word ``W-1``) to the transfer of
the first word of its first virtual row. With ``out_ready`` at 1 from the
transfer of the row-end word until the row's first word has been sent, it is
at most 16 cycles for every well-formed row, in every legal geometry. To keep
that bound ``pix_ready`` is held at 0 for the row-end word until the row can
start within it and until the row-end word's coefficient word has been
received at an earlier edge. The word at position ``W-1`` is taken as the
row-end word for this rule, because ``pix_ready`` cannot depend on
``pix_eor``.

With a pixel word and a coefficient word offered on every cycle and
``out_ready`` held at 1, the first output words of two consecutive frames are
at most ``floor(512 * W * 16 / 15)`` cycles apart (69905 at ``LANES = 8``,
80281 at 7, 93388 at 6), in every legal geometry. At ``LANES = 8`` that is
776.7 us at 90 MHz and 873.8 us at 80 MHz.

A gap-edge row is read three times, so the rows after it are held back at the
input. The pixel source must buffer the words that arrive meanwhile. The
depths measured at 15 valid cycles in 16 are given in the integration notes.

Malformed input
---------------

The input keeps the position of the next pixel word (row ``r``, word ``w``)
and the matching position of the coefficient stream. The rules below keep
the two aligned, so a faulty row or frame never affects the next frame.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - status bit
   * - word without ``pix_sof`` outside a frame (after reset, or after row
       511 has ended)
     - dropped, no coefficient used
     - ``NO_SOF``
   * - ``pix_eor`` on word ``w < W-1`` (short row)
     - the word is used, then the row is completed with ``W-1-w`` pad words
     - ``SHORT_ROW``
   * - word ``W-1`` without ``pix_eor`` (long row)
     - word ``W-1`` ends the row, and the words that follow are dropped,
       without coefficients, up to and including the next word with
       ``pix_eor``
     - ``LONG_ROW``
   * - ``pix_sof`` inside a frame (short frame)
     - the current frame is completed with pad words up to the end of row
       511, then the word starts a new frame
     - ``SHORT_FRAME``

After a long row 511 the frame has ended, so the words that follow it are
dropped as words outside a frame and set ``NO_SOF``, not ``LONG_ROW``.

A pad word uses one coefficient word and gives masked pixels, so its virtual
pixels are 0. A frame therefore always leaves whole, as 516 virtual rows of
130 words. The rules combine: a word with ``pix_sof`` among dropped words
starts a new frame (after padding if row 511 has not ended), and a word with
both ``pix_sof`` and ``pix_eor`` is a frame start followed by a short row. The
latency bound is not kept for a malformed row.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, then raises
``reg_req`` and holds all of them until ``reg_ack`` is 1. The block carries
out the access in the core and raises ``reg_ack``, with ``reg_rdata`` valid for
a read. The master then lowers ``reg_req`` and the block lowers ``reg_ack``. A
new request may start once ``reg_ack`` is 0. ``reg_rdata`` keeps its value
until the next read completes. ``reg_ack`` and ``reg_rdata`` change only just
after a rising edge of ``reg_clk``.

The block takes a request at the first rising edge of ``reg_clk`` with
``reg_req`` at 1 once the port is ready: ``reg_ack`` is 0, any earlier access
has finished and, after ``reg_rst_n``, the port has seen ``reg_req`` at 0.
The request then passes a two-flop synchronizer into ``clk``, and the access
is carried out at the third rising edge of ``clk`` after that ``reg_clk``
edge. A register write takes effect at that edge, and a register read
returns the value held just before it. Because the clocks are asynchronous,
a testbench that counts edges must keep the edges of ``clk`` and
``reg_clk`` apart.

Addresses are 32-bit word addresses. An address that is not listed reads as
0 and ignores writes. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 0x504301\ ``LL``
     - bits 31:8 0x504301, bits 7:0 ``LANES``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``HOLD``, bit 1 ``MARKER``
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0x00000000
     - bit 0 ``IDLE``, bit 1 ``IN_FRAME``, bits 8 to 14 sticky flags
   * - 0x0003
     - ``FRAME_COUNT``
     - R
     - 0x00000000
     - bits 15:0 frames sent
   * - 0x0010
     - ``GEOMETRY_BOTTOM``
     - RW when idle
     - 0x00003210
     - geometry of raw rows 0 to 255
   * - 0x0011
     - ``GEOMETRY_TOP``
     - RW when idle
     - 0x00014567
     - geometry of raw rows 256 to 511
   * - 0x0100 to 0x01FF
     - ``TABLE``
     - RW when idle
     - none
     - deadtime segment ``addr - 0x100``: base in bits 15:0, slope in bits
       31:16

``HOLD`` stops frames so that the tables and the geometry can be loaded.
While it is 1 the current frame is finished, and then no pixel word is
accepted (``pix_ready`` stays 0 outside a frame). Once that frame's last
virtual row has left, ``STATUS.IDLE`` is 1. ``pix_ready`` follows ``HOLD``
one edge late, so a word outside a frame can still be accepted at the edge
after the write that sets ``HOLD`` takes effect, and a frame that it starts
is finished as well. While ``HOLD`` is 0 pixel words outside a frame are
accepted, and one with ``pix_sof`` starts a frame.
``HOLD`` is 1 after reset because the table has no reset value. Coefficient
words may still be received while the block is idle and are kept for the
next frame.

``MARKER`` switches the frame marker check on. ``rst_n`` resets it to 0,
``reg_rst_n`` leaves it alone, and ``CONTROL`` resets to 0x00000001. A
``CONTROL`` write sets ``HOLD`` and ``MARKER`` together from
``reg_wdata[1:0]``, and a read returns them in bits 1:0. Every ``CONTROL``
write must therefore carry ``MARKER`` (0x2 to release, 0x3 to hold) for as
long as the check is wanted, the write that clears ``HOLD`` after a reset
included.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``IDLE``
     - ``HOLD`` is 1, no frame is open at the input and every virtual row has
       left. With ``HOLD`` at 1 it is 1 from the edge that transfers the
       frame's last output word
   * - 1
     - ``IN_FRAME``
     - the input is inside a frame, from the edge that accepts the
       ``pix_sof`` word to the edge that accepts the word that ends row 511
       (its ``pix_eor`` word or word ``W-1``). The pad words of a short row
       511 follow outside the frame
   * - 8
     - ``REJECTED``
     - a table or geometry write, or a table read, was made while not idle,
       or a geometry write was not a valid mapping
   * - 9
     - ``SHORT_ROW``
     - a short row was padded
   * - 10
     - ``LONG_ROW``
     - a long row was cut
   * - 11
     - ``SHORT_FRAME``
     - a short frame was padded
   * - 12
     - ``NO_SOF``
     - a word outside a frame was dropped
   * - 13
     - ``COEF_ALIGN``
     - with ``MARKER`` at 1, a coefficient word was consumed whose marker
       disagreed with its position in the frame
   * - 14
     - ``STALLED``
     - ``out_valid`` was 1 and ``out_ready`` 0 at a rising
       edge of ``clk``: the output was held (section Output stall flag)

Bits 8 to 14 stay 1 until a write with 1 in that bit, and ``rst_n`` clears
them. ``NO_SOF``, ``SHORT_ROW``, ``LONG_ROW`` and ``SHORT_FRAME`` are set at
the edge after the transfer of the word that causes them. If a flag is set
in the same cycle as it is cleared, it stays 1.
Clearing ``MARKER`` does not clear ``COEF_ALIGN``. With the flag set and
``MARKER`` written 0, ``STATUS`` still reads bit 13 at 1 (0x2002 inside a
frame) until a write of 1 in bit 13.

.. list-table:: ``GEOMETRY_BOTTOM`` and ``GEOMETRY_TOP``
   :header-rows: 1

   * - bits
     - field
   * - 1:0, 5:4, 9:8, 13:12
     - chip column of segments 0, 1, 2 and 3
   * - 2, 6, 10, 14
     - segment 0, 1, 2 and 3 reversed
   * - 16
     - rows descending
   * - others
     - 0 when read, ignored when written

A geometry write takes effect only while ``IDLE`` is 1 and only if the four
chip columns are 0, 1, 2 and 3 in some order. Otherwise the register keeps
its value and ``REJECTED`` is set. The same holds for table writes while not
idle, and a table read while not idle returns 0 and sets ``REJECTED``. In
every case the access is acknowledged. ``ID``, ``CONTROL``, ``STATUS``,
``FRAME_COUNT`` and the geometry registers can be read at any time.

``FRAME_COUNT`` counts up by one when the last word of a frame leaves and
wraps at 65535.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write and lane reads on port 0 of a table memory
     - cannot meet: table writes are only carried out while idle, when no
       lane reads
   * - table read and lane reads
     - cannot meet, for the same reason
   * - geometry write and a row in flight
     - cannot meet: geometry writes are only carried out while idle
   * - ``HOLD`` set during a frame
     - the frame is finished, including all its virtual rows
   * - ``pix_sof`` inside a frame while ``HOLD`` is 1
     - the frame is padded, and the word starts a new frame, which is
       finished as well before ``IDLE`` is 1
   * - ``HOLD`` cleared while a word with ``pix_sof`` waits
     - the word is accepted at the second rising edge of ``clk`` after the
       write takes effect
   * - a flag set while its clear is written
     - the flag stays 1, ``COEF_ALIGN`` included; for ``STALLED`` the set
       that meets a clear is the one from a stall one edge before the
       clear takes effect (section Output stall flag)
   * - ``MARKER`` set in mid-frame
     - the coefficient words consumed from the edge after the write takes
       effect are checked, and those before are not; with correct markers
       ``COEF_ALIGN`` stays 0
   * - a ``CONTROL`` write with bit 1 at 0 (0x0 or 0x1)
     - ``MARKER`` is cleared, and the words consumed from the edge after the
       write takes effect are no longer checked; ``COEF_ALIGN`` keeps its
       value until a write of 1 in bit 13
   * - a row written into a row slot that is still being read
     - the writer waits for each address until it has been read, however
       long ``out_ready`` is 0
   * - the next row while a gap-edge row is read three times
     - it is written into the other row slot, and the row after it waits
       until the gap-edge row's slot is free
   * - two adjacent gap-edge rows in raw order (both halves in one row
       direction, also across a frame boundary)
     - the second row's row-end word is held until the first row's third
       virtual row no longer needs the gap memories
   * - pixel word and coefficient word
     - joined in order, one pixel word with one coefficient word, except for
       dropped words (no coefficient) and pad words (coefficient only)

Resets
------

Each reset is synchronized to its own clock. ``rst_n`` resets the core and
``reg_rst_n`` the register port's ``reg_clk`` side. Both must be held at 0
for at least 200 ns with both clocks running, which is 18 ``clk`` cycles at
90 MHz (16 at 80 MHz) and 4 ``reg_clk`` cycles. After ``rst_n`` rises the
core leaves reset on the third rising edge of ``clk``, and after
``reg_rst_n`` rises the register port leaves reset on the third rising edge
of ``reg_clk``. The reset's assertion is also taken
through the synchronizer, so the core enters reset on the third rising edge of
``clk`` after ``rst_n`` falls. Every register that drives a memory pin or a
clock gate's enable is reset through its data input, so a falling ``rst_n``
never cuts a memory access or a clock pulse short.

Until the core enters reset, ``coef_ready`` can still be 1, so coefficient
words offered in the three cycles after ``rst_n`` falls can be accepted, and
they are then dropped with the buffer. A source that restarts at the fall of
``rst_n`` therefore loses up to three words of the new frame, and every later
pixel takes a shifted coefficient (``COEF_ALIGN`` then sets once ``MARKER``
is on again). The source must wait until ``rst_n`` has risen. The
core takes the new frame's words once it has left reset.

.. list-table:: ``rst_n`` alone
   :header-rows: 1

   * - port or state
     - during reset and after
   * - ``pix_ready``, ``coef_ready``, ``out_valid``
     - 0 from the cycle the core enters reset until it leaves it; words in
       flight are lost
   * - input position
     - outside a frame; the next frame starts at a word with ``pix_sof``
   * - coefficient stream
     - the buffered words are dropped; the coefficient source must restart
       at the start of a frame whenever ``rst_n`` is asserted, and must
       offer that frame's first word only once ``rst_n`` has risen (a rule
       that holds for release 1.0 as well)
   * - registers
     - ``CONTROL``, ``STATUS``, ``FRAME_COUNT`` and the geometry return to
       their reset values, and the table keeps its contents. ``MARKER``
       and ``COEF_ALIGN`` are 0 again, so the ``CONTROL`` write that
       clears ``HOLD`` after the reset must be 0x2 to keep the check on.
       ``STALLED`` is 0 at every edge of the core's reset
   * - register port
     - keeps running; a request waits until the core has left reset and is
       then carried out, so every access completes exactly once. An access
       whose third rising edge of ``clk`` (section Registers) falls at or
       before the edge at which the core leaves reset is carried out at that
       edge, and a later one at its own edge. An access carried out before
       the core enters reset is acknowledged as usual and not carried out
       again

.. list-table:: ``reg_rst_n`` alone
   :header-rows: 1

   * - port or state
     - during reset and after
   * - ``reg_ack``
     - 0 from the cycle the port enters reset
   * - access in flight
     - carried out whole in the core or not at all; its acknowledge is not
       given
   * - new requests
     - the port takes a request only once it has seen ``reg_req`` at 0 after
       leaving reset, and the core has finished any access that was in
       flight. ``reg_req`` at 0 at the edge at which the port leaves reset
       counts, and a request is taken at the second rising edge of
       ``reg_clk`` after that edge at the earliest
   * - core
     - keeps running, frames are not disturbed, and ``MARKER``,
       ``COEF_ALIGN`` and ``STALLED`` keep their values (``STALLED`` is
       still set by stalls during the port's reset)

``reg_rdata`` has no reset. The address, data and write flag of an access
cross to the core in registers without reset, and so does the read data on its
way back, so a completed access always carries one consistent transfer. Only
the port's request level and its copy of the acknowledge are reset, with the
port. The core's copy of the request and its acknowledge level have no reset
and follow the request level, so a core reset never loses a request that the
port holds or an acknowledge that the port has not yet seen.

Test mode
---------

With ``test_mode`` at 1 the register port's flip-flops are clocked from
``clk``, the reset synchronizers pass ``rst_n`` and ``reg_rst_n`` straight
through, and every clock gate is open while ``scan_en`` is 1. All flip-flops
then shift on ``clk`` in eight chains from ``scan_in[i]`` to ``scan_out[i]``.
The memories' contents are not kept in test mode.

Output stall flag
-----------------

The row latency bound of 16 cycles holds only while ``out_ready`` is 1.
``STATUS.STALLED`` (bit 14) shows the chip's controller that
the output framer held the output at least once since the flag was last
cleared, so that a frame whose packet timing may have slipped can be found.
It adds no port and changes no port timing.

A stall is a rising edge of ``clk`` in functional operation at which
``out_valid`` is 1 and ``out_ready`` is 0. The stall condition is carried
to the register file in one register, so the flag follows a stall by two
edges:

- A stall at edge ``k`` sets the flag at edge ``k+1``. A register read
  carried out at edge ``k+2`` or later (section Registers: the third rising
  edge of ``clk`` after the ``reg_clk`` edge that took the request) returns
  bit 14 at 1; a read carried out at edge ``k+1`` or before does not show
  that stall.
- A write with 1 in bit 14, carried out at edge ``c``, clears the flag at
  edge ``c``. A stall at edge ``c-1`` sets it at edge ``c`` and wins over the
  clear, so the flag is 1 after edge ``c``. A stall at edge ``c`` sets it
  again at edge ``c+1``. A write with 0 in bit 14 leaves it alone.
- ``rst_n``: the flag is 0 at every edge at which the core is in reset
  (from the third rising edge after ``rst_n`` falls until the core leaves
  reset). A stall at an edge at which the core is in reset, or at the edge
  just before it enters reset, sets nothing. ``out_valid`` is 0 in reset,
  so after reset the flag reads 0 until a word waits at the output.
- ``reg_rst_n`` alone leaves the flag alone; a write cut by it is carried
  out whole in the core or not at all, as every access is.

A ``STATUS`` write clears exactly the flags whose bits are 1. In releases
up to 2.1 bit 14 reads 0 and a write to it does nothing.

Coefficient frame marker
------------------------

The frame marker lets the chip's controller see a coefficient stream that
has slipped against the pixel stream, for example after ``rst_n`` alone with
a DRAM reader that did not restart at a frame start. Without the check such
a stream is paired with the wrong pixels and nothing at the ports shows it.
The marker came with release 1.1 as ECO 1 on release 1.0's layout. It adds no
port and changes no timing budget.

The marker check
~~~~~~~~~~~~~~~~

The frame marker is ``coef_data[13]`` (see Raw frame). While ``MARKER`` is
1, every coefficient word that the join consumes is checked, whether it is
joined with a pixel word or with a pad word. Its marker must be 1 exactly
when the join position is row 0, word 0 of a frame. If it is not,
``COEF_ALIGN`` is set.

A word consumed at rising edge ``k`` of ``clk`` that fails the check sets an
internal request at edge ``k``, and ``COEF_ALIGN`` is 1 from edge ``k+1``. The
``MARKER`` value that counts is the one held in the cycle that ends at edge
``k``. With the register timing given under Registers, a ``STATUS`` read
carried out at edge ``k+2`` or later returns bit 13 at 1, and one carried out
at edge ``k+1`` or earlier returns the flag's old value. A ``STATUS`` write
with bit 13 at 1 that takes effect at edge ``k+1`` leaves the flag at 1. One
that takes effect at a later edge ``m`` clears it, unless a word consumed at
edge ``m-1`` failed the check as well.

The join consumes the oldest buffered coefficient word one edge after both
it and its pixel word (or its pad turn) are buffered, provided that the words
ahead of it have been taken and the row slot has room. For example, with
``HOLD`` at 0, no frame open and both queues empty, a pixel word with
``pix_sof`` accepted at edge ``p`` and a coefficient word accepted at edge
``c`` are consumed at edge ``max(p, c) + 1``. A wrong marker on that word
makes ``COEF_ALIGN`` 1 from edge ``max(p, c) + 2``.

.. list-table:: Words and the check
   :header-rows: 1

   * - case
     - outcome
   * - dropped pixel words (outside a frame, the tail of a long row)
     - use no coefficient word, so nothing is checked
   * - pad words of a short row or a short frame
     - each consumes a coefficient word, which is checked and must carry 0,
       since a pad word is never row 0, word 0
   * - coefficient words received while idle or under ``HOLD``
     - stay buffered and are checked when the next frame consumes them; an
       aligned reader's first word there carries 1, so the flag stays 0
   * - a missing or an extra marker
     - ``COEF_ALIGN`` is 1 from the edge after the word is consumed

Resets and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears ``MARKER`` and ``COEF_ALIGN``, and ``reg_rst_n`` touches
neither. Because every ``CONTROL`` write sets ``MARKER`` from bit 1, the
controller writes 0x2 to clear ``HOLD`` after ``rst_n`` alone, and 0x3 and
then 0x2 in the table load. A write of 0x0, as release 1.0's sequence after
a reset has it, would switch the check off just when a reader that did not
restart needs it.

After ``rst_n`` alone the documented sequence is: the reader restarts at a
frame's first word once ``rst_n`` has risen (see Resets), the controller
waits until the core has left reset, writes the geometry again if it differs
from the reset geometry, and writes ``CONTROL`` = 0x2. With a reader that
restarts, ``COEF_ALIGN`` stays 0. With one that does not, the first word
that the join consumes after the reset is taken as row 0, word 0 and carries
no marker, so that word sets it.

Equivalence with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode, from reset and as long as ``MARKER`` has not been set
since (every ``CONTROL`` write with bit 1 at 0), the block behaves cycle for
cycle as release 1.0 at every output port and in every register, except
``STATUS`` bit 14 (section Output stall flag). ``CONTROL`` bit 1 and
``STATUS`` bit 13 then read 0, as in release 1.0, where bit 1 ignores writes
and neither bit is ever 1. The claim is limited to ``MARKER`` never set
because a flag set while the check was on is kept after ``MARKER`` is
cleared. Scan mode differs: the marker's and the stall flag's flops are on
the scan chains, which are longer than in release 1.0.
