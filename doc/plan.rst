Marabou-PCC plan
================

Marabou-PCC is the count-correction block of the photon-counting detector
module ASIC. One block serves one module of eight 256 x 256 readout chips in
a 2 x 4 tile, with the top row mounted rotated by 180 degrees. It corrects
every raw count (mask, deadtime table, flat-field gain), puts each chip's rows
back into module order, fills the gaps between the chips with virtual pixels
and hands the output framer a 1036 x 516 virtual frame. It is one flat block,
``marabou_pcc``, in sky130hd with ten 256 x 32 dual-port SRAMs
(``sky130_sram_1kbyte_1rw1r_32x256_8``), on the fab's approved cell list.
Release 2.0 is built and closed at 90 MHz and signed off on the same layout
both at 90 MHz and at the specification's 80 MHz (see Release 2.0, the 90 MHz
grade). Release 2.1 adds spare cells for later metal-only changes, and
release 2.2, the first of them, adds ``STATUS.STALLED`` in metal and vias on
release 2.1's layout (see Release 2.1, spare cells, and Release 2.2,
STATUS.STALLED in metal).

The ports, registers and every outcome that can be seen from outside are in
the interface specification (doc/interface.rst). This document gives the
structure behind them, the floorplan and clocking, and the budgets that the
implementation is held to.

Data flow
---------

Pixel words (``LANES`` counts of 12 bits) and coefficient words (``LANES``
gains and masks of 16 bits) come in on the west side. Each stream has its own
two-word queue with its ready straight from a flop, and the input gives every
accepted pixel word its raw row and word number. The join pairs the head pixel
word, or a pad word, with the head coefficient word and loads the join
register. That register feeds every lane and addresses the table copies
directly.

Each of the ``LANES`` correction lanes looks up the deadtime segment of its
count, applies the piecewise-linear step and the flat-field gain, and rounds
and saturates to 16 bits six cycles after the join. The join's tags (row slot,
first raw column, segment part, row end) follow in a five-stage delay line in
``pcc_reorder``, so the slot writer has the module address ready when the lane
results arrive. The corrected pixels are written into one of two row slots at
their module positions, which undoes the reversed rows and segments of the
rotated chips. Once a row's row-end word is written, the reader sends the row
in ascending module order, one module word of eight pixels a cycle.

The gap stage splits the gap-edge pixels in two pipeline stages. A gap-edge
row leaves twice from its slot while it is copied into G0 and G1, and its
third virtual row is replayed from them. The remap stage packs the 8 or 10
virtual pixels of each module word into output words and puts them into a
seven-entry queue, whose head drives the output ports on the east side.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``pcc_input``
     - pixel and coefficient queues, join, frame and row position,
       malformed-row handling, ``HOLD``, count of output words owed and the
       row-end hold
     -
   * - ``pcc_lane`` (x ``LANES``)
     - mask, deadtime step, 17 x 12 flat-field multiply, round and saturate
     - reads one port of a table copy
   * - ``pcc_table``
     - ``ceil(LANES/2)`` copies of the 256-segment deadtime table, all written
       at once from the register port
     - T0 to T3
   * - ``pcc_reorder``
     - delay line for the join's tags, two row slots with their address maps,
       slot writer, reader with its output credits
     - R0 to R3
   * - ``pcc_gap``
     - split by 3 and 9 with the remainder rule, copy and replay of gap-edge
       rows
     - G0, G1
   * - ``pcc_remap``
     - packing into output words at fixed offsets, ``out_row``, ``out_sof``,
       ``out_last``, seven-entry output queue
     -
   * - ``pcc_regs``
     - register port on ``reg_clk``, four-phase crossing to the core,
       control, status and geometry registers, table window
     -
   * - wrappers
     - ``pcc_sram`` (macro, its clock gates and read data registers),
       ``pcc_clock_gate`` (sdlclkp), ``pcc_sync``, ``pcc_reset_sync``,
       ``pcc_clock_mux``
     -

Output packing
~~~~~~~~~~~~~~

Module words are eight pixels whatever ``LANES`` is, and the gap-edge columns
always sit at lane 7 of module words 31, 63 and 95 and at lane 0 of module
words 32, 64 and 96. Those six words give 10 virtual pixels and every other
word gives 8. The number of pixels carried over into the next output word is
therefore fixed by the module word alone.

.. list-table:: Packing by module word
   :header-rows: 1

   * - module word
     - virtual pixels
     - pixels carried after it
   * - 0 to 30
     - 8
     - 0
   * - 31
     - 10
     - 2
   * - 32
     - 10
     - 4
   * - 33 to 62
     - 8
     - 4
   * - 63
     - 10
     - 6
   * - 64
     - 10
     - 8, sent as a word of their own in the next cycle
   * - 65 to 94
     - 8
     - 0
   * - 95
     - 10
     - 2
   * - 96
     - 10
     - 4
   * - 97 to 126
     - 8
     - 4
   * - 127
     - 8
     - 4, sent in the next cycle with zeros in ``out_data[127:64]``

Every module word gives one output word, and the reader leaves an idle cycle
after words 64 and 127 for the two extra words, so a virtual row is 128 + 2 =
130 words. For example module word 40 leaves as the four pixels carried from
word 39 followed by its own pixels 0 to 3, and its pixels 4 to 7 wait for word
41.

The first version of this plan packed with a running insertion offset and a
24-entry window, and its one-cycle loop (offset add, decode, 24-to-1 select,
fanout to 128 bits) was expected to be the critical path. That loop was
replaced, because the offset is a fixed function of the module word as the
table shows. Packing is now a few fixed multiplexer settings decoded from the
word number, and no loop is left.

Packed words wait in a seven-entry queue. Entry 0 drives ``out_data``,
``out_row``, ``out_sof`` and ``out_last``, and ``out_valid`` comes from a flop,
so the outputs hold while ``out_ready`` is 0 and keep the last word sent while
the queue is empty. The reader holds seven credits. It spends one per read
request, two for module words 64 and 127 because they give two output words,
and it gets one back for every word sent. The queue therefore never overflows,
however long ``out_ready`` stays 0, and no stall runs back through the read
pipeline. With ``out_ready`` at 1 a credit comes back six cycles after its read
request, so six credits keep the reader at one word a cycle and the seventh
pays for the extra word after words 64 and 127.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - port 0
     - port 1
     - bandwidth
   * - T0 to T3
     - read for lane 2i, table write and readback while idle
     - read for lane 2i+1
     - one read per lane per cycle
   * - R0 to R3
     - write at module positions, byte mask for partial pairs (read data
       unused)
     - read, 128 bits a cycle in module order
     - eight pixels a cycle each way
   * - G0, G1
     - copy of a gap-edge row, two pixels a cycle each, and replay read
     - replay read
     - write four pixels, replay eight pixels a cycle

Reorder slots
~~~~~~~~~~~~~

Each reorder bank holds two row slots, addresses 0 to 127 for slot 0 and 128
to 255 for slot 1, and rows use the slots in turn. One slot address across the
four banks holds one module word of eight pixels. Module pixel pair ``p`` of
the word (pixels ``2p`` and ``2p+1``) is in bank ``p``, with the even pixel in
bits 15:0.

Which address holds which module word is not fixed. Each slot keeps a map
with one entry per chip column ``C``, made of a block number (0 to 3) and a
flip bit. Module word ``j`` (chip column ``C = j / 32``, word ``g = j mod 32``
of the chip) is at slot address ``32 * block + g``, or
``32 * block + 31 - g`` when the flip bit is set. The reader at step ``j``
reads exactly that address.

The writer uses the same map, but indexed by the raw segment instead of the
chip column. Raw group ``u`` (raw columns ``8u`` to ``8u + 7``, in segment
``u / 32``) is therefore written to the address that the reader read at step
``u`` of the slot's previous row. When the row-end word is written, the map is
replaced by the one for the new row. Chip column ``C`` takes the block of the
segment that feeds it, and that segment's flip bit, inverted if the segment is
reversed. Inside a word a lane goes to its module position, mirrored in a
reversed segment.

As an example take the reset geometry at ``LANES = 8`` and slot 0, whose map
starts as block ``C`` for chip column ``C`` with no flip. The bottom half keeps
that map. The first top-half row in slot 0 (raw row 256) has segment ``s`` in
chip column ``3 - s``, reversed, and raw word ``w`` goes to address ``w``. Its
map then gives chip column ``C`` block ``3 - C`` with the flip bit set, so the
reader's first step reads address 127, which holds the last raw word. The next
top-half row in slot 0 writes its raw word 0 to address 127, raw word 1 to
address 126, and so on, in the order in which the previous row was read.

The writer can never overtake the reader. Raw groups arrive in ascending
order and the reader's steps run in the same order, so raw group ``u`` only
needs the reader to be past step ``u``. Each slot keeps a free count, the
number of steps of its last read pass that have been issued (128 for an empty
slot, 0 once a row is complete in it). The join fires a word only when the
free count of its slot is above the raw group of the word's last pixel. The
write lands seven cycles later at an address that has already been read, and
the free count only grows while the slot is read, so this holds in every
geometry and whatever ``out_ready`` does. The map itself only changes at a
row-end write, which needs the whole slot to be free, so it never changes
under the reader. An assertion checks that the two ports never meet on one
address.

A row is read only after its row-end word has been written, because the
first module word of a reversed row comes from its last raw word. A gap-edge
row is read twice from its slot, and the free count follows the second pass.

At ``LANES`` of 6 and 7 a raw word can cover two module words. Its pixels
still fall on different module positions, so every bank takes one address in
a cycle, and the byte mask writes only the pixels that are present. A word
that crosses a segment edge (raw column 256, 512 or 768 inside the word) goes
to two unrelated addresses, so the join issues it twice, once for each
segment's pixels, and the input waits for it. That happens three times a row
at ``LANES = 7`` and twice at ``LANES = 6``, where column 768 falls on a word
boundary.

Gap memories
~~~~~~~~~~~~

G0 holds module pixels 0 to 3 and G1 pixels 4 to 7 of each module word ``j``,
two pixels to an address. G0 address ``2j`` holds pixels 1 and 0, address
``2j+1`` pixels 3 and 2, and G1 holds pixels 5 and 4, and 7 and 6, in the same
way. While a gap-edge row leaves as its first virtual row, pixels 0, 1, 4 and
5 of every word are written at ``2j``, and during the second virtual row
pixels 2, 3, 6 and 7 at ``2j+1``, one port 0 write per memory a cycle. The
slot is then free, and the third virtual row reads all four addresses of word
``j`` in one cycle over both ports of both memories.

The copy writes reach port 0 two cycles after the reader's request, while a
replay read goes out with the request. The reader therefore waits two cycles
between the second and the third virtual row, so the last copy write and the
first replay read never share port 0 (an assertion checks it).

Macros
~~~~~~

The macros have typical-only Liberty. Their figures at the slow and fast
corners are estimates and take a 10% derate. Read data leaves the macro after
the falling edge, so it is registered at the next rising edge in a flop
inside ``pcc_sram`` with no logic in between. The macros have no reset, so
the table must be loaded after power-up before ``HOLD`` is cleared.

Pipeline and latency
--------------------

The latency bound counts from the transfer of a row's row-end word to the
transfer of the first word of its first virtual row. The table counts rising
edges from the row-end word's handshake (edge 0) for a row whose first module
word comes from its row-end word, which is the case for a reversed row.

.. list-table:: Row-end word to first output word
   :header-rows: 1

   * - stage
     - edges
     - cycles
   * - join register (the word was written into the pixel queue at edge 0)
     - 1
     - 1
   * - lane: table read, table data registered, deadtime step, two multiply
       halves, sum and scale, saturate
     - 2 to 7
     - 6
   * - reorder write at the macro (write registers loaded at edge 7 with the
       lane result), reader loads its first address
     - 8
     - 1
   * - reorder read at the macro, read data register
     - 9, 10
     - 2
   * - gap split
     - 11, 12
     - 2
   * - packing into the output queue
     - 13
     - 1
   * - output handshake
     - 14
     - 1
   * - total
     -
     - 14

The slot's complete flag is set at edge 7 together with the write registers,
so the reader requests the first word at edge 9, one edge after the write has
reached the macro.

The release rule below lets the row-end word in while up to 16 output words
of earlier rows are still owed. When exactly 16 are owed, the last of them
leaves at edge 14, and the new row's first word waits one cycle at the queue
head and leaves at edge 15. By this count the worst latency is 15 cycles
against the specification's bound of 16, and 15 is the usual figure when rows
follow each other without a gap. The testbench asserts the bound and records
the worst latency it saw with each run.

.. list-table:: Release of word ``W-1``
   :header-rows: 1

   * - condition
     - reason
   * - at most 16 output words owed
     - keeps the latency within the bound
   * - no pixel word queued ahead of it and no pad words being issued
     - the word is joined in the cycle after its handshake
   * - its coefficient word received
     - the join never waits for a late coefficient word

The input counts the output words owed. A row adds 130 when its row-end word
is joined, a gap-edge row (module row 255 or 256) adds 390, and every word
sent takes one off. Because the count holds all three virtual rows of a
gap-edge row, the next row-end word is held until the third one is nearly
out. That also keeps two adjacent gap-edge rows from sharing G0 and G1.
``pix_ready`` cannot depend on ``pix_eor``, so the rule applies to the word at
position ``W-1`` whether it carries ``pix_eor`` or not.

Throughput
----------

The reader sends a virtual row as 128 reads and two idle cycles, which carry
the extra words after module words 64 and 127, so a virtual row takes 130
output cycles. Between the second and third virtual rows of a gap-edge row the
reader waits one cycle more for the G memories. With rows following each
other without a gap, a frame therefore needs 516 x 130 + 2 = 67,082 output
cycles.

At ``LANES = 8`` with a word offered on every cycle the input fills a row in
128 cycles, fewer than the 130 it takes to send, so the output sets the pace.
The bound is ``floor(512 * 128 * 16 / 15)`` = 69,905 cycles, which leaves 2,823
cycles per frame (4%). Rows follow without a gap because of the release rule.
The next row's row-end word goes in while up to 16 words of the current
virtual row are still owed, and its first word is ready 14 cycles later.

At ``LANES`` of 7 and 6 the input sets the pace. A row takes ``W`` join cycles
plus one for each word that crosses a segment edge, 150 and 173 cycles, which
is more than the 130 output cycles of a row. After a gap-edge row the input is
held until the row's 390 words are nearly out, which costs about 390 - 150 =
240 and 390 - 173 = 217 cycles for each of the two gap-edge rows of a frame.
The frame times in the table are this arithmetic, with input on every cycle.
The measured frame spans are in the testbench's run records.

.. list-table:: Frame time by lane count, input on every cycle
   :header-rows: 1

   * - ``LANES``
     - words per row ``W``
     - join cycles per row
     - frame (cycles, estimate)
     - frame bound (cycles)
     - pixel rate at 80 MHz, 15 in 16
     - pixel rate at 90 MHz, 15 in 16
   * - 8
     - 128
     - 128
     - 67,082 (output)
     - 69,905
     - 600 Mpixel/s
     - 675 Mpixel/s
   * - 7
     - 147
     - 150
     - about 77,300
     - 80,281
     - 525 Mpixel/s
     - 591 Mpixel/s
   * - 6
     - 171
     - 173
     - about 89,000
     - 93,388
     - 450 Mpixel/s
     - 506 Mpixel/s

At the link's long-run rate of 15 words in 16 cycles a row of 128 words
arrives in about 137 cycles, so at ``LANES = 8`` the input sets the pace as
well. After a gap-edge row the input is held for about 250 cycles, until the
row's third virtual row is nearly out. The block then takes up to 128 words
in 130 cycles against the link's 122, so a backlog of about 235 words is
worked off in about 5,000 cycles, or about 40 rows. The link receivers must
buffer the words that arrive while the input is held. With two adjacent
gap-edge rows (both halves in one row direction) the hold is about twice as
long. The depths measured by the testbench's queue runs are given in the
integration notes.

Clocks, resets and test
-----------------------

``core_clk`` (port ``clk``) clocks everything but the ``reg_clk`` side of the
register port, which is a few dozen flip-flops on ``reg_clk`` (50 ns,
asynchronous). Release 2.0 closes ``core_clk`` at 11.111 ns (90 MHz), and the
same layout is also timed at the specification's 12.5 ns (80 MHz). Releases
1.0 and 1.1 were closed at 12.5 ns. The register port crosses to the core with a
four-phase handshake. The request and acknowledge levels pass through
``pcc_sync``, and the address, write data, write flag and read data are held
stable in registers without reset while they cross.

Clock gates with a test enable (sky130_fd_sc_hd__sdlclkp) gate each lane's
data registers, each memory's clock and each memory's read data registers.
The valid bits that open the gates run on the free clock.

Both resets are synchronized on assertion and on release. The plan first had
an asynchronous assertion, but a falling ``rst_n`` close to a clock edge would
then change memory pins or a clock gate's enable inside the setup window and
could write a wrong table word. With the assertion synchronized, every
register that drives a memory pin or a clock gate enable is reset through its
data input, and the path is timed like any other. The minimum reset length
of 200 ns covers the two synchronizer stages of both clocks and lets the
register port see a dropped acknowledge before the core can answer the same
request again. In core cycles 200 ns is 16 at 80 MHz and 18 at 90 MHz, so
the faster clock only adds margin.

In ``shift`` mode ``test_mode`` is 1: ``pcc_clock_mux`` puts the ``reg_clk``
flip-flops on ``clk``, the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, and the clock gates are open while
``scan_en`` is 1. All flip-flops shift on ``shift_clk`` (50 ns) in eight
chains balanced within 10%, stitched by location after global placement.
The cell list has no latch, so there is no lockup latch. Hold between chains
is met with buffers.

Clock tree
~~~~~~~~~~

The clock port ``clk`` enters on the north edge at x = 929 um, at the mouth
of the channel between T3 and R2. Its wire runs about 490 um down that
channel to the band, where the tree spreads west (930 um) and east
(1,300 um) along the band. ``reg_clk`` enters at the north-west corner
(x = 8 um) and runs down the west channel. The tree builder places the root
buffer at the port and builds the rest from the approved clock buffers
(clkbuf_2, clkbuf_4 and clkbuf_8, with clkbuf_8 at the root and no wider
wires).

.. list-table:: Clock sinks
   :header-rows: 1

   * - sinks
     - count
     - where they stand
   * - free-running registers
     - 2,647
     - across the whole band, and the core reset synchronizer at the port
   * - lane registers, behind each lane's ``u_gate``
     - 8 x 136
     - each lane over up to 870 um of the band's west half
   * - reorder write registers, behind ``u_write_gate``
     - 49
     - the middle of the band (x = 950 to 1,490 um)
   * - SRAM clock pins, behind each memory's ``u_macro_gate``
     - 10 x 2
     - ``clk0`` on the memory's west face 30 um from the band, ``clk1`` on its
       east face at the core edge, 450 um from the band
   * - read data registers, behind ``u_data0_gate`` and ``u_data1_gate``
     - 16 x 32
     - port 0 at the band edge by the west face, port 1 at the band edge and
       partly down the channel by the east face
   * - register port, behind the test clock mux ``u_reg_clock``
     - 88
     - the band's west end, and ten up the west channel by the pins

The flow finds the clock cells by query before the tree is built and places
each one by a fixed rule. A lane, write or read data gate stands at the
centre of its registers, kept inside the band, so its subtree is as short as
its registers allow. A memory's gate stands at the band edge above ``clk1``,
at the mouth of the channel on the memory's port 1 side. From there ``clk1``
is 450 um down the channel and ``clk0`` is about 430 um away along the band,
so the two branches are alike. The test clock mux stands among its registers
at the band's west end. Only the ``reg_clk`` wire then runs down the west
channel, and ``core_clk`` reaches the mux's test input from the band.

A leaf buffer of the tree drives sinks within a span of at most 150 um, about
the band's height, and the builder keeps the skew of each tree within
0.25 ns. Once the tree is built, every buffer between a memory's gate and its
clock pins is made a clkbuf_8 and the gate a sdlclkp_4. The builder balances
these long branches last and leaves the pins up to 0.4 ns behind their read
data registers. The stronger cells bring them about 0.1 ns earlier without
touching the rest of the tree, and keep the slew low on the wires to pins
far from the rows.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The farthest sinks are the ``clk1`` pins of G0 and G1 at the east corners,
about 2.2 mm of wire from the port (490 um down the first channel, 1,280 um
along the band, 450 um down the east channel). At ss a clkbuf_8 costs about
0.25 ns a stage and 0.40 ns per mm of met3 wire that it drives (1.9 ns/pF,
0.215 fF/um). With stages of about 450 um, which keep the slew near 0.2 ns,
the way to those pins takes five buffers, the gate and one more buffer,
about 2.8 ns. Every other sink is balanced against them, so no tree for this
floorplan can be much shorter. For release 1.0 we aimed at a mean insertion
of at most 3.3 ns for every register group, which leaves the builder two
stages for the balancing. Release 2.0 keeps release 1.1's insertion instead,
within 3% at each corner, because the chip balances its tree to it (see
Release 2.0, the 90 MHz grade), and release 3.0 holds it between 3% below
and 2.2% above (see Release 3.0). The skew targets below hold for both.

.. list-table:: Targets at ss for release 1.0, in the clock report's terms
   :header-rows: 1

   * - quantity
     - target
   * - mean insertion of each register group
     - 3.3 ns or less (26% of 12.5 ns)
   * - skew (spread of the late arrivals) in each group, and between the
       means of the register groups
     - 0.25 ns or less
   * - SRAM clock pins less their read data registers (mean)
     - 0.25 ns or less

The SRAM clock pins are ordinary leaves of the tree, neither early nor late
on purpose. At 80 MHz the half-cycle read path leaves 6.25 - 0.53 (derated
clock-to-output) - 0.375 (uncertainty) - 0.44 (setup) = 4.9 ns for the wire
and for any lateness of the pins (4.2 ns at 90 MHz), and the worst read wire
takes 0.9 ns, so read setup needs no early pins. In release 1.0 the write
and address registers launch into the memory's rising edge with more than
4.5 ns of setup to spare. Their hold at ff is the check that late pins
hurt, and the repair pads the few inputs that fail it. The pins in the far
corners are already the latest sinks, so early pins delay everything else.
Asking the builder for pins 0.3 ns early brought them level with their read
data but made the whole tree 1.2 ns later, so we only make their own branches
fast.

The clock gates are early by the depth of their own subtrees (up to 1.8 ns at
ss). Their enable paths keep more than 3.8 ns of setup slack in release 1.0,
so they need no target. ``reg_clk`` is asynchronous, its port budgets count
from its own mean arrival and the crossings are bounded without latency, so
its timing sets no insertion target either (release 2.0 holds it to release
1.1's for the chip's balancing). In ``shift`` mode its registers hang from
``core_clk`` through the mux, and they must then be balanced with the core.

Clock tree results
~~~~~~~~~~~~~~~~~~

On the routed layout of release 1.0 at the 48% outline (run signoff-5) the
clock report gives these figures in functional mode, on extracted wires.
Release 2.0's figures are in section Release 2.0, the 90 MHz grade. Each cell
holds the mean arrival and, in parentheses, the skew, both in ns. With the stock
tree on the same placement (run signoff-4), sign-off read a mean arrival of
3.85 ns at ss and 0.31 ns of skew, against 3.60 ns and 0.37 ns here. Setup at
ss went from +0.537 to +0.978 ns and the port skew from 0.165 to 0.101 ns.

.. list-table:: Insertion by group, run signoff-5
   :header-rows: 1

   * - group
     - ss
     - tt
     - ff
   * - free-running registers
     - 3.55 (0.14)
     - 1.92 (0.08)
     - 1.24 (0.05)
   * - lanes, each
     - 3.45 to 3.51 (0.09)
     - 1.85 to 1.89 (0.06)
     - 1.20 to 1.23 (0.04)
   * - reorder write registers
     - 3.54 (0.04)
     - 1.89 (0.02)
     - 1.21 (0.02)
   * - SRAM clock pins, each memory
     - 3.52 to 3.81 (0.06)
     - 1.88 to 2.04 (0.03)
     - 1.21 to 1.30 (0.02)
   * - read data registers, each memory
     - 3.46 to 3.68 (0.10)
     - 1.85 to 1.99 (0.07)
     - 1.20 to 1.28 (0.04)
   * - SRAM pins less their read data
     - 0.04 to 0.26
     - 0.02 to 0.14
     - 0.01 to 0.08
   * - ``reg_clk`` registers
     - 1.64 (0.01)
     - 0.88 (0.01)
     - 0.57 (0.01)

The skew targets hold in every group. The insertion target of 3.3 ns, set on
placement wires, is missed on the routed layout by up to 0.25 ns, because the
routed clock wires come out longer and slower than the estimates. The clock
pins of T0 arrive 0.26 ns after its read data registers, 0.01 ns over the
target. The
half-cycle read path and the memory input hold both pass sign-off, so these
misses are recorded here and carry no fix.


Floorplan
---------

The data flow runs west to east, and the ten macros stand in two rows of five
along the north and south core edges with the logic in a band between them.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - core (trial)
     - about 2,230 x 1,390 um, aspect 1.6
   * - core (fixed at RTL freeze)
     - 2,230.08 x 1,153.28 um, aspect 1.93, die 2,239.28 x 1,164.16 um
   * - macro columns, west to east
     - T0/T2, T1/T3, R0/R2, R1/R3, G0/G1 (south/north)
   * - macro orientation
     - R270 in the south row, R270 mirrored north to south (MXR90) in the
       north row
   * - channels, west to east
     - 54.3, 66.2, 32.6, 31.7, 42.7 and 15.1 um as built, from the plan's
       estimate of about 55, 65, 30, 30, 40 and 20 um
   * - strips at the core edge
     - at least 4 um between each macro row and the core edge, 5.5 um once
       the rows sit on the 6.9 um grid
   * - logic band
     - the rest of the height, 182.6 um, west to east:
       input and lanes, reorder control, gap fill, remap and output
   * - signal layers
     - met1 to met4

Turned by 270 degrees, a macro's port 0 face (the LEF's south edge: clk0,
din0, dout0, wmask0, one address bit and four bits of addr1) faces west and
port 1's data face (the LEF's north edge: dout1, clk1, one bit of addr1)
faces east. The LEF's west edge (the rest of addr0, csb0 and web0) then faces
the band, and the LEF's east edge (csb1 and three bits of addr1) faces the
core edge, where the strip carries them round to the channels. The north row
is mirrored so that the same faces point at the band and at the edge.

Each channel is sized from the nets that run along it between the band and a
macro face, at no more than 80% of the vertical tracks. A channel of width
``w`` um has ``w / 0.46`` met2 tracks and ``w / 0.92`` met4 tracks, less about
6% for the met4 supply straps, so it carries about ``2.6 * w`` nets at 80%.

.. list-table:: Channel nets (south half; the north half carries as many, the
   register port and scan instead of the coefficient bus)
   :header-rows: 1

   * - channel
     - nets
     - width needed (um)
     - width planned (um)
   * - west of T0
     - T0 port 0 (74), half the coefficient bus (66)
     - 54
     - 55
   * - T0 to T1
     - T0 port 1 (34), T1 port 0 (74), half the coefficient bus (66)
     - 67
     - 65
   * - T1 to R0
     - T1 port 1 (34), R0 port 0 (42)
     - 29
     - 30
   * - R0 to R1
     - R0 port 1 (34), R1 port 0 (42)
     - 29
     - 30
   * - R1 to G0
     - R1 port 1 (34), G0 port 0 (74)
     - 42
     - 40
   * - east of G0
     - G0 port 1 (34)
     - 13
     - 20

A reorder bank's port 0 only writes, so its 32 read data pins stay
unconnected and its port 0 face needs 42 nets. The plan first put the read
data registers in the channels beside the macro faces that they serve. With
placement regions for them the channels overflowed at global route (about
1,000 gcell edges), so the placer puts them at the band's edge instead, and
repair buffers their wires from the macro pins. The half-cycle read path
still meets setup at 80 MHz with the block's worst slack of +0.98 ns or more
(run signoff-5), and keeps at least +0.28 ns at 90 MHz (see Release 2.0, the
90 MHz grade).

The layout sizes the channels from the nets it counts on the macro pins and
at the channel mouths, and also counts the router's layer adjustment of 0.2
and exactly one met4 strap pair per channel (run place-2). Counted that way
the plan's width gives each channel its nets at about 105% of the router's
adjusted tracks, above the 80% aimed at. The routed layouts show that the
estimate is cautious: the channels carry no overflow at global route and
the layout has no violation after detailed route (runs outline-2 and
signoff-5).

Pins follow the neighbours: the pixel input on the west edge of the band in
the link receivers' lane order, the output on the east edge centred on the
band (its 142 met3 pins at two tracks each take 193 um, 10 um more than the
band, so they run 5 um past it at each end beside the east channel), the
coefficient stream at the mouths of the two westmost south channels, the
register port and scan at the mouths of the two westmost north channels, and
``clk`` and ``rst_n`` near the middle of the north edge.

Power
-----

The grid has met1 rails on the cell rows, met4 vertical straps, and met5
horizontal straps that are also the block's supply pins, since met5 is shared
with the chip grid. Turned, each macro has a ground and a power stripe on
met4 (1.74 um wide, 1.66 um apart) along its lower and its upper face, ground
outside. The met5 straps come in two sets of pairs of the same size and
spacing at one pitch: one set starts with ground and lies over the lower
faces of both rows, the other starts with power and lies over the upper
faces. The pitch is the one near 27.2 um that divides the distance between
the rows and keeps the sets apart, 28.8 um at the 48% outline. Every macro is
then fed at both faces (the final layout's check lists a via of each net at
each face of all ten).

The supply is 1.8 V, so the static IR-drop target of 2% is 36 mV per rail.
The specification takes 5 mW per macro at 80 MHz. The sign-off power check
adds these 5 mW to what each macro's typical Liberty view gives at the
workload's activity, which is about 2.9 mW for each table and reorder
memory (mostly their clock pins, charged on every edge) and 0.04 mW for the
clock-gated gap memories. In release 1.0 at 80 MHz the memories thus count
73.6 mW and the whole block 126.3 mW at the workload (run signoff-5), about
70 mA. The IR-drop analysis loads every instance with these figures, so it is
cautious by the 23.6 mW of Liberty power on top of the specification's 50 mW,
and it reads 0.56 mV (0.03%) on the worst rail. Release 2.0's power at
90 MHz is worked out in its section.

Timing budgets
--------------

The layout is closed at a core period of 11.111 ns (90 MHz), and the
budgets below are taken at that period. The block keeps the specification's
outside delays in ns, so each budget inside is the period less the outside
delay and the setup uncertainty. The sign-off at the specification's 80 MHz
times the same layout at 12.5 ns, where every full-cycle budget is 1.389 ns
longer and every half-cycle budget 0.694 ns longer. Releases 1.0 and 1.1 were
closed to those longer budgets.

.. list-table:: Budgets at ss, 1.60 V, 100 C, with 5% OCV and 375 ps setup
   uncertainty, core period 11.111 ns
   :header-rows: 1

   * - path
     - budget
   * - output packing (word number decode, fixed multiplexer settings,
       fanout to 128 bits)
     - one cycle, with no loop since the offsets follow from the module word
   * - ``out_ready`` (5.6 ns outside) to the output queue's shift enables
     - 5.1 ns, buffered to about 1,000 flops
   * - memory read data to its first flop
     - half a cycle, 5.556 ns less the macro's clock-to-output (0.34 to
       0.48 ns typical, 0.53 ns with the 10% derate), the uncertainty and the
       register's setup (0.44 ns), which leaves about 4.2 ns for the wire
   * - flat-field multiply 17 x 12
     - two stages
   * - coefficient inputs (6.25 ns outside)
     - 4.5 ns from the pin to a flop at the pin cluster, with no logic before
       it
   * - pixel inputs (5.0 ns outside)
     - 5.7 ns from the pin to the skid buffer
   * - outputs (5.6 ns outside)
     - 5.1 ns from the clock to the pin, straight from flops
   * - register port (20 ns each way of 50 ns on ``reg_clk``)
     - relaxed
   * - crossing between ``core_clk`` and ``reg_clk``
     - bounded by a maximum delay of one ``core_clk`` period (11.111 ns) on
       the levels, with the qualified data held for at least two cycles of
       the receiving clock
   * - ``rst_n`` to the first flop of the core reset synchronizer, and the
       scan ends in functional mode
     - half a ``core_clk`` period (5.556 ns)

The core period stands in one place, the functional constraints, and every
bound that follows the core clock is written from it. Every mode is timed at
the slow and fast corners. Placed timing at the slow corner, with scan
flops, clock gates, OCV and uncertainty in, must have a WNS no worse than
-0.556 ns (5% of 11.111 ns) before routing starts.

Area
----

Utilization is the standard-cell area (logic, registers, clock tree, buffers
and taps, no fill or decap) over the core area left by the macros. The ten
macros take 10 x 479.78 x 397.5 um = 1.907 mm2. The first estimate was
38,000 cells at about 11 um2 and 20% for scan, tree and repair, about
0.5 mm2 of cells, which at 48% would have given a core near
1.907 + 0.5 / 0.48 = 2.95 mm2. The real count corrected that estimate (below),
and the outline was fixed at RTL freeze from the cell area of the first
routed layout (see RTL freeze).

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full design (run ``synth-1`` in the run records)
gave 18,245 standard cells and 4,384 registers at ``LANES = 8``, with about
208,000 um2 of cell area. That is less than half of the 38,000 cells first
estimated. ``LANES = 8`` is the legal value nearest to the estimate, so the
block keeps 8 lanes, and the planned size is corrected to the real count
instead of being padded. Most of the difference is in the output packing,
which needs no window and no offset loop (see Output packing), and in the
lanes, whose multipliers came out smaller than estimated.

With the real count the two outline targets no longer fit together. The
placed cells of the trial layout, with taps, take 314,000 um2, and about 10%
more is expected for the clock tree and repair. At 48% that asks for a core
of about 1.907 + 0.346 / 0.48 = 2.63 mm2. The plan's five macro columns and
six channels need a width of at least 2,230 um, so that core is about
2,230 x 1,180 um, an aspect of 1.89. At 1.6:1 a core of 2.63 mm2 would be
2,051 um wide and leave 63 um for all six channels. No arrangement that keeps
two rows of five macros meets both targets. The choice is made at RTL freeze
and recorded there.

Sign-off and own checks
-----------------------

The installed sign-off command judges the block in two configurations on
the one layout, with the same limits. signoff/marabou_pcc_90mhz.toml times
it at the grade's 11.111 ns and carries a goal of ``period_clk_ns`` at most
11.111. signoff/marabou_pcc.toml sets ``CORE_PERIOD_NS`` to 12.5 and times it
at the specification's 80 MHz. Both must pass. The project's own scripts
cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - script
   * - no cell outside the approved list, in the final netlist and the
       routed database
     - scripts/check_cells.py
   * - utilization as defined above against the cell-area budgets of the
       logic, the spares and the whole (see Release 2.1, spare cells),
       outline aspect, macro
       orientation and pin faces, pin sides, routing layers
     - scripts/check_floorplan.py
   * - eight chains, their balance and ends, and a shift through each
     - scripts/check_scan.py, tools/scan_shift.sh
   * - a clock gate on every lane and every memory
     - scripts/check_clock_gates.py
   * - no control output unknown after reset, from an unknown start
     - tools/fourstate.sh
   * - slew at every clock tree pin at each corner and mode
     - scripts/clock_slew.tcl
   * - the lane counts that are not signed off
     - scripts/check_lanes.sh
   * - a supply via of each net at both faces of every macro
     - scripts/macro_feeds.tcl
   * - the slow timing abstract against the routed block, port by port at a
       generated top
     - scripts/abstract_top.py, scripts/abstract_check.tcl
   * - mean insertion of ``core_clk`` and ``reg_clk`` at ss, tt and ff
       against release 1.1's
     - scripts/clock_report.tcl
   * - release 1.0's RTL and this RTL cycle for cycle at every output, with
       ``MARKER`` at 0
     - tests/lockstep_tb.sv, tools/lockstep.sh
   * - the marker runs, which must fail on release 1.0's RTL
     - tests/marker_tb.patch, tools/marker_bench.sh
   * - the spare groups: count, mix, places, ties, open outputs, flops on
       ungated leaves and in the chains, free sites beside each tie, tie
       wiring, and every spare as the spare stage placed it
     - scripts/check_spares.py
   * - the path groups below a spare's detour at 90 MHz
     - scripts/spare_reach.py

``make signoff`` builds the layout from the sources, runs them all, and
then runs the sign-off command in both configurations. Releases 1.0 and 1.1
are rebuilt from their commits (719cd82 and 18dccab) by checking the commit
out and running ``make signoff`` there. The block is flat, with no hardened
partition, so there is no flat timing across a hierarchy to check.

RTL freeze
----------

The RTL is frozen at commit 9e06540, the last commit that changed a file in
rtl/. The first pass to GDS and the whole sign-off run on it (runs route-1
and signoff-1) called for no RTL change: their misses were in the testbench
and the sign-off configuration. From here on every RTL change names its
reason in the commit message, which is a report, a review finding or a
failing test.

The first routed layout (route-1) has 322,902 um2 of standard cells, taps
and antenna diodes included, without fill and decap. That is 27.1% of the
trial core left by the macros. At 48% the core would be
1,907,125 + 322,902 / 0.48 = 2,579,838 um2:

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - die (um)
     - aspect
     - fits the plan's columns
   * - 48% at the plan's width
     - 2,230 x 1,157
     - 2,239 x 1,168
     - 1.93
     - yes
   * - 48% at 1.6:1
     - 2,031 x 1,270
     - 2,040 x 1,281
     - 1.60
     - no, 199 um short for the five columns and six channels
   * - trial
     - 2,230 x 1,390
     - 2,239 x 1,401
     - 1.60
     - yes, at 27.1%

The outline at 48% and 1.6:1 does not exist with these ten macros, in two
rows of five or in any other arrangement. A 1.6:1 core of 2.58 mm2 is about
2,031 x 1,270 um. A macro is 479.78 x 397.5 um in the kit's LEF, so turned by
90 degrees it takes 397.5 um across and 479.78 um up, and unturned the other
way round. The 1,270 um side then holds two turned macros or three unturned
ones, and the 2,031 um side five turned or four unturned ones:

.. list-table:: Ten macros in a 1.6:1 core of 2,031 x 1,270 um
   :header-rows: 1

   * - macros
     - across (um)
     - up (um)
     - what is left
   * - turned, two rows of five
     - 5 x 397.5 = 1,987.5
     - 2 x 479.78 = 959.6
     - 43.5 um across for the six channels, which take 242.6 um as built
   * - unturned, three rows of four, four and two
     - 4 x 479.78 = 1,919.1
     - 3 x 397.5 = 1,192.5
     - about 77 um up between the rows, where a band of 168.8 um already
       held the logic at a placement density of 0.81 to 0.99 (run
       outline-1), but the middle row of two leaves about 1,070 x 397 um
       beside it (see below)
   * - one row of each
     - 1,987.5 or 1,919.1
     - 479.78 + 397.5 = 877.3
     - 392.7 um up, too little for a third row, so nine macros at most

The three-row case does not end the question by itself, because the 77 um are
only the height between the rows. The middle row of two takes 2 x 479.78 =
959.6 um across and leaves about 1,070 x 397 um beside it, more area than the
182.6 um band of release 1.0 (about 407,000 um2). The same macros can
therefore stand as two rows of four unturned macros (the table and reorder
memories) along the north and south core edges, with G0 and G1 in the logic
band. That arrangement has to be worked against the routing budgets.

We take it at the 48.6% of the routed layout (run signoff-5). Its
323,097 um2 of cells ask for a core of 1,907,125 + 323,097 / 0.486 =
2,571,934 um2, about 2,029 x 1,268 um at 1.6:1. Four unturned macros take
1,919.1 um of the width and leave about 110 um for the three channels of
each row, A to C from west to east. The two rows take 795 um of the height.
The band is taken as about 443 um, the figure of the outline review (design
review, section Outline review), which leaves about 15 um for each edge
strip. With the plan's strips of 5.5 um it would be about 462 um. G0 and G1
stand in the band unturned and 397.5 um high, so every wire that runs along
the band past them must use the two slots above and below them. With port 0
toward the band, each macro's port 1 data face (the LEF's north edge) lies on
the core edge, and the memories are mirrored in pairs, which puts the outer
columns' LEF east faces on the core's west and east edges.

.. list-table:: Two rows of four unturned macros with G0 and G1 in the band,
   core 2,029 x 1,268 um
   :header-rows: 1

   * - budget
     - needed
     - available
   * - slots past G0 and G1 (met1 and met3, at most 80% of the tracks)
     - about 409 nets at G0's west end before G0's own 74 pins (T1 and T3
       port 0 faces, the reorder write faces, half of the coefficient bus
       and half of the register port and scan), 511 tracks, so two slots of
       about 58 um and a band of about 514 um
     - two slots of (443 - 397.5) / 2 = 22.75 um with 66 met1 and 33 met3
       tracks each, 198 in all (32.2 um and 282 tracks with 5.5 um strips)
   * - channels of the south row (met2 and met4)
     - 318 crossing nets (four port 1 faces, four LEF west and four LEF east
       faces, the coefficient bus), 122 um at the plan's 2.6 nets per um
     - about 110 um, 239 met2 and 119 met4 tracks before the supply straps,
       so 89% of the raw tracks
   * - wire on each ``dout1`` pin
     - at most 27.56 fF (the macro's Liberty), about 128 um of met3 at
       0.215 fF/um, or about 160 um of met1
     - pins on the core edge, 140.8 to 334.6 um from the LEF's west edge,
       so 141 to 335 um from the only channel of an outer column (at its
       LEF west face) and 141 to 240 um from the nearer one of an inner
       column
   * - the outer columns' LEF east faces (``addr1[3:1]``, ``csb1``)
     - a gap of about 3 um at each core edge
     - none, the faces lie on the core edge
   * - pin mouths
     - 130 coefficient pins in the south mouths and 103 register port and
       scan pins in the north mouths
     - about 80 um of south channel mouths, 0.62 um a pin, where release
       1.0 gives 66 of these pins 0.46 um and the rest 0.92 um

The slots decide it. They offer 198 tracks to about 409 nets. A band of about
514 um makes the core about 1,339 um high and so about 1,921 um wide, within
3 um of the 1,919.1 um of macros across (with 5.5 um strips it is 1,949 um,
which leaves 30 um for a row's three channels). Moving G0 and G1 east along
the band does not help either, because the mouth of channel C then opens into
the slots. The south row's channels are short as well. Their 318 nets take 89%
of the raw tracks before any supply strap, and channels A and C of about 58 um
would narrow the slots further. Besides, the unturned ``dout1`` pins would
need powered cell rows in the edge strips for the port 1 read data registers,
the core edges would need gaps for the outer faces, and the coefficient pins
would need met2 pins at single pitch or wider mouths. This arrangement fails
too, so the ten macros give no outline at 48% and 1.6:1.

The net counts (409 at G0's west end, 318 across the south row's channels, 103
in the north mouths), the band of 443 um, the 160 um of met1, the 80 um of
south mouths, the channels of 58 um, the gaps of 3 um and the effect of moving
G0 and G1 are taken from the outline review and were not worked again on the
netlist or a floorplan. The core, the widths, the slots, the track counts
(met1 0.34 um, met2 0.46 um, met3 0.68 um and met4 0.92 um pitch) and the pin
distances are recomputed here from the kit's macro LEF and Liberty and the
plan's own figures.

Of the two targets we keep utilization, because it is the one that the
specification gives a reason for. Each detector module carries one of these
dies and a detector has 32 modules, so every square millimetre of die is paid
32 times in each detector. The aspect comes without a reason, so it stays a
listed miss in signoff/pending with this arithmetic as its cause.

The outline study (run outline-1) tried 48% at the plan's width three ways
and larger bands after that, and judged each outline by its global-route
overflow. Every outline of the study that reached detailed routing ended
it with no violation. The bands of 182.6 and 210.2 um (46.7% and 43.8%) also met the
flow's extracted timing, with a WNS of +0.901 and +0.873 ns. Only the 168.8 um
band at 48% missed setup, by 0.31 ns in three deadtime paths of lane 4, whose
clock and data wires detoured round the full band. Global-route overflow is
a forecast, and an outline is judged by its routed result (router
violations, DRC, LVS, antennas) and its extracted timing. The outline was
nonetheless frozen at the smallest band without overflow:

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - core
     - 2,230.08 x 1,248.48 um (4.6, 5.44 to 2,234.68, 1,253.92)
   * - die
     - 2,239.28 x 1,259.36 um
   * - logic band
     - 265.4 um
   * - utilization
     - 36.9% (run route-2), against the target of 48%
   * - aspect
     - 1.79, against about 1.6

It takes 10% less die area than the trial outline, but misses 48% and the
die goal of 2,615,000 um2.

The outline now moves to 48%. The core height is a whole number of 2.72 um
cell rows, and the floorplan script puts the top edge of each macro row
0.8 um above a multiple of 6.9 um. With the strips between the macro rows and
the core edge cut from at least 10 um to at least 4 um, the core of 424 rows
below leaves a logic band of 182.6 um. That is the band that routed with no
violation and met timing in outline-1, there in a die 13.6 um taller with
strips of about 12.4 um.

.. list-table::
   :header-rows: 1

   * - item
     - 48% outline
   * - core
     - 2,230.08 x 1,153.28 um (4.6, 5.44 to 2,234.68, 1,158.72), 424 rows
   * - die
     - 2,239.28 x 1,164.16 um, 2,606,880 um2 against the goal of
       2,615,000 um2
   * - macro rows
     - lower edges at y = 10.92 and 673.32 um, strips of 5.5 um
   * - logic band
     - 182.6 um (490.70 to 673.32 um)
   * - utilization
     - 48.6% with the cell area of route-1, 48.6% with the 323,097 um2 of
       the routed layout (run signoff-5)
   * - aspect
     - 1.93, against about 1.6

The narrower strips carry the macros' core-edge pins to the channels, and
the band routes with no violation and meets timing in both modes at both
corners (runs outline-2 and signoff-5). The 48% outline replaces the frozen
one, which is kept above for its figures.

ECO 1 (release 1.1)
-------------------

After release 1.0 the coefficient stream got a frame marker (interface
specification, section Coefficient frame marker). Release 1.1 built it as a
functional ECO on release 1.0's routed database, the way a chip team changes
a signed-off block. The released RTL, testbench and scripts stayed as they
were, and the ECO consisted of patches to a copy of the sources, a netlist
change, a layout stage of its own and a sign-off configuration with a
``[frozen]`` table against release 1.0's layout (run eco1-signoff-1). Since
release 2.0 the marker is part of the RTL, the reference model and the
testbench runs, and the ECO's patches, stage and configuration are no longer
in the sources. Release 1.1 is rebuilt from its commit, 18dccab.

The marker touches pcc_input (bit 13 of coefficient word 0 kept beside each
entry of the coefficient queue, and the check request at the join) and
pcc_regs (``MARKER`` and ``COEF_ALIGN``), and the top joins the two. It adds
five registers to release 1.0's 4,384, and only two registers change their
next state: bits 1 and 13 of the read data.

No tool computes a functional patch, so for release 1.1 the change was
written by hand as cells on the released netlist: five flops, 14 gates and
an input buffer, most of them reusing the release's own decodes, strobes and
read selects. Each added and changed register was proved against the
synthesis of the patched RTL with an SMT solver before the layout was
touched. The layout stage placed the new cells next to the cells named in
the change with every start cell locked, put repeaters on the new nets (35
of the 55 cells added), and routed only the nets whose pins changed while
every other net was held as special wiring. That cut the nets routed again
from 399 to 279. Setup stayed at +0.978 ns, and hold went from +0.097 to
+0.086 ns because the nets routed again added coupling to clock wires that
the ECO had not touched (run eco1-signoff-1).

Release 2.0 synthesizes and lays out the whole block with the marker in it,
so its cells are placed and its flops stitched like any other. The interface
specification's claim of equivalence with release 1.0 (``MARKER`` never set)
still holds, and the lockstep run checks it.

Release 2.0, the 90 MHz grade
-----------------------------

Release 1.1 closes at 80 MHz with +0.978 ns of setup slack (run
release-1.1). Release 2.0 is a faster grade of the same block, with
``core_clk`` at 11.111 ns (90 MHz). At 15 valid cycles in 16 that is
675 Mpixel/s, and the frame bound of 69,905 cycles takes 776.7 us instead of
873.8 us. The grade replaces release 1.1 in the chip with no change around
it. Function and cycle timing are the same at every port, and so are the die
(2,239.28 x 1,164.16 um), the pins and their order, the macro places and
orientations, the channels and the power grid. The neighbours keep the
budgets they were closed to, in ns: pixel 5.0, coefficients 6.25, output 5.6
and the register port 20 against ``reg_clk``. The block therefore absorbs
the whole 1.389 ns. ``reg_clk`` and ``shift_clk`` stay at 50 ns, and the
uncertainty and OCV are unchanged.

The lockstep run against release 1.0's RTL with ``MARKER`` at 0 and the
marker runs stay, so the row latency stays at 15 cycles and the frame time in
cycles is unchanged. The core period stands once, in the functional
constraints. The crossing between ``core_clk`` and ``reg_clk`` is bounded by
one core period, now 11.111 ns, and its qualified data is still held for at
least two periods of the receiving clock, so the bound stays sound as it
tightens. The half-period bounds (``rst_n`` to the core reset synchronizer,
the scan ends in functional mode) become 5.556 ns. The same layout is signed
off at 11.111 ns and at the specification's 12.5 ns (see Sign-off and own
checks).

The first layout at 11.111 ns is run grade-1, and the release is run
release-2.0.

Budgets at 11.111 ns
~~~~~~~~~~~~~~~~~~~~

We take release 1.0's slacks at 80 MHz (run signoff-5, with the same setup
slack in release 1.1, run eco1-signoff-1) to 11.111 ns on the same layout. A
full-cycle path loses the whole 1.389 ns and a half-cycle path half of it,
0.694 ns.

.. list-table:: Release 1.0's layout timed at 11.111 ns, setup at ss
   :header-rows: 1

   * - path
     - at 12.5 ns (ns)
     - at 11.111 ns (ns)
   * - worst internal path
     - +0.978
     - about -0.41
   * - pixel interface
     - +1.03
     - about -0.36
   * - ``out_ready`` to about 1,000 output queue flops
     - +1.18
     - about -0.21
   * - coefficient inputs
     - +1.59
     - about +0.20
   * - register port, on ``reg_clk``
     - +25.28
     - +25.28
   * - half-cycle SRAM reads
     - +0.978 or more
     - +0.28 or more
   * - clock gate enables
     - more than +3.8
     - about +2.4
   * - memory address, write and mask inputs
     - more than +4.5
     - about +3.1
   * - hold at ff
     - +0.097
     - +0.097

Three of the first four paths fail and the coefficient inputs keep only
0.20 ns, so release 1.1's layout cannot simply be timed at 90 MHz. The grade
is synthesized, placed, given its clock tree and routed again at 11.111 ns on
the unchanged floorplan. The RTL changes only where a report shows a path
that placement, sizing and the tree cannot close, and only in ways that keep
every port's cycle timing (logic moved across a register boundary that
already exists, precomputation, duplicated registers). Each such change names
the path and the run that called for it.

Hold does not depend on the period, because launch and capture use the same
edge. Hold at ff, the memories' input hold included, is therefore no harder
at 90 MHz, but the layout is new, so it is measured again. Shift mode keeps
its 50 ns.

Memory paths
~~~~~~~~~~~~

SRAM read data leaves after the falling edge and is registered at the next
rising edge, so the read path has half a period. At 11.111 ns that leaves
5.556 - 0.53 (derated clock-to-output) - 0.375 (uncertainty) - 0.44 (setup) =
4.2 ns for the wire and for any lateness of the memory's clock pins. The
path loses only 0.694 ns, and at 80 MHz no read path was below the block's
worst slack of +0.978 ns (run signoff-5), so each keeps at least +0.28 ns.
The read data registers stay at the band edge, since placing them in the
channels beside the macro faces overflowed global route (see Floorplan). The
grade's run records name the worst half-cycle read paths with their slack.

The clock gates' enables kept more than 3.8 ns at 80 MHz and keep about
2.4 ns at 90 MHz. The address, write and mask registers launch into the
memory's rising edge with more than 4.5 ns to spare at 80 MHz, and about
3.1 ns at 90 MHz. Neither needs a target of its own.

Clock tree
~~~~~~~~~~

The chip balances its clock tree to the block's insertion delay as the
integration notes give it, and for release 1.1 they give 3.60, 1.96 and
1.27 ns for ``core_clk`` and 1.73, 0.95 and 0.61 ns for ``reg_clk`` at ss, tt
and ff (run signoff-5). A drop-in replacement must keep them, so in
functional mode the mean insertion of both clocks at the registers must stay
within 3% of release 1.1's at every corner, about 0.11, 0.06 and 0.04 ns for
``core_clk``. The clock report takes release 1.1's means from release 1.1's
final layout, measured with the same script at 12.5 ns. That layout is ECO
1's, whose ``core_clk`` read 3.62 ns at ss in the sign-off (run
eco1-signoff-1).

.. list-table:: Mean insertion at the registers in functional mode (ns)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``, release 1.1 as published (run signoff-5)
     - 3.60
     - 1.96
     - 1.27
   * - ``core_clk``, release 1.1's final layout (the clock report's
       reference)
     - 3.551
     - 1.920
     - 1.241
   * - ``reg_clk``, release 1.1 as published (run signoff-5)
     - 1.73
     - 0.95
     - 0.61
   * - ``reg_clk``, release 1.1's final layout (the clock report's
       reference)
     - 1.702
     - 0.920
     - 0.595

A shorter tree is not wanted. The port budgets count from the block's own
mean clock arrival, so neither sign-off configuration sees a change of
insertion. With a tree 0.3 ns shorter the block's registers would clock
0.3 ns before the neighbours', every input path would lose 0.3 ns at the
chip, and the ready and output paths would reach the neighbours' registers
0.3 ns early, against their hold. The gain would be small, because OCV on
the two unshared branches costs 10% of their length, about 0.03 ns for
0.3 ns of tree. The release 1.0 aim of 3.3 ns (see Clock tree targets)
therefore does not apply to the grade, while the skew targets do. The same
script builds the tree for the new placement, and the clock report (``make
clock_report``) checks the insertion at ss, tt and ff on the final layout.
Shift mode is reported but not held to release 1.1's figures.

The tree builder's insertion moves with the placement, by several tenths of a
nanosecond between layouts with the same settings. We take leaf clusters of
250 um, which gave the grade's placement a tree within 1.1% of release 1.1's
at every corner (run grade-1). After detailed routing a trim step
(flow/clock_trim.tcl) times the block with the clock report. A clock that
lies more than a third of the tolerance early gets a clock cell ahead of the
core root, and ``reg_clk`` may get another size or place of its port buffer,
whichever comes nearest to release 1.1's mean. A late ``core_clk`` cannot be
mended there, and the clock report then fails. On the released layout both
clocks lay within a third of the tolerance, so the trim changed nothing.

Cell area
~~~~~~~~~

The die is fixed, so the grade gets a budget of standard-cell area. The
floorplan check held release 1.1 to 49.0% (the 48% target and its 1%
tolerance), which is 325,743 um2 of cells in the 664,781 um2 that the macros
leave in the core. Release 1.1 has 323,582 um2 (run eco1-signoff-1), so only
0.67% was left, about 82 scan flops, for a resynthesis at a 12.5% shorter
period and the repair of three failing groups. The grade's final
standard-cell area is therefore allowed up to 339,800 um2, 5% over release
1.1 and 51.1% of 664,781 um2. The floorplan check holds the grade to that
budget, and the floorplan check's bad case shows it failing above. The die
stays at 2,606,880 um2, within the goal of 2,615,000 um2. The specification's
48% remains the rule by which the outline was fixed at RTL freeze, and the
outline does not move.

Power
~~~~~

Power rises with the clock. Release 1.0 takes 126.3 mW at the workload at
80 MHz, 73.6 mW of it in the memories counted as in section Power (run
signoff-5). The logic and the Liberty part of the memories scale with the
clock, and so would the specification's 5 mW per memory, to 5.625 mW. That
gives roughly 140 mW at 90 MHz, about 80 mA. The limits fix 5 mW per memory,
and the power and IR checks of both sign-off configurations use it. With the
scaled figure the ten memories add 6.25 mW to the sign-off figure at 90 MHz,
and the static IR drop goes from 0.56 mV to about 0.63 mV, against 36 mV.
Run grade-1 measured 136.9 mW and 0.46 mV with the locked 5 mW, so the
scaled figures come to about 143.2 mW and 0.48 mV. These scaled figures are
estimates. We run no second IR analysis with them,
since it would repeat the sign-off command's own check for a drop about 57
times inside the limit.

Results
~~~~~~~

.. list-table:: Release 2.0 against its budgets (run grade-1)
   :header-rows: 1

   * - figure
     - budget
     - release 2.0
   * - setup, func, ss, at 11.111 ns
     - 0 or more
     - +0.019 ns
   * - setup, func, ss, at 12.5 ns
     - 0 or more
     - +1.408 ns
   * - setup, shift, ss
     - 0 or more
     - +21.538 ns
   * - worst setup of the pixel, coefficient and output interfaces at
       11.111 ns
     - 0 or more
     - +0.240, +0.340,
       +0.227
   * - worst half-cycle read at 11.111 ns
     - +0.28 or more
     - +3.253 ns (``u_reorder.banks[1]``, ``dout1[25]`` to ``rdata1[25]``)
   * - hold, ff
     - 0 or more
     - +0.120 ns
   * - mean insertion of ``core_clk`` at ss, tt, ff
     - within 3% of release 1.1's
     - 3.576, 1.939,
       1.254
   * - mean insertion of ``reg_clk`` at ss, tt, ff
     - within 3% of release 1.1's
     - 1.707, 0.927,
       0.599
   * - standard-cell area
     - 339,800 um2 or less
     - 331,540 um2 (49.87%)
   * - power at the workload, 90 MHz, memories at 5 mW
     -
     - 136.9 mW
   * - static IR drop, 90 MHz, memories at 5 mW
     - 36 mV
     - 0.46 mV

Release 2.1, spare cells
------------------------

Release 2.0 has no spare cells, so any fix to a taped-out chip would need a
new set of base masks, as ECO 1 did. Release 2.1 is release 2.0 with spare
cells spread over the logic, so that a later fix can be made in the metal and
via layers alone. The RTL is release 2.0's and synthesis gives release 2.0's
netlist. The spares are added by the layout flow, like taps and scan, and the
die, pins and pin order, macro places, channels and power grid are release
2.0's. Both sign-off configurations, 90 and 80 MHz, are held as before.

Spare groups
~~~~~~~~~~~~

Each group holds 17 cells, all on the approved list. The mix covers the fixes
we expect after tape-out: a sticky flag, a changed condition, an inverted or
muxed select, a register on a long wire or a held register.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``sdfxtp_1``, ``sedfxtp_1``
     - 1 each
     - a new register; the second has the enable of the design's held
       registers
   * - ``mux2_2``, ``nand2_2``, ``nand3_2``, ``nor2_2``, ``inv_2``,
       ``a21oi_2``, ``o21ai_2``, ``xor2_2``
     - 1, 2, 1, 2, 2, 1, 1, 1
     - new logic
   * - ``buf_4``
     - 2
     - repeaters on a long new wire
   * - ``diode_2``
     - 1
     - an antenna diode on a new net
   * - ``conb_1``
     - 1
     - the group's tie, with a free site on each side

A group is 137 sites wide in all, 171.4 um2, and is laid out in three rows:
the flops in the middle row, the other cells above and below. Each row's part
goes to the nearest run of free sites between the taps. The tie has a free
site on each side with spare cells beyond, so no logic cell can abut it
(a ``conb_1`` beside some cells breaks npc.2). 36 groups take 612 cells,
6,170.9 um2.

Places
~~~~~~

32 groups stand in the band in two rows of 16, at a quarter and three
quarters of its height (536.4 and 627.7 um), on columns 139.4 um apart across
the core. Every logic cell of the band is then within about 115 um of a
group, as a Manhattan distance. A group whose span comes within 10 um of a
channel, where the channel's wires and the clock trunk enter the band, moves
along the band until it is clear: columns 0, 3, 6 and 9 move by +7.1, +52.6,
-13.0 and -1.0 um. Within 20 um of its point each group then takes the spot
where global placement left the least cell area under it, so that
legalization moves the least logic.

Four groups stand outside the band, in the two westmost channels, south and
north, just beyond the soft blockage over each mouth (about 45 um from the
band). The coefficient capture registers stand at the southern mouths of
these channels and the register port and scan logic at the northern ones,
with the ports' buffers along the channels. An earlier layout had these four
groups at the far ends of the channels, by the ports. Their flops then hung
the clock tree and the scan chains on branches of about 470 um, with 3.0 mm
more scan wire than at the mouths.

Connections
~~~~~~~~~~~

Every gate input and the diode are tied low to the group's ``conb_1``, and
the gate outputs are left open. The flops take D low and scan enable from
``scan_en``, the enable flop's DE is tied high, and both load 0 on every edge
and are known after reset. The scan stitch after placement puts them into
the eight chains like every other flop, so each chain grows by 9 flops. They
are sinks of ``core_clk``'s ungated tree (see Clock tree below), so a change
that uses a spare flop needs no tree or chain change, only its D and its
loads.

The groups are placed after global placement and fixed where they stand, so
detailed placement legalizes the logic around them and no later stage moves
them. The gates, the tie and the tie nets are marked so that repair neither
sizes nor removes them. The flops are not marked, because a marked flop
stops the tree builder. The spare check holds every spare's cell and place
from the stage to the final layout instead.

The instances are named ``spare_<column>_<row>_<cell>_<n>``. Columns run 0 to
15 from west to east (a channel group takes the nearest band column), rows 0
(south of the band), 1 and 2 (the band) and 3 (north of it), and ``n``
counts the cells of one type in a group from 0. The tie nets are
``spare_<column>_<row>_lo`` and ``_hi``.

A later metal-only change may use ``mcon``, ``met1`` to ``met4`` and the vias
between them. Wells, implants, diffusion, poly, ``licon``, ``li1``, ``via4``
and ``met5`` are base layers and stay as taped out. Every tie net runs on
``met1`` and above, with no ``li1`` wire, so a change can cut a tie and
connect the input in the changeable layers.

Budgets
~~~~~~~

Every target of release 2.0 holds. The logic, every cell but the spares,
keeps its budget of 339,800 um2. The spares are budgeted on top, at most
6,200 um2 for the 36 groups of 171.4 um2 (6,170.9 um2), and the whole at most
346,000 um2, 52.0% of the 664,781 um2 that the macros leave. The floorplan
check holds all three on the placed and the final layout. Global-route
overflow against the adjusted capacity is to stay no worse than release
2.0's 576 tracks at the same settings.

Reach of a spare
~~~~~~~~~~~~~~~~

A metal-only change that takes a signal through a spare adds two wires to
the path. The base driver also drives the wire to the group and the spare's
input pin, and the spare drives a like wire back to the sink. We size the
detour at the full reach of 115 um. The flow estimates signal wires on met1
at 0.1724 fF/um, so the wire is 19.8 fF, and with the spare's input pin the
base driver sees 22.3 to 29.2 fF more. A metal-only change cannot resize
that driver. We take ``nand2_1``, the most common cell of the netlist, as
the typical base driver. In the ss Liberty, with two sinks of its own and
the input slew of a chain of like cells (0.104 ns), it slows by 0.0118 ns
per fF, and its output slew reaches 0.45 to 0.55 ns. The spare gate takes
that slew into 22.2 fF, the wire back and one ``nand2_1`` input. Each delay
is the worst arc and edge of the cell, interpolated in the Liberty tables
(scripts/spare_reach.py).

.. list-table:: Detour at 115 um, ss
   :header-rows: 1

   * - spare
     - added load (fF)
     - base driver (ns)
     - spare (ns)
     - detour (ns)
   * - ``inv_2``
     - 24.43
     - 0.287
     - 0.345
     - 0.632
   * - ``nand2_2``
     - 24.44
     - 0.287
     - 0.394
     - 0.681
   * - ``buf_4``
     - 22.33
     - 0.263
     - 0.460
     - 0.722
   * - ``nand3_2``
     - 24.54
     - 0.288
     - 0.461
     - 0.749
   * - ``nor2_2``
     - 24.51
     - 0.288
     - 0.561
     - 0.849
   * - ``o21ai_2``
     - 24.87
     - 0.292
     - 0.620
     - 0.912
   * - ``a21oi_2``
     - 24.88
     - 0.292
     - 0.630
     - 0.922
   * - ``xor2_2``
     - 29.22
     - 0.343
     - 0.664
     - 1.006
   * - ``mux2_2``
     - 23.08
     - 0.271
     - 0.927
     - 1.198

The spare alone takes 0.35 to 0.93 ns, about 0.6 ns for a typical gate, and
the slower base driver adds about 0.3 ns to each. We take the median over
the nine types, 0.85 ns, as the typical detour and 1.20 ns (``mux2_2``) as
the largest. ``make spare_reach`` reads the final layout's 90 MHz path group
report at ss and lists every group with its worst setup slack and whether it
lies below either detour. A fix through a spare at full reach in a listed
group needs a nearer spare or slack from elsewhere, so there a metal-only
change keeps 80 MHz only, or base masks are needed for 90 MHz. The release
record and the integration notes carry the list. From release 3.0 on, the
report times the groups on the sign-off's 90 MHz parasitics and fails where
a group of release 2.1's list lost slack or another group fell below the
largest detour (Release 3.0, Reach of a later change).

Clock tree
~~~~~~~~~~

The mean insertion of both clocks must stay within 3% of release 1.1's at
ss, tt and ff (see Release 2.0, Clock tree). The spare groups move the
logic, so the tree is built anew, and the release 2.0 settings landed it late
in every trial layout with spares: ``core_clk`` 3.69 to 3.96 ns at ss against
3.551, ``reg_clk`` up to 1.92 against 1.702 (run spares-1). The trim after
routing can only add delay. Four changes to the tree's structure bring both
clocks under release 1.1's, from where the trim can add what is missing:

- The tree is built without the spare flops. Given to the builder, the 36
  pairs took 17 to 33 leaves of their own with their branches and up to
  10 mm of clock wire in the band. Joined to existing leaves, they pushed 81
  to 200 registers over the clock slew limit at tt, since the builder leaves
  every leaf close to it. Once the tree is built, each group's two flops get
  a leaf buffer of their own (``clkbuf_2``), fed from the net that drives the
  ungated leaf with the register nearest to them, so they stand as deep in
  the tree as their neighbours.
- Every clock net above the registers takes the builder's rule of double
  width and spacing. On one placement the routed ``core_clk`` tree then came
  0.15 ns earlier at ss than on plain wires.
- The test clock mux goes into the tree at full strength (``mux2_8``, the
  size that repair gave it in every layout). At its RTL size the builder put a
  level of its own behind it in some layouts, 0.45 ns at ss, which left
  ``reg_clk`` 6 to 13% late.
- The trim sets ``reg_clk`` by the size of the mux and then of the buffer at
  the port, each timed on the extracted wires by the mean arrival at the
  register port. A size changes no wire, so the timing is exact. Buffers of
  other places on the 300 um from the port to the mux, timed on estimated
  wires, had read up to 0.28 ns off once routed on the wider clock wires.

``core_clk`` keeps its trim, a clock cell ahead of the root, and either trim
keeps no cell where every candidate lands farther from release 1.1's mean
than the tree as it stands.

Timing closure
~~~~~~~~~~~~~~

In the band the repair on global routes rebuilt logic wherever the global
routes came out slower than the tree's estimates, which raised the overflow
by 10 to 70% and twice stopped global routing (GRT-0232). It is left out.
The repair behind the tree, the last one before routing, keeps a setup margin
of 0.15 ns instead. On one placement and tree it left -0.21 ns after routing
where 0.3 ns left -1.17 ns (the router's own extraction), and 0.6 ns stopped
global routing. The timing ECO after routing uses the router's own repair of a
routed block, which repairs on extracted wires, routes the changed nets and
takes back a round that loses. Its plain repair on extracted wires had taken
back every step on misses of 0.25 to 0.6 ns. The ECO then holds two kinds of
net that no repair looks at to their design rules: clock nets over the slew
limit get a clock buffer beside their driver (an SRAM clock gate legalized
160 um from its place had left 1.04 ns on its leaf net), and the nets of
``scan_en`` and ``test_mode`` get a design rule repair with their case
analysis lifted.

Results
~~~~~~~

.. list-table:: Release 2.1 against its budgets (run spares-1)
   :header-rows: 1

   * - figure
     - budget
     - release 2.1
   * - setup, func, ss, at 11.111 ns
     - 0 or more
     - +0.189 ns
   * - setup, func, ss, at 12.5 ns
     - 0 or more
     - +1.578 ns
   * - setup, shift, ss
     - 0 or more
     - +21.905 ns
   * - hold, ff
     - 0 or more
     - +0.074 ns
   * - worst half-cycle read at 11.111 ns
     - +0.28 or more
     - +2.537 ns (``u_reorder.banks[2]``, ``dout1[25]`` to ``rdata1[25]``)
   * - mean insertion of ``core_clk`` at ss, tt, ff
     - within 3% of release 1.1's
     - 3.629, 1.940, 1.259 ns (+2.19%, +1.00%, +1.44%)
   * - mean insertion of ``reg_clk`` at ss, tt, ff
     - within 3% of release 1.1's
     - 1.659, 0.894, 0.585 ns (-2.49%, -2.84%, -1.62%)
   * - logic cell area
     - 339,800 um2 or less
     - 327,061 um2
   * - spare cell area
     - 6,200 um2 or less
     - 6,171 um2 (36 groups, 612 cells)
   * - whole cell area
     - 346,000 um2 or less
     - 333,232 um2 (50.13%)
   * - global-route overflow against the adjusted capacity
     - 576 tracks or less
     - 1,219 tracks on 801 edges (missed, open)
   * - scan chains
     - eight within 10%
     - 557 to 558 flops, the spare flops among them
   * - power at the workload, 90 MHz, memories at 5 mW
     -
     - 136.3 mW (the spares about 0.5 mW)
   * - static IR drop, 90 MHz, memories at 5 mW
     - 36 mV
     - 0.59 mV

Release 2.2, STATUS.STALLED in metal
------------------------------------

Release 2.2 is the first change made in the metal and via layers alone on
release 2.1, the tape-out base. It adds ``STATUS`` bit 14 ``STALLED``, a sticky
flag that shows the chip's controller that the framer held the output
(``out_valid`` at 1 and ``out_ready`` at 0 at a ``clk`` edge), since the row
latency of 16 cycles is only promised without backpressure. The interface
specification gives its exact edges (section Output stall flag). Every other
port and register behaves as in release 2.1 in every cycle. The masks to
re-cut are ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3``, and no
cell, fill included, is added, removed, resized or moved.

Function and RTL
~~~~~~~~~~~~~~~~

The RTL stays as released in 2.0 and 2.1. The change is eco/rtl.patch, which
make applies to a copy, written register for register as the spares build
it:

- ``pcc_remap`` registers the stall condition (``out_valid`` and not the
  queue's take signal) in one register without reset beside the output
  queue. It is the one register on the long wire, so the flag follows a
  stall by two edges. After reset it is 0 from the second edge on, since
  ``out_valid`` is then 0.
- ``pcc_regs`` holds the flag as a register with a load enable: it loads on
  a stall, a clear (a ``STATUS`` write with bit 14 at 1) or the core reset,
  and takes the stall unless in reset, so a set in the cycle of its clear
  wins. The reset is written as a statement of its own (review T4).
- The read of ``STATUS`` returns the flag in bit 14.

The model and the testbench get patches of their own (eco/model.patch,
eco/tb.patch), and the stall runs of the ECO are tests of the patched bench.

Spares and tapped nets
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (flow/eco2.tcl) finds every spare and tapped net by query and
names them in its connection report. It uses 20 spares in 12 groups:

.. list-table::
   :header-rows: 1

   * - group
     - spares
     - function
   * - ``spare_14_1``, by ``out_valid``'s register
     - ``xor2_2``, ``sdfxtp_1``, ``buf_4``
     - stall condition (``out_valid`` xor take), its register, the first
       repeater
   * - ``spare_13_1``, ``12_2``, ``10_2``, ``9_1``, ``7_1``, ``6_2``,
       ``5_2``, ``3_2``
     - one ``buf_4`` each
     - repeaters on the 1.77 mm to the register file
   * - ``spare_1_2``, by the ``STATUS`` write decode
     - two ``buf_4``
     - repeat the write decode and ``access_wdata[14]`` towards the flag,
       taking over their base loads east of the group
   * - ``spare_2_2``, by ``read_data[14]``
     - ``nor2_2``, ``inv_2``, ``o21ai_2``, ``a21oi_2``, ``sedfxtp_1``,
       ``buf_4``, ``mux2_2``
     - the flag (D and DE), its clear, the ``STATUS`` read select's buffer
       and the read join

The flag's register loads on DE = stall or clear or reset and takes
D = stall and not reset. With quiet = not stall and not reset (a ``nor2``),
DE is ``o21ai`` (write decode low, ``access_wdata[14]`` low; quiet) and D is
``a21oi`` (quiet and the group's high tie; reset), which is not (quiet or
reset). The read join is a ``mux2`` in front of ``read_data[14]``: with the
``STATUS`` read select at 1 the base's next value of bit 14 is 0, since its
AND terms select other addresses, so the mux gives the flag there and the
base value everywhere else.

The tapped nets are ``out_valid``'s register output, a copy of the take
signal behind two inverters (review T1), the ``STATUS`` write decode (the
nand2 shared by five flags' clear terms), ``access_wdata[14]``'s buffered
copy, the core reset's local inverter in ``pcc_regs`` (high in reset, never
the trunk), the ``STATUS`` read select (the term that joins ``COEF_ALIGN``
into bit 13) and the next value of ``read_data[14]`` (review T3). The spare
registers stay in their chains and on their own leaf buffers.

Routing
~~~~~~~

The stage cuts the used spares' inputs from their ties and routes only the
new and changed nets in a design read from DEF, in which every other net is
held as special wiring (held route), on ``met1`` to ``met4``. Antennas are
mended by the router's layer jumps within ``met4``; the check after the route
passes, so no spare diode is used. A joined pin that the held wires shut in
frees the held nets on ``met1`` over it, then on ``met2``; a violation that
names a held net frees that net. The route of release 2.2 frees one held
net, for a spacing violation against the tapped copy of the take signal, 40
in all with the 39 that the change needs.

The slew limit of 0.5 ns at ss decided most of the layout. The band's
``met1`` and ``met3`` are full, so the new wires detour to about 1.8 times
their span, and a ``buf_4`` drives about 280 um of span (120 fF) within the
limit. The repeaters stand in the band groups of the chain whose longest
span is shortest for their number; nine buffers keep the longest span at
265 um. The weak base drivers that the change taps (an ``inv_2`` for the read
select, a ``nand2_2`` for the write decode, an ``a221o_1`` for bit 14's next
value) each missed the limit on a branch of 60 to 90 um to ``spare_2_2`` that
the router took round the register file at two to three times its length.
Two measures close it: a spare buffer takes over all the base loads of such
a net, so that the base driver sees only the short way to the buffer, and a
tapped base net whose pins span under 300 um gets a guide box over its pins
in place of the global router's guides, which count the held wires as full
gcells.

Timing
~~~~~~

The stall register captures ``out_valid`` xor take at the east, so the long
wire has a whole cycle: its setup slack is about 3.5 ns at 90 MHz. The take
signal's copy was chosen for its setup slack (+0.88 ns against +0.35 ns on
the layout tool's extraction for the other copy, which leads the
``out_ready`` group's worst path). The ``out_ready`` group's worst path
loses 9 ps on the layout tool's extraction (+0.344 to +0.335 ns). Hold at
ff is met on every new path against the spare registers' own leaves, the
least being +0.294 ns from ``out_ready`` to the stall register. Run eco2-1
gives the paths before and after.

Causes left in the taped-out base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change cannot mend what lies in the base layers. These are left
in release 2.1 for the next base change:

- An SRAM clock gate was resized after the tree was built and legalized 160
  um from its place, which left 1.04 ns of slew on its leaf net. Release 2.1
  mends it with a clock buffer beside the gate (the timing ECO), not at its
  cause: the gate should be sized before the tree, or held in place when it
  is resized.
- ``reg_clk``'s mean insertion is 2.84% below release 1.1's at tt, against the
  3% bound (G1), set by the size of the test clock mux and the port buffer.
- Global routing of release 2.1 ends with 1,219 tracks over the adjusted
  capacity against release 2.0's 576 (signoff/pending), so the band's
  ``met1`` and ``met3`` are full, which makes every metal-only change detour.

Release 3.0, power recovery on a new base
-----------------------------------------

Release 3.0 is the next full mask set after release 2.2: release 2.2's
function with the frame marker and ``STATUS.STALLED`` as ordinary parts of
the RTL, at least a tenth less logic power at the sustained workload, and
the causes that release 2.1 left in its base mended. It stays a drop-in for
release 2.2 in the chip: the same die, pins and pin order, macro places and
orientations, met5 straps, port budgets and clock insertion window.

Function
~~~~~~~~

The RTL is release 2.2's patched RTL, and a power change may alter only
what happens inside the block. The testbench is release 2.2's whole bench
(the released tests, the marker runs and the stall runs in one file). The
sign-off command takes twelve runs in the design's bench, so the design's
bench holds ten released runs, ``marker_errors`` and ``stall_resets``, and
the other nine stand in both configurations' extra bench and in make
signoff's own runs (review P1). A lockstep run of release 2.2's RTL, taken
from its commit with its patch, against the head compares every output in
every cycle on random stimulus with backpressure, resets, malformed input
and register traffic; the lockstep against release 1.0 leaves ``STATUS``
bit 14 out (P4).

Power target
~~~~~~~~~~~~

The target is the sign-off command's ``power_mw`` at the sustained workload
(the testbench's ``workload`` run, seed 1, over the whole run), at most
release 2.2's less a tenth of release 2.2's logic power (``power_mw`` less
``macro_power_mw``). Run power-1 measured release 2.2:

.. list-table::
   :header-rows: 1

   * - period
     - release 2.2
     - memories
     - logic
     - target
   * - 12.5 ns
     - 127.088 mW
     - 73.589 mW
     - 53.499 mW
     - 127.088 - 5.350 = 121.738, goal 121.73 mW
   * - 11.111 ns
     - 136.282 mW
     - 76.370 mW
     - 59.912 mW
     - 136.282 - 5.991 = 130.291, goal 130.29 mW

The memories' figure holds the specification's fixed 5 mW each, and a
saving anywhere counts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

At 12.5 ns the flops take 19.0 mW, 4.3 uW a bit, and are clocked in every
cycle unless a gate stands ahead of them. The output queue's 896 bits take
3.8 mW, and its six entries behind the head never load in the workload,
since ``out_ready`` stays 1 there: only the head takes each word. The pixel
and coefficient queues' 400 bits take 2.2 mW, and each of their two entries
loads in every other word. The memories' 23.6 mW beyond the fixed figure is
their clock pins' energy, 9.59 pJ an edge on each of ``clk0`` and ``clk1``
whatever ``csb`` is. The table and reorder memories are clocked in 93 to 95%
of the cycles with both ports in use, so gating their ports apart would save
little. Repair buffers take 16.4 mW, most of it the switching of the long
wires they drive, which would stay with any other driver. The clock tree
takes 8.3 mW.

Power changes
~~~~~~~~~~~~~

Two changes were made, and both paid.

The queue entries that load rarely run on clock gates of their own. The
output queue's six entries behind the head (``pcc_remap``) each get a gate
whose enable is the entry's load condition (a new word or a shift), and
their registers lose the load-enable mux, since the gate already holds them.
The pixel and coefficient queues' two entries each (``pcc_input``) get a gate
on their write condition. Every gate goes through the clock-gate wrapper
with ``scan_en`` as its test enable, so the entries shift with the chains.
tests/gate_checks.sv, bound into both units, asserts in every cycle that
each gate is open exactly when release 2.2's RTL loads the registers behind
it (the load conditions are written there as release 2.2 has them, not
taken from the gates), and make gate_checks runs it on the workload, a
backpressure run and a stall run, in which every gated entry loads. The
lockstep against release 2.2 passes on every output in every cycle. At
placement, on the layout tool's power with the workload's activity (make
stage_power), the block takes 110.9 mW against release 2.1's 116.5 mW on
the same placement stage, the flops 14.5 mW against 19.3 mW.

The clock tree settings changed for the insertion window (below), not for
power; the tree ends with 725 buffers against 759 with release 2.1's settings
on the same netlist, and takes 0.21 mW less than release 2.2's.

At the sign-off (runs power-2 and base3-2) release 3.0 took 120.29 mW at
12.5 ns and 128.64 mW at 11.111 ns, 1.44 and 1.65 mW under the goals: the
logic power falls by 12.7% at both periods. The final layout (run base3-3,
four cells sized up for the coefficient inputs' reach) takes 120.30 and
128.65 mW. The flops lose 4.7 mW, the
repair buffers 2.3 mW (most of it on the pop's fanout to 768 load enables,
which is gone), the clock tree 0.21 mW, and the other logic gains 0.48 mW for the
muxes that choose between a new word and a shift in each gated entry.

Levers looked at and not taken: separate gates for the two ports of each
memory (both ports are busy in 93 to 95% of the cycles), and downsizing or
taking out repair buffers, which neither target needs and which would spend
the slack that a later metal-only change needs (review P6).

Clock cells and the insertion window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean insertion of ``core_clk`` and ``reg_clk`` in functional mode
stays between 3% below and 2.2% above release 1.1's at ss, tt and ff: the
specification's 3%, less on the late side the 0.8% by which release 2.2's
held route moved ``reg_clk`` (review P2). The clock report holds that window
and is seen to fail at +2.25% and -3.05% and to pass at +2.15% and -2.95%.

The gated queue entries at the far east end of the band, 1.8 mm from the
``clk`` pin, made the tree builder's timing-driven tree two levels deeper
and 4.5% late, and no setting of leaf clusters, skew bound or buffer list
put it inside the window (run base3-1). Built without timing, with leaf
clusters of 350 um and a leaf slew aim of 0.15 ns, it lands 1.2% late at ss
on the final layout. The trim after routing can only add delay, in steps of about 5.6% at
the ``core_clk`` root, so a tree that lands inside the window is left as it
is. ``reg_clk``'s registers hang from the test clock mux. A buffer that the
builder put alone behind the mux added a level of 0.45 ns at ss, so it is
taken out after the tree, and the trim then chooses among the sizes of the
mux, of the port buffer and of the register port's leaf buffers the one
that lands inside the window nearest its middle.

Clock gates are sized before the tree: the SRAM gates get sdlclkp_4 and the
test clock mux mux2_8 (review P5). The spare groups' leaf buffers are
clkbuf_4, since they stand beside their feed net and drive the way to the
flops. Every clock cell is FIRM from the tree's
last step, so each later legalization moves logic aside. A clock cell
resized or added after it (the memory branches' clkbuf_8, the spare
groups' leaf buffers, the trim's cells) goes on the free site nearest its
origin. The places are recorded at that step, and make clock_places holds
the final layout to the record, lists the trim's cells and fails on one
moved cell. The timing ECO no longer puts a buffer beside a gate to mend
its slew; it stops the flow instead.

Routing room
~~~~~~~~~~~~

Global routing of release 3.0 ends with 411 tracks over the adjusted
capacity against release 2.1's 1,219 (make overflow, which fails above
1,219): the pop no longer fans out to 768 load enables. The room for a
metal-only change is measured directly (review P3): release 2.2's change,
with the same kinds of spare group, repeater chain and tap, is routed as a
trial on a copy of the routed base (make trial_route, flow/trial.tcl), and
its report gives the nets routed, the worst slew at ss and each new net's
wire against its span. On release 3.0's layout it does not close: 43 nets
against 40 and 0.746 ns against 0.5 (0.722 ns on run base3-2's layout),
because repair left no buffered copy of the take signal by the east group,
so the trial taps the take signal itself, an inv_1. It stays listed
(signoff/pending, run base3-3). New nets
of 50 um or more route at 1.05 to 2.07 times their span, against 1.6 to 3 in
release 2.2.

Reach of a later change
~~~~~~~~~~~~~~~~~~~~~~~

No downsizing or buffer removal was made. On the sign-off's extraction at 90
MHz the groups that release 2.1's reach list names keep more slack than in
release 2.1 (run spares-1): internal +0.725 ns (+0.188), reorder to gap
+0.735 (+0.258), ``out_ready`` +0.572 (+0.474), pixel inputs +0.847
(+0.747) and coefficient inputs +0.987 (+0.879), and no other group falls
below the largest detour (make spare_reach, which times the groups on the
sign-off's parasitics and fails against flow/reach_release21.txt, run
base3-3).

The coefficient inputs first fell to +0.717 ns (run base3-2): their worst
path now ends at the new gate of a coefficient queue entry, whose clock
comes from the tree 1.77 ns before the port's reference register and whose
enable is due 0.4 ns before it, and repair does not work on a path that
meets its margin. The timing ECO on the extracted wires reads their input
delay 1.1 ns later than the constraints (flow-only; the sign-off and the
views read the constraints as they are), and sizes up four cells of that
path, with the tree, the routing and the insertion unchanged. Two other
attempts were taken back (run base3-3): the later budget in every repair
moved the whole layout and ``reg_clk`` out of the insertion window, and the
coefficient gates at the cell that drives their enable rebuilt the tree
and took 0.4 ns from the internal paths for 0.03 ns on the coefficient
inputs.

Unchanged
~~~~~~~~~

Die, pins and pin order, macro places and orientations, met5 straps and port
budgets are release 2.2's, and the abstract's outline and pins equal release
2.2's (make lef_compare). The spares are release 2.1's 36 groups of 17 with
their names and mix and 72 flops in the chains, placed by the same stage.
