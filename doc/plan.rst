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

The block is built and closed at a core clock of 11.111 ns (90 MHz), and the
same layout is signed off at 90 MHz and at the specification's 80 MHz. The
coefficient frame marker, the output stall flag ``STATUS.STALLED``, clock
gates on the queue entries and 36 groups of spare cells for later metal-only
changes are ordinary parts of the RTL and the flow. The figures below are
those of release 3.0 (commit 0fd9af0, run base3-3) unless a line names
another run. The ports, registers and every outcome that can be seen from
outside are in the interface specification (doc/interface.rst), and section
History gives the releases in order with the runs that hold their figures.

Data flow
---------

Pixel words (``LANES`` counts of 12 bits) and coefficient words (``LANES``
gains and masks of 16 bits) come in on the west side. Each stream has its own
two-word queue with its ready straight from a flop, and each queue entry runs
on a clock gate of its own that opens only in a cycle that writes it. The
coefficient queue keeps the frame marker (bit 13 of coefficient word 0)
beside each entry. The input gives every accepted pixel word its raw row and
word number. The join pairs the head pixel word, or a pad word, with the head
coefficient word, checks the marker while ``MARKER`` is set (interface
specification, section The marker check) and loads the join register. That
register feeds every lane and addresses the table copies directly.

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
seven-entry queue, whose head drives the output ports on the east side. The
remap stage also registers the stall condition (``out_valid`` at 1 and the
queue not taken) for ``STATUS.STALLED``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``pcc_input``
     - pixel and coefficient queues with a clock gate on each entry, frame
       marker beside each coefficient entry, join with the marker check,
       frame and row position, malformed-row handling, ``HOLD``, count of
       output words owed and the row-end hold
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
       ``out_last``, seven-entry output queue with a clock gate on each of
       the six entries behind the head, stall register
     -
   * - ``pcc_regs``
     - register port on ``reg_clk``, four-phase crossing to the core,
       control (``MARKER`` among it), status (``COEF_ALIGN`` and ``STALLED``
       among it) and geometry registers, table window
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
table shows. Packing is a few fixed multiplexer settings decoded from the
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

The six entries behind the head load only while words wait, which never
happens while ``out_ready`` stays 1. Each runs on a clock gate whose enable
is the entry's load condition (a new word or a shift), so its registers need
no load-enable multiplexer and the take signal no longer fans out to 768
load enables (run power-2).

Output stall flag
~~~~~~~~~~~~~~~~~

``pcc_remap`` registers the stall condition (``out_valid`` and not the
queue's take signal) in one register without reset beside the output queue.
It is the one register on the long wire to the register file, so the flag
follows a stall by two edges, and after a reset it is 0 from the second edge
on, since ``out_valid`` is then 0. ``pcc_regs`` holds ``STALLED`` as a
register that loads on a stall, on a clear (a ``STATUS`` write with bit 14
at 1) or in the core reset, and takes the stall unless in reset, so a set in
the cycle of its clear wins. The exact edges are in the interface
specification, section Output stall flag.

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
the worst latency it saw with each run, 15 cycles in every run at both
periods (runs/signoff.csv, run base3-3).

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
cycles, which the testbench's workload run measures at both periods
(runs/signoff.csv, run base3-3).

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

At 90 MHz the frame bound of 69,905 cycles takes 776.7 us, against 873.8 us
at 80 MHz.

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
register port, which is 88 flip-flops on ``reg_clk`` (50 ns, asynchronous).
The layout is closed with ``core_clk`` at 11.111 ns (90 MHz), and the same
layout is also timed at the specification's 12.5 ns (80 MHz). The register
port crosses to the core with a four-phase handshake. The request and
acknowledge levels pass through ``pcc_sync``, and the address, write data,
write flag and read data are held stable in registers without reset while
they cross. Only the port's side of the handshake is reset. The core's copy
of the request has no reset, and its acknowledge level falls only once that
copy has fallen, with nothing acknowledged while the core is in reset. A
core reset alone then never loses an acknowledge that the port has not yet
seen, nor makes a request that the port still holds look new, so every
access is carried out exactly once.

Clock gates with a test enable (sky130_fd_sc_hd__sdlclkp) gate each lane's
data registers, the reorder write registers, each memory's clock, each
memory's read data registers, both entries of the pixel queue and of the
coefficient queue, and the output queue's six entries behind the head. Every
gate goes through ``pcc_clock_gate`` with ``scan_en`` as its test enable, so
the entries behind it shift with the chains. Release 3.0's layout holds 45
clock gates (run power-2). The valid bits that open the gates run on the free
clock.

Both resets are synchronized on assertion and on release. The plan first had
an asynchronous assertion, but a falling ``rst_n`` close to a clock edge would
then change memory pins or a clock gate's enable inside the setup window and
could write a wrong table word. With the assertion synchronized, every
register that drives a memory pin or a clock gate enable is reset through its
data input, and the path is timed like any other. The minimum reset length
of 200 ns covers the two synchronizer stages of both clocks, and a table
access that a port reset cuts finishes in the core within it, before the
port can raise a new request. In core cycles 200 ns is 16 at 80 MHz and 18
at 90 MHz, so the faster clock only adds margin.

In ``shift`` mode ``test_mode`` is 1: ``pcc_clock_mux`` puts the ``reg_clk``
flip-flops on ``clk``, the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, and the clock gates are open while
``scan_en`` is 1. All flip-flops, the 72 spare flops among them, shift on
``shift_clk`` (50 ns) in eight chains balanced within 10%, stitched by
location after global placement. A chain ends on a flop whose reset lies in
its data cone, so every ``scan_out`` is known after reset (run grade-1). The
cell list has no latch, so there is no lockup latch. Hold between chains is
met with buffers. Release 2.1's chains held 557 or 558 flops each (run
spares-1), and the scan check and the shift through every chain pass on
release 3.0's final netlist (run release-3.0).

Clock tree
----------

The clock port ``clk`` enters on the north edge at x = 929 um, at the mouth
of the channel between T3 and R2. Its wire runs about 490 um down that
channel to the band, where the tree spreads west (930 um) and east
(1,300 um) along the band. ``reg_clk`` enters at the north-west corner
(x = 8 um) and runs down the west channel.

.. list-table:: Clock sinks
   :header-rows: 1

   * - sinks
     - count
     - where they stand
   * - free-running registers
     - 2,647 in release 1.0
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
   * - pixel and coefficient queue entries, behind a gate each
     - 2 x 2 (400 bits in all, run power-1)
     - the input at the band's west end
   * - output queue entries 1 to 6, behind a gate each
     - 6 (896 bits in the seven entries, run power-1)
     - the far east end of the band, 1.8 mm from the ``clk`` pin
   * - spare flops, on a leaf buffer for each group
     - 36 x 2
     - the spare groups (see Spare cells)
   * - register port, behind the test clock mux ``u_reg_clock``
     - 88
     - the band's west end, and ten up the west channel by the pins

The counts of free-running registers, lane, write and read data registers
are release 1.0's. The tree builder saw 4,375 registers on release 3.0's
netlist (run base3-2).

Tree settings
~~~~~~~~~~~~~

The tree is built from the approved clock buffers alone (clkbuf_2, clkbuf_4
and clkbuf_8), with a clkbuf_8 at the root and no wider cells. Its settings
came out of twelve trees built on one placement of release 3.0's netlist
(run base3-1).

.. list-table:: Tree settings
   :header-rows: 1

   * - setting
     - value
     - reason
   * - skew bound of each tree
     - 0.25 ns
     - a bound of 0.4 ns built a tree 12.9% late, and 0.15 ns with clusters
       of 350 um the same tree as 0.25 ns (run base3-1)
   * - leaf clusters
     - 350 um
     - 250 um (releases 2.0 to 2.2) gave release 3.0's placement a tree 9 to
       12 cells deep and 4.5% late at ss (run base3-1)
   * - timing-driven skew of the builder
     - off
     - the gated entries at the far east end made the timing-driven tree two
       levels deeper, and no setting of clusters, skew bound or buffer list
       put it inside the insertion window (run base3-1)
   * - leaf slew aim
     - 0.15 ns
     - 0.15 ns gave +0.45% at ss, where the default (0.163 ns), 0.20 and
       0.24 ns gave -2.7%, +6.1% and +3.3% (run base3-1)
   * - clock nets above the registers
     - the builder's rule of double width and spacing
     - on one placement the routed ``core_clk`` tree came 0.15 ns earlier at
       ss than on plain wires (run spares-1)
   * - spare flops
     - left out of the tree, a clkbuf_4 leaf for each group afterwards
     - see below

Release 3.0's tree has 725 buffers and 541 leaves, 8 to 11 cells deep, with
a latency of 3.31 to 3.51 ns before routing (run base3-2). With release
2.1's settings the same netlist gave 759 buffers, 9 to 12 cells deep (run
base3-1).

The builder chooses the insertion itself, and small changes of the
placement move it by tenths of a nanosecond. On release 3.2's netlist,
whose only change is the declaration of the reorder's chip map, the same
settings put ``core_clk`` 7.1% late at ss, and layouts that differed only in
a few cells or nets put it between 0.3% and 10.6% late (run tree-1). On a
fixed placement the builder built the same tree with the clock gates started
at full strength and with ``set_effort high`` or ``top``, so no setting of
the builder was found that holds its insertion. The input queue's four
clock gates are started at full strength and marked, since their subtrees
were among the latest branches, and on release 3.2's layout the tree then
lands ``core_clk`` 0.96% early at ss. The same start for the lane gates as
well landed it 10.3% late, so this start was not foreseen to work and makes
no designed insertion.

The spare flops are not given to the builder. Given to it, the 36 pairs
took 17 to 33 leaves of their own with their branches and up to 10 mm of
clock wire in the band, and joined to existing leaves they pushed 81 to 200
registers over the clock slew limit at tt (run spares-1). Once the tree is
built, each group's two flops get a leaf buffer of their own, fed from a net
that drives ungated leaves and placed beside that net's pin nearest to the
group, so they stand as deep in the tree as their neighbours. The leaf
buffer is a clkbuf_4, because it drives the whole way to the flops: with
clkbuf_2 two spare flops saw 166 ps of slew at tt against the sign-off's
150 ps (run base3-2).

Clock gates and clock cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow finds the clock cells by query before the tree is built and places
each one by a fixed rule. A lane, write, read data or queue entry gate stands
at the centre of its registers, kept inside the band, so its subtree is as
short as its registers allow. A memory's gate stands at the band edge above
``clk1``, at the mouth of the channel on the memory's port 1 side. From there
``clk1`` is 450 um down the channel and ``clk0`` is about 430 um away along
the band, so the two branches are alike. The test clock mux stands among its
registers at the band's west end. Only the ``reg_clk`` wire then runs down
the west channel, and ``core_clk`` reaches the mux's test input from the band.

The SRAM clock gates are sized to sdlclkp_4 and the test clock mux to
mux2_8 before the tree is built (review P5). Sized up after the tree, an
SRAM gate was once legalized 160 um from its place and left 1.04 ns of slew
on its leaf net (run spares-1). At its RTL size the mux got a level of its
own behind it in some layouts, 0.45 ns at ss, which left ``reg_clk`` 6 to 13%
late (run spares-1). A buffer that the builder still puts alone behind the
mux is taken out after the tree, so the mux drives the register port's
leaves itself (run base3-2).

Once the tree is built, every buffer between a memory's gate and its clock
pins is made a clkbuf_8. The builder balances these long branches last and
leaves the pins up to 0.4 ns behind their read data registers. The stronger
cells bring them about 0.1 ns earlier without touching the rest of the tree,
and keep the slew low on the wires to pins far from the rows.

Every clock cell is FIRM from the tree's last step, so each later
legalization moves logic aside. A clock cell resized or added after it (the
memory branches' clkbuf_8, the spare groups' leaf buffers, the trim's cells)
goes on the free site nearest its origin. The places are recorded at that
step, and ``make clock_places`` holds the final layout to the record, lists
the trim's cells and fails on one moved cell. None of the 807 clock cells
moved or changed size after the tree's last step (run base3-3). The memory
branches, the gates and the trim's cells keep marks against repair, and no
other clock cell does. With every clock cell marked, repair rebuilt 1,570
cones of logic, one of them into ``coef_valid``'s own net (run base3-2). The
timing ECO after routing adds no clock cell. A clock pin over the slew limit
stops the flow, since its cause lies in the tree.

Insertion window
~~~~~~~~~~~~~~~~

The chip balances its clock tree to the block's insertion delay as the
integration notes give it for release 1.1, so a drop-in replacement must keep
it. In functional mode the mean insertion of ``core_clk`` and ``reg_clk`` at
the registers stays between 3% below and 2.2% above release 1.1's at ss, tt
and ff: the specification's 3%, less on the late side the 0.8% by which
release 2.2's held route moved ``reg_clk``, so that a later metal-only change
of that kind stays inside 3% (review P2). ``make clock_report`` holds that
window on the final layout and is seen to fail at +2.25% and -3.05% and to
pass at +2.15% and -2.95%. Shift mode is reported but not held to the window.

The clock report takes release 1.1's means from release 1.1's final layout,
measured with the same script at 12.5 ns (flow/clock_insertion_release11.txt,
written by ``make clock_reference``). That layout is ECO 1's, whose
``core_clk`` read 3.62 ns at ss in the sign-off (run eco1-signoff-1).

.. list-table:: Mean insertion at the registers in functional mode
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``, release 1.1 as published (ns, run signoff-5)
     - 3.60
     - 1.96
     - 1.27
   * - ``core_clk``, release 1.1's final layout, the clock report's
       reference (ns)
     - 3.551
     - 1.920
     - 1.241
   * - ``core_clk``, release 3.0 against the reference (run base3-3)
     - +1.23%
     - +0.20%
     - +0.97%
   * - ``core_clk``, release 3.2 against the reference (run tree-1)
     - -0.96%
     - -1.89%
     - -1.00%
   * - ``reg_clk``, release 1.1 as published (ns, run signoff-5)
     - 1.73
     - 0.95
     - 0.61
   * - ``reg_clk``, release 1.1's final layout, the clock report's
       reference (ns)
     - 1.702
     - 0.920
     - 0.595
   * - ``reg_clk``, release 3.0 against the reference (run base3-3)
     - -0.83%
     - -2.81%
     - -1.73%
   * - ``reg_clk``, release 3.2 against the reference (run tree-1)
     - -6.66%
     - -7.31%
     - -5.90%

A shorter tree is not wanted. The port budgets count from the block's own
mean clock arrival, so neither sign-off configuration sees a change of
insertion. With a tree 0.3 ns shorter the block's registers would clock
0.3 ns before the neighbours', every input path would lose 0.3 ns at the
chip, and the ready and output paths would reach the neighbours' registers
0.3 ns early, against their hold. The gain would be small, because OCV on
the two unshared branches costs 10% of their length, about 0.03 ns for
0.3 ns of tree.

Trim
~~~~

After detailed routing a trim step (flow/clock_trim.tcl) times the block
with the clock report at ss, tt and ff, each in a session of its own. A
clock's figures at tt and ff sit up to 2 points from its figure at ss
(release 3.0's ``reg_clk``: -0.83, -2.81 and -1.73%), and a change on the
clock's trunk moves all three by about the same share. The trim therefore
aims at the middle of the overlap of the three corners' windows, taken in
the terms of ss, and keeps only a step of at most a third of that overlap
(review R32-1), about 0.06 ns for ``core_clk`` and 0.02 ns for ``reg_clk``
on release 3.0's spread. For an early ``core_clk`` it tries a clock cell
ahead of the root. For ``reg_clk`` it tries the sizes of the test clock
mux, of the buffer at the port and of the register port's leaf buffers,
which take no drive under 4, since with clkbuf_2 allowed their 88 clock pins
reached 194 ps of slew at tt against the sign-off's 150 ps (run base3-2). A
kept cell's nets are routed again, the three corners are timed again on the
routed wires, and a kept cell that lands outside at any corner, or whose
step on the routed wires exceeds the bound, stops the flow. ``make
clock_trim_bad`` holds those rules to written cases, among them a trim that
lands inside at ss and outside at tt and one that keeps a step over its
bound, and each must fail.

The cells that the trim can try are too coarse for these bounds. The
smallest root cell adds 0.198 ns at ss (run base3-1), and a size step of
the mux or of the port buffer 0.14 to 0.25 ns (runs base3-3 and tree-1), so
on release 3.2's layout the trim keeps no cell. ``core_clk`` lies inside at
every corner there (-0.96, -1.89 and -1.00%). ``reg_clk`` lies 5.90 to 7.31%
early, and the port buffer's smallest step (0.137 ns at ss) is over its
bound of 0.021 ns. Its miss stands in signoff/pending
(``clock_insertion_reg_clk``), and the integration notes give its figures
for the chip's tree to balance to. A trim of finer
steps, a short ladder of cells on the trunk, adds at least one cell delay of
about 0.2 ns even at its smallest setting, so it needs a tree that lands
below the window, and no tree for this floorplan does (see below).

Targets and the shortest tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The farthest sinks are the ``clk1`` pins of G0 and G1 at the east corners,
about 2.2 mm of wire from the port (490 um down the first channel, 1,280 um
along the band, 450 um down the east channel). At ss a clkbuf_8 costs about
0.25 ns a stage and 0.40 ns per mm of met3 wire that it drives (1.9 ns/pF,
0.215 fF/um). With stages of about 450 um, which keep the slew near 0.2 ns,
the way to those pins takes five buffers, the gate and one more buffer,
about 2.8 ns.

The registers behind the clock gates come later than those pins. The output
queue's entries stand at the band's east end (x = 2,056 to 2,087 um), 1.73 mm
of wire from the port (580 um down the channel, 1,150 um along the band). A
tree reaches their gates after three or four clkbuf_8 stages and a leaf
buffer, at 2.09 to 2.17 ns at ss on release 3.2's layout, and each gate's
141 registers come 1.41 to 1.50 ns behind it. Every other sink is balanced
against them, so the shortest tree for this floorplan reaches its registers
at about 3.3 ns at ss, within 0.15 ns of the window's bottom (3.444 ns).
The builder's trees, which feed the gates early, came out at 3.52 to 3.92 ns
once routed (run tree-1). Three trees with a designed top, a balanced
binary top with eight taps, a short top with four or eight taps and the
gates at full strength, and the gates hung from the top's upper nodes,
each with the builder's trees below its taps, came out at 3.99 to 4.59 ns
before routing, since a top that reaches every tap at one time reaches the
gates as late as the farthest tap (run tree-1). A tree whose insertion is
set below the window by its structure, with a trim that adds the rest,
therefore cannot be built for this floorplan with the approved clock cells.

.. list-table:: Skew targets at ss, in the clock report's terms
   :header-rows: 1

   * - quantity
     - target
   * - skew (spread of the late arrivals) in each register group, and
       between the means of the register groups
     - 0.25 ns or less
   * - SRAM clock pins less their read data registers (mean)
     - 0.25 ns or less

Release 1.0 met the skew targets in every group and missed the pin target
by 0.01 ns at T0 (run signoff-5). The run records of release 3.0 give no
figures by group, and the sign-off's clock slew check (150 ps at tt) and the
project's clock slew check (0.5 ns at every tree pin, every corner and mode)
pass on its layout (run release-3.0).

The SRAM clock pins are ordinary leaves of the tree, neither early nor late
on purpose. The half-cycle read path leaves 5.556 - 0.53 (derated
clock-to-output) - 0.375 (uncertainty) - 0.44 (setup) = 4.2 ns at 90 MHz for
the wire and for any lateness of the pins (4.9 ns at 80 MHz), and the worst
read wire takes 0.9 ns, so read setup needs no early pins. The write and
address registers launch into the memory's rising edge with about 3.1 ns of
setup to spare at 90 MHz (see Timing budgets). Their hold at ff is the check
that late pins hurt, and the repair pads the few inputs that fail it. The
pins in the far corners are already the latest sinks, so early pins delay
everything else. Asking the builder for pins 0.3 ns early brought them level
with their read data but made the whole tree 1.2 ns later, so we only make
their own branches fast.

The clock gates are early by the depth of their own subtrees (up to 1.8 ns at
ss). A coefficient queue entry's gate takes its clock 1.77 ns before the
port's reference register, which puts the coefficient inputs' worst path on
its enable (run base3-3, and Timing budgets below). ``reg_clk`` is
asynchronous, its port budgets count from its own mean arrival and the
crossings are bounded without latency, so its timing sets no insertion of
its own. The window holds it for the chip's balancing. In ``shift`` mode its
registers hang from ``core_clk`` through the mux, and they must then be
balanced with the core.

Floorplan
---------

The data flow runs west to east, and the ten macros stand in two rows of five
along the north and south core edges with the logic in a band between them.
The floorplan is release 1.0's, and every release since has kept the die,
pins, pin order, macro places and orientations, channels and power grid.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,230.08 x 1,153.28 um (4.6, 5.44 to 2,234.68, 1,158.72), 424 rows,
       aspect 1.93
   * - die
     - 2,239.28 x 1,164.16 um, 2,606,880 um2 against the goal of
       2,615,000 um2
   * - macro columns, west to east
     - T0/T2, T1/T3, R0/R2, R1/R3, G0/G1 (south/north)
   * - macro orientation
     - R270 in the south row, R270 mirrored north to south (MXR90) in the
       north row
   * - macro rows
     - lower edges at y = 10.92 and 673.32 um, strips of 5.5 um between each
       row and the core edge
   * - channels, west to east
     - 54.3, 66.2, 32.6, 31.7, 42.7 and 15.1 um as built, from the plan's
       estimate of about 55, 65, 30, 30, 40 and 20 um
   * - logic band
     - 182.6 um (490.70 to 673.32 um), west to east: input and lanes,
       reorder control, gap fill, remap and output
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
repair buffers their wires from the macro pins.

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
``clk`` and ``rst_n`` near the middle of the north edge. The abstract's
outline, 479 pins and 637 pin shapes equal release 2.2's (``make
lef_compare``, run release-3.0).

Spare groups' places
~~~~~~~~~~~~~~~~~~~~

32 spare groups stand in the band in two rows of 16, at a quarter and three
quarters of its height (536.4 and 627.7 um), on columns 139.4 um apart across
the core. Every logic cell of the band is then within about 115 um of a
group, as a Manhattan distance. A group whose span comes within 10 um of a
channel, where the channel's wires and the clock trunk enter the band, moves
along the band until it is clear: columns 0, 3, 6 and 9 move by +7.1, +52.6,
-13.0 and -1.0 um (run spares-1). Within 20 um of its point each group then
takes the spot where global placement left the least cell area under it, so
that legalization moves the least logic.

Four groups stand outside the band, in the two westmost channels, south and
north, just beyond the soft blockage over each mouth (about 45 um from the
band, at x = 31.7 and 489.5 um, run spares-1). The coefficient capture
registers stand at the southern mouths of these channels and the register
port and scan logic at the northern ones, with the ports' buffers along the
channels. An earlier layout had these four groups at the far ends of the
channels, by the ports. Their flops then hung the clock tree and the scan
chains on branches of about 470 um, with 3.0 mm more scan wire than at the
mouths.

The groups are placed after global placement and fixed where they stand, so
detailed placement legalizes the logic around them and no later stage moves
them. Release 3.0 places release 2.1's 36 groups by the same stage, so they
keep their names and mix at new places (``make spare_list``).

Outline
~~~~~~~

The specification asks for 48% utilization and an aspect of about 1.6:1.
With ten of these macros at the real cell count the two cannot both hold.
The block keeps the utilization, and the aspect of 1.93 stays a listed miss
in signoff/pending with the arithmetic below as its cause.

The first routed layout (run route-1) has 322,902 um2 of standard cells,
taps and antenna diodes included, without fill and decap. That is 27.1% of
the trial core left by the macros. At 48% the core would be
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
182.6 um band (about 407,000 um2). The same macros can therefore stand as
two rows of four unturned macros (the table and reorder memories) along the
north and south core edges, with G0 and G1 in the logic band. That
arrangement has to be worked against the routing budgets.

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
     - about 80 um of south channel mouths, 0.62 um a pin, where the
       floorplan gives 66 of these pins 0.46 um and the rest 0.92 um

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
32 times in each detector. The aspect comes without a reason.

The band of 182.6 um is the smallest that routes. The outline study (run
outline-1) judged outlines at the plan's width by their global-route
overflow, and the bands of 182.6 and 210.2 um (46.7% and 43.8%) ended
detailed routing with no violation and met the flow's extracted timing, with
a WNS of +0.901 and +0.873 ns. The 168.8 um band missed setup by 0.31 ns in
three deadtime paths of lane 4, whose clock and data wires detoured round the
full band. Global-route overflow is a forecast, and an outline is judged by
its routed result (router violations, DRC, LVS, antennas) and its extracted
timing. The core height is a whole number of 2.72 um cell rows, and the
floorplan script puts the top edge of each macro row 0.8 um above a multiple
of 6.9 um. With the strips between the macro rows and the core edge cut to
at least 4 um (5.5 um once the rows sit on the 6.9 um grid), the core of 424
rows leaves the band of 182.6 um, which routes with no violation and meets
timing in both modes at both corners (runs outline-2 and signoff-5). At that
outline release 1.0 reached 48.6% with the 323,097 um2 of the routed layout
(run signoff-5). The narrower strips carry the macros' core-edge pins to the
channels.

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

The grid has met1 rails on the cell rows, met4 vertical straps, and met5
horizontal straps that are also the block's supply pins, since met5 is shared
with the chip grid. Turned, each macro has a ground and a power stripe on
met4 (1.74 um wide, 1.66 um apart) along its lower and its upper face, ground
outside. The met5 straps come in two sets of pairs of the same size and
spacing at one pitch: one set starts with ground and lies over the lower
faces of both rows, the other starts with power and lies over the upper
faces. The pitch is the one near 27.2 um that divides the distance between
the rows and keeps the sets apart, 28.8 um at this outline. Every macro is
then fed at both faces (``make macro_feeds``, part of ``make signoff``, finds
a via of each net at each face of all ten, run release-3.0).

The supply is 1.8 V, so the static IR-drop target of 2% is 36 mV per rail.
The specification takes 5 mW per macro at 80 MHz. The sign-off power check
adds these 5 mW to what each macro's typical Liberty view gives at the
workload's activity, which is about 2.9 mW for each table and reorder
memory and 0.04 mW for each clock-gated gap memory (run signoff-5). The
Liberty part is the memories' clock pins, 9.59 pJ an edge on each of
``clk0`` and ``clk1`` whatever ``csb`` is (run power-1). The memories thus
count 73.57 mW at 12.5 ns and 76.35 mW at 11.111 ns (run base3-3). The
IR-drop analysis loads every instance with these figures, so it is cautious
by the Liberty power on top of the specification's 50 mW, and it reads
0.34 mV at 80 MHz and 0.38 mV at 90 MHz on the worst rail (run base3-3).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The figure that counts is the sign-off command's ``power_mw`` at tt on the
testbench's sustained ``workload`` run (seed 1, the whole run), with the
memories at 5 mW each. Release 3.0 takes 120.30 mW at 12.5 ns and 128.65 mW
at 11.111 ns (run base3-3), against goals of 121.73 and 130.29 mW. Its logic
power, ``power_mw`` less ``macro_power_mw``, is 46.73 and 52.30 mW, 12.7%
less than release 2.2's at both periods (run release-3.0).

.. list-table:: Power by class at 12.5 ns (mW, the sign-off's instance
   table, runs power-1 and power-2)
   :header-rows: 1

   * - class
     - release 2.2
     - release 3.0 (base3-2's layout)
   * - memories, with 5 mW each
     - 73.589
     - 73.574
   * - clock tree
     - 8.299
     - 8.086
   * - clock gates
     - 0.259
     - 0.242
   * - flops
     - 18.992
     - 14.284
   * - repair buffers
     - 16.432
     - 14.102
   * - spares
     - 0.257
     - 0.257
   * - other logic
     - 9.261
     - 9.745
   * - ``power_mw``
     - 127.088
     - 120.291

Run power-2 was taken on run base3-2's layout. The final layout (run
base3-3) differs by four cells sized up on the coefficient inputs' path and
reads 0.01 mW more at each period. The flops lose 4.71 mW at 12.5 ns, and
the output queue alone (unit ``u_remap``) 4.6 of its 8.5 mW, since its six
entries behind the head are clocked only when they load and the buffering
of the pop signal to 768 load enables is gone. The input queues lose
1.6 mW. Repair buffers lose 2.3 mW, most of it on that fanout. The clock
tree, with 762 cells against 482, takes 0.21 mW less, because the gated
entries' leaves are quiet. Other logic gains 0.48 mW, the multiplexers that
choose between a new word and a shift in each gated entry (run power-2).

``make stage_power`` runs the same workload on a saved stage's netlist and
reads the layout tool's power on that activity. At placement, with ideal
clocks, release 3.0's netlist takes 110.86 mW against release 2.1's layout's
116.52 mW at 12.5 ns, the sequential part 14.55 against 19.31 mW (run
power-2). The method reads switching about 14% high at global route, where
the wires' capacitance comes from the platform's per-layer values, and has no
tree at placement, so it ranks changes before routing and does not replace
the sign-off's figure.

The specification's 5 mW per memory is given for 80 MHz. Scaled with the
clock to 5.625 mW at 90 MHz, the ten memories would add 6.25 mW, so release
3.0 would take about 134.9 mW at 90 MHz (README, from run base3-3's
128.65 mW). The limits fix 5 mW per memory and both sign-off configurations
use it. No IR analysis is run at the scaled figure, since it would repeat the
sign-off command's own check for a drop far inside the limit.

Power goals
~~~~~~~~~~~

Release 3.0 must take at most release 2.2's ``power_mw`` less a tenth of
release 2.2's logic power at each period. Both goals stand in the sign-off
configurations as a goal on ``power_mw``, rounded down. Run power-1 measured
release 2.2 with the sign-off's own power check on the same run, seed and
window:

.. list-table::
   :header-rows: 1

   * - period
     - release 2.2
     - memories
     - logic
     - goal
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

Levers
~~~~~~

In release 2.2 at 12.5 ns the flops took 19.0 mW, 4.3 uW a bit, and were
clocked in every cycle unless a gate stood ahead of them. The output queue's
896 bits took 3.8 mW, although its six entries behind the head never load in
the workload, since ``out_ready`` stays 1 there and only the head takes each
word. The pixel and coefficient queues' 400 bits took 2.2 mW, and each of
their two entries loads in every other word. Repair buffers took 16.4 mW,
most of it the switching of the long wires they drive, which would stay with
any other driver. The clock tree took 8.3 mW (run power-1).

.. list-table:: Levers
   :header-rows: 1

   * - lever
     - taken
     - reason
   * - clock gates on the output queue's six entries behind the head and on
       the input queues' four entries
     - yes
     - the saving above (run power-2). tests/gate_checks.sv, bound into both
       units, asserts in every cycle that each gate is open exactly when
       release 2.2's RTL loads the registers behind it, with the load
       conditions written as release 2.2 has them, and ``make gate_checks``
       runs it on the workload, a backpressure run and a stall run, in which
       every gated entry loads
   * - clock tree settings
     - yes, for the insertion window and not for power
     - the tree ends with 725 buffers against 759 with release 2.1's
       settings on the same netlist (runs base3-1 and base3-2)
   * - separate gates for the two ports of each memory
     - no
     - both ports are busy in 93 to 95% of the cycles (run power-1)
   * - downsizing or taking out repair buffers
     - no
     - neither goal needs it, and it would spend the slack that a later
       metal-only change needs (review P6)

The lockstep run against release 2.2's RTL passes on every output in every
cycle, so the gates change nothing at the ports (run release-3.0).

Timing budgets
--------------

The block keeps the specification's outside delays in ns, so each budget
inside is the period less the outside delay and the setup uncertainty. The
layout is closed at 11.111 ns, and the neighbours keep the budgets they were
closed to at 80 MHz (pixel 5.0 ns, coefficients 6.25 ns, output 5.6 ns and
the register port 20 ns against ``reg_clk``), so the block absorbs the whole
1.389 ns of the shorter period. At the specification's 12.5 ns every
full-cycle budget is 1.389 ns longer and every half-cycle budget 0.694 ns
longer. ``reg_clk`` and ``shift_clk`` stay at 50 ns, and the uncertainty and
OCV are the same at both periods.

.. list-table:: Budgets at ss, 1.60 V, 100 C, with 5% OCV and 375 ps setup
   uncertainty
   :header-rows: 1

   * - path
     - budget at 11.111 ns
     - budget at 12.5 ns
   * - output packing (word number decode, fixed multiplexer settings,
       fanout to 128 bits)
     - one cycle, with no loop since the offsets follow from the module word
     - the same
   * - ``out_ready`` (5.6 ns outside) to the output queue's shift enables
       and clock gate enables
     - 5.1 ns, buffered to about 1,000 flops
     - 6.5 ns
   * - memory read data to its first flop
     - half a cycle, 5.556 ns less the macro's clock-to-output (0.34 to
       0.48 ns typical, 0.53 ns with the 10% derate), the uncertainty and the
       register's setup (0.44 ns), which leaves about 4.2 ns for the wire
     - 6.25 ns, about 4.9 ns for the wire
   * - flat-field multiply 17 x 12
     - two stages
     - the same
   * - coefficient inputs (6.25 ns outside)
     - 4.5 ns from the pin to a flop at the pin cluster, with no logic before
       it, or to the enable of a coefficient queue entry's clock gate
     - 5.9 ns
   * - pixel inputs (5.0 ns outside)
     - 5.7 ns from the pin to the skid buffer
     - 7.1 ns
   * - outputs (5.6 ns outside)
     - 5.1 ns from the clock to the pin, straight from flops
     - 6.5 ns
   * - register port (20 ns each way of 50 ns on ``reg_clk``)
     - relaxed
     - the same
   * - crossing between ``core_clk`` and ``reg_clk``
     - a maximum delay of one ``core_clk`` period (11.111 ns) on the levels,
       with the qualified data held for at least two cycles of the
       receiving clock
     - 12.5 ns
   * - ``rst_n`` to the first flop of the core reset synchronizer, and the
       scan ends in functional mode
     - half a ``core_clk`` period (5.556 ns)
     - 6.25 ns

The core period stands in one place, the functional constraints, and every
bound that follows the core clock is written from it. The 80 MHz
configuration sets ``CORE_PERIOD_NS`` to 12.5 for the same constraints. The
crossing's qualified data is held for at least two periods of the receiving
clock, so the bound stays sound as the period tightens. Every mode is timed
at the slow and fast corners. Placed timing at the slow corner, with scan
flops, clock gates, OCV and uncertainty in, must have a WNS no worse than
-0.556 ns (5% of 11.111 ns) before routing starts.

Hold does not depend on the period, because launch and capture use the same
edge. Hold at ff, the memories' input hold included, is therefore no harder
at 90 MHz than at 80 MHz. Shift mode keeps its 50 ns.

The grade
~~~~~~~~~

The 90 MHz grade is a goal of its own sign-off configuration, a core clock
period of at most 11.111 ns. At 15 valid cycles in 16 it gives 675 Mpixel/s.
Function and cycle timing are the same at every port as at 80 MHz, so the
row latency stays at 15 cycles and the frame time in cycles is unchanged.
The RTL may change for timing only where a report shows a path that
placement, sizing and the tree cannot close, and only in ways that keep every
port's cycle timing (logic moved across a register boundary that already
exists, precomputation, duplicated registers). Each such change names the
path and the run that called for it. No release so far has needed one, since
the grade closed by synthesis, placement and sizing at 11.111 ns (run
grade-1).

Release 3.0 meets setup at ss with +0.619 ns at 11.111 ns and +1.342 ns at
12.5 ns, and hold at ff with +0.106 ns in both modes (run base3-3).

.. list-table:: Worst setup slack of each path group below a spare's largest
   detour, ss, 11.111 ns, on the sign-off's extraction (ns, run base3-3)
   :header-rows: 1

   * - group
     - slack
   * - internal (the lanes' multiply)
     - +0.725
   * - ``u_reorder`` replay control to ``u_gap``
     - +0.735
   * - ``out_ready`` to the input and output queues
     - +0.572
   * - pixel inputs
     - +0.847
   * - coefficient inputs
     - +0.987

Memory paths
~~~~~~~~~~~~

SRAM read data leaves after the falling edge and is registered at the next
rising edge, so the read path has half a period, 4.2 ns for the wire at
11.111 ns (see the table). The read data registers stay at the band edge,
since placing them in the channels beside the macro faces overflowed global
route (see Floorplan). The half-cycle reads kept +2.537 ns or more at
11.111 ns in release 2.1 (run spares-1), and release 3.0's run records do
not list them again. In release 1.0 the address, write and mask registers
launched into the memory's rising edge with more than 4.5 ns to spare at
80 MHz, about 3.1 ns once taken to 90 MHz, and the enables of the lane and
memory clock gates kept more than 3.8 ns, about 2.4 ns at 90 MHz (run
signoff-5). Neither needs a target of its own. That count does not cover the
queue entries' gates, and the coefficient queue's gates set the coefficient
inputs' worst path (below).

Coefficient inputs
~~~~~~~~~~~~~~~~~~

The coefficient inputs' worst path runs from ``coef_valid`` through the
input's inverter, about 500 um up into the band, seven cells of logic and a
clkbuf_4 to the two clock gates of the coefficient queue's entries, which
stand at the centre of their registers. A gate takes its clock from the tree
1.77 ns before the port's reference register, and its enable is due 0.38 to
0.40 ns before that clock at ss (run base3-3). Repair works only on paths
below its margin, so with +0.717 ns on the sign-off's extraction nothing in
the flow sized that path, and the group had fallen below release 2.1's
+0.879 ns (run base3-2).

The timing ECO on the extracted wires therefore reads the coefficient
inputs' input delay 1.1 ns later than the constraints (``ECO_COEF_INPUT_MARGIN``
in flow/backend.mk, applied in flow/modes.tcl). The margin is the flow's
alone. Every stage before the ECO keeps the plain budget, and the sign-off
and the hand-off views read the constraints as they are. On release 3.0's
layout the ECO sized up four cells on that path, added or removed none and
left placement, tree, routing and insertion as they were, and the group
reads +0.987 ns on the sign-off's extraction (run base3-3). A later budget
in every repair moved the whole layout and took ``reg_clk`` out of the
insertion window, and the gates moved to the cell that drives their enable
rebuilt the tree and cost the internal paths 0.4 ns, so both were taken
back (run base3-3).

``out_ready`` takes the same treatment (``ECO_OUT_READY_MARGIN``, 0.5 ns).
Its worst path runs about 2 mm from the east edge to the input queue's
pending flags at the band's west end. On release 3.2's first layout the
group kept +0.144 ns at 90 MHz on the sign-off's extraction against release
2.1's +0.474 ns, so the reach report failed on it. With the margin the ECO
left it at +0.571 ns on the sign-off's extraction (run release-3.2).

Timing closure
~~~~~~~~~~~~~~

The repair on global routes is left out. In the band it rebuilt logic
wherever the global routes came out slower than the tree's estimates, which
raised the overflow by 10 to 70% and twice stopped global routing (run
spares-1). The repair behind the tree, the last one before routing, keeps a
setup margin of 0.15 ns instead. On one placement and tree it left -0.21 ns
after routing where 0.3 ns left -1.17 ns (the router's own extraction), and
0.6 ns stopped global routing (run spares-1). The port budgets count from
the tree's mean arrival, so timing is repaired only once the constraints
have been read again behind the tree.

Every data input must meet a buffer or an inverter first, so the buffers and
inverters on input nets are marked against repair. Without the marks,
repair had rebuilt logic into ``coef_valid``'s own net, so that the input
met logic without a buffer (run base3-2).

The timing ECO after routing uses the router's own repair of a routed
block, which repairs on extracted wires, routes the changed nets and takes
back a round that loses. It then repairs hold behind the setup repair and
holds the nets of ``scan_en`` and ``test_mode`` to their design rules with
their case analysis lifted, since no other repair looks at them (run
spares-1).

Area
----

Utilization is the standard-cell area (logic, registers, clock tree, buffers
and taps, no fill or decap) over the core area left by the macros. The ten
macros take 10 x 479.78 x 397.5 um = 1.907 mm2 and leave 664,781 um2 of the
core. The sign-off command's ``cell_area_um2`` (309,582 um2 for release 3.0,
runs/signoff.csv, run base3-3) leaves out the taps that the floorplan check
counts (run spares-1).

Cell area budget
~~~~~~~~~~~~~~~~

The die is fixed, so the block is held to a budget of standard-cell area.
The floorplan check first held release 1.1 to 49.0% (the 48% target and its
1% tolerance), which is 325,743 um2 of cells, and release 1.1 had
323,582 um2 (run eco1-signoff-1). That left 0.67%, about 82 scan flops, for a
resynthesis at a 12.5% shorter period and the repair of three failing
groups, so the 90 MHz grade allowed the logic up to 339,800 um2, 5% over
release 1.1 and 51.1% of 664,781 um2. The spares are budgeted on top. The
specification's 48% remains the rule by which the outline was fixed, and the
outline does not move.

.. list-table:: Cell area of release 3.0 (run base3-3)
   :header-rows: 1

   * - part
     - budget
     - release 3.0
   * - logic, every cell but the spares
     - 339,800 um2
     - 313,224 um2
   * - spares, 36 groups of 171.4 um2
     - 6,200 um2
     - 6,171 um2
   * - whole
     - 346,000 um2 (52.0%)
     - 319,395 um2 (their sum)

The floorplan check (scripts/check_floorplan.py) holds all three on the
placed and the final layout, and ``make check_floorplan_bad`` sees it fail
on each budget set below the placed area.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first estimate was 38,000 cells at about 11 um2 and 20% for scan, tree
and repair, about 0.5 mm2 of cells. The first synthesis of the full design
(run synth-1) gave 18,245 standard cells and 4,384 registers at
``LANES = 8``, with about 208,000 um2 of cell area, less than half of the
estimate. ``LANES = 8`` is the legal value nearest to the estimate, so the
block keeps 8 lanes, and the planned size was corrected to the real count
instead of being padded. Most of the difference is in the output packing,
which needs no window and no offset loop (see Output packing), and in the
lanes, whose multipliers came out smaller than estimated. Release 3.0
synthesizes to 20,365 cells (runs/signoff.csv, run base3-3). The other
legal lane counts, 6 and 7, are synthesized and run in the testbench by
``make lanes`` but not signed off.

Area baseline
~~~~~~~~~~~~~

``make area_report`` sorts every cell of the final layout into a class and
gives each repair buffer to the stage and repair that added it, from the
saved stage databases (run area-1). Of the 309,582 um2 of placed cells,
8,495 repair buffers take 53,688 um2 and 14.1 mW at 12.5 ns, and 4,762 of
them are kept from the timing-driven global placement. Synthesis's logic
takes 108,190 um2 and the flip-flops 120,843 um2. The run lists the changes
at the cause that could take 14,000 to 28,000 um2 and 1 to 2 mW of the
buffers (a placement setting, the scan enable tree's mark against repair,
scan order by clock leaf, and placement of the read data registers), none
of them tried. The logic stands 26,576 um2 under its budget of 339,800 um2.

Spare cells
-----------

The block carries 36 groups of spare cells, so that a fix to a taped-out
chip can be made in the metal and via layers alone. The spares are added by
the layout flow, like taps and scan, and the synthesized netlist has none.
Their places are given under Floorplan, Spare groups' places. Release 3.3
uses one, ``spare_1_2_mux2_2_0`` (eco/spares_used.csv).

Groups
~~~~~~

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

Connections
~~~~~~~~~~~

Every gate input and the diode are tied low to the group's ``conb_1``, and
the gate outputs are left open. The flops take D low and scan enable from
``scan_en``, the enable flop's DE is tied high, and both load 0 on every edge
and are known after reset. The scan stitch after placement puts them into
the eight chains like every other flop, so each chain grows by 9 flops. They
hang from ``core_clk``'s ungated tree on leaf buffers of their own (see Clock
tree), so a change that uses a spare flop needs no tree or chain change, only
its D and its loads.

The gates, the tie and the tie nets are marked so that repair neither sizes
nor removes them. The flops are not marked, because a marked flop stops the
tree builder. The spare check holds every spare's cell and place from the
spare stage to the final layout instead.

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
the nine types, 0.849 ns (``nor2_2``), as the typical detour and 1.198 ns
(``mux2_2``) as the largest. A fix through a spare at full reach in a group
below a detour needs a nearer spare or slack from elsewhere, so there a
metal-only change keeps 80 MHz only, or base masks are needed for 90 MHz.

Release 2.1 had five groups below the largest detour at 90 MHz on the
sign-off's extraction: the internal paths (+0.188 ns), reorder to gap
(+0.258), ``out_ready`` (+0.474) and the pixel inputs (+0.747) below the
typical detour too, and the coefficient inputs (+0.879) below the largest
alone (run spares-1, flow/reach_release21.txt). A later base must add no
group to that list and take no listed group below its release 2.1 slack
(review P6). ``make spare_reach`` times the groups on the sign-off's 90 MHz
parasitics after the sign-off and fails otherwise, and ``make
spare_reach_floor_bad`` sees it fail on the coefficient inputs at +0.717 ns
and on a new group below the largest detour. On release 3.0 every listed
group keeps more slack than in release 2.1 (see Timing budgets) and no other
group joined the list (run base3-3). Four of the five stay below the typical
detour and the coefficient inputs only below the largest.

Trial route
~~~~~~~~~~~

The room that the base leaves for a metal-only change is measured directly
(review P3). ``make trial_route`` joins release 2.2's change, with the same
kinds of spare group, repeater chain and tap, on a copy of the routed base
(flow/trial.tcl) and routes only its new and changed nets while every other
net is held as special wiring. ``make trial_report`` gives the nets routed,
the worst slew at ss and each new net's wire against its span, and holds them
to the limits of release 2.2's change, at most 40 nets and 0.5 ns. The trial
ships nothing.

Release 2.2's change used 20 spares in 12 groups: an ``xor2_2``, the stall
register and the first repeater by ``out_valid``'s register at the east, one
``buf_4`` in each of eight band groups on the 1.77 mm to the register file,
two ``buf_4`` by the ``STATUS`` write decode, and seven cells by
``read_data[14]`` for the flag, its clear, the read select's buffer and the
read join (run eco2-1). It tapped ``out_valid``'s register output, a copy of
the take signal, the ``STATUS`` write decode, ``access_wdata[14]``, the core
reset's local inverter in ``pcc_regs``, the ``STATUS`` read select and the
next value of ``read_data[14]``. The slew limit of 0.5 ns decided that
layout. The band's ``met1`` and ``met3`` were full, the new wires detoured to
1.6 to 3 times their span, and a weak base driver could not drive a branch
of 60 to 90 um to the west group, so spare buffers took over the loads of
such nets (run eco2-1).

On release 3.0's layout the trial did not close: 43 nets against 40 and
0.746 ns of slew at ss against 0.5 ns, on the take signal that it tapped, an
inv_1 (run base3-3). Repair leaves no buffered copy of the output queue's
take signal by the east spare group. Release 3.2's base therefore carries
one by design: once the tree is built, ``eco_tap_take``, an inv_4 behind the
take gate (a nand2 of ``out_ready`` and ``out_valid``), stands on the free
site beside the east group's ``xor2_2``, marked against repair, with its
output open (flow/take_tap.tcl). Placed with the spares before the tree, it
moved the logic under it, and the tree came out different with two clock
pins over the slew limit. The trial taps it by name, frees held nets round
each violation on its own, and puts a spare whose joined pins a violation
touches on the list to avoid.

On release 3.2's layout the take signal's new net is a few um long and
well inside the slew limit. The trial routes clean at the third try with a
worst slew of 0.466 ns at ss and new nets at 0.32 to 1.41 times their span,
but with 107 nets against 40: 19 new, and 88 held nets freed round the
violations of the first two tries, where the joins in ``spare_2_2`` met held
wiring (run release-3.2). Weak base drivers remain on other taps, the next
value of ``read_data[14]`` on a buf_1 among them. The miss stays listed in signoff/pending
(``trial_route``). A later change through the spares should plan a buffer of
its own on every tap.

Global routing of release 3.0 ends with 411 tracks over the adjusted
capacity, 407 of them on met1, against release 2.1's 1,219 (runs base3-2
and base3-3). The take signal no longer fans out to 768 load enables, and
the demand fell from 267,979 to about 250,000 tracks (run base3-2). ``make
overflow`` fails above release 2.1's 1,219 tracks, unless the miss stands in
signoff/pending. Release 3.2's layout ends with 2,167 tracks, 2,121 of them
on met1, at a demand of 265,022 tracks. The same flow gives release 3.0's
netlist 538 tracks at about 249,500, and every layout of release 3.2's
netlist came out between 1,953 and 2,197 (runs tree-1 and release-3.2). The
two synthesized netlists differ only in the chip map's few cells (72,086
against 72,100 pins), so the new netlist's placements take about 6% more
wire, and why the placer does so was not found. Detailed routing closes
clean and the sign-off's routing and DRC pass. The miss stands in
signoff/pending (``global_route_overflow``). Placement without timing drive
gave 301 tracks on the same netlist, but its tree landed ``core_clk`` 9.3%
late at ss, and routability-driven placement and a target density of 0.45
left the placement as it was, so none was adopted (run release-3.2).

Sign-off and own checks
-----------------------

The installed sign-off command judges the block in two configurations on
the one layout, with the same locked limits. signoff/marabou_pcc_90mhz.toml
times it at the grade's 11.111 ns and carries goals of ``period_clk_ns`` at
most 11.111 and ``power_mw`` at most 130.29. signoff/marabou_pcc.toml sets
``CORE_PERIOD_NS`` to 12.5, times it at the specification's 80 MHz and
carries a goal of ``power_mw`` at most 121.73. Both must pass. Both are
release 3.3's: they read the patched RTL (eco/design.json and
eco/design_90mhz.json, written by ``make eco3_designs``) and the change's
layout, and carry its ``[frozen]`` table and goals (see History, Release
3.3). Release 3.0 passed both, with 29 checks each in a clean clone and 30
each with the lock under ``--release``, the frame time and row latency goals
among them (run release-3.0). Release 3.1, on the same layout, ends in SIGNOFF OPEN in both,
with 28 checks passing and the register check open, and ``--release`` fails
on that row (run release-3.1).

The design's bench in both configurations holds twelve runs of the
testbench: ten released runs, ``marker_errors`` and ``stall_resets``. The
sign-off command takes at most twelve, so the other nine (a second seed of
``resets`` and ``backpressure``, four marker runs and three stall runs) stand
in both configurations' extra bench and in make signoff's own runs, and do
not count at a release (review P1). The backpressure run also parks the
output on the third-last word of a frame until the next frame's first row
has been taken, so that the next frame's first word waits four entries deep
in the output queue and moves up through it.

The testbench catches 27 of the 30 mutants drawn over all modules and 19 of
the 20 in control logic, against thresholds of 26 and 14, in both
configurations, with 99.84% of lines and 99.2% of branches covered (run
mutants-1). Four drawn mutants survive, and no input makes an output show
them: a table memory's read data gate held open (the lane reads the
register only in the cycle after a table read has loaded it anyway), a row
bank's read port held on (the gap stage passes the data on only for a
valid, fresh read), an inverted term of the reorder's position enable
(it counts only for a split word, which eight lanes never give), and the
output packer's flush row loaded in every cycle (it is read only one cycle
after an input word has loaded it in either design). Run mutants-1 gives
the proofs and the steps that rest on reading the RTL.

The reorder's chip map is declared ``logic [3:0][1:0] map_chip [2]``, two
slots of four two-bit columns packed within the slot. Synthesis and every
reading of the RTL by the sign-off's register check then name its bits
alike, ``map_chip[SLOT][2*COLUMN+BIT]``, and the check passes in both
configurations with no register listed as retimed. Declared as ``logic
[1:0] map_chip [2][4]`` (releases 1.0 to 3.1), the bits took different names
in the check's last reading of the RTL, which named eight words by slot and
column, and the check failed on a pairing of names (run regcheck-1).
Release 3.2's function is release 3.0's in every cycle: ``make lockstep30``
runs both RTLs side by side on random stimulus and compares every output in
every cycle, and ``make rtl_equivalence30`` proves them equal at every
output, register and macro pin. Release 3.3 differs from both where
``rst_n`` meets a register access (see History).

The project's own checks cover what the command does not measure. ``make
signoff`` builds release 3.2's layout from the sources to GDS with the
checks that read the base (overflow, the trial, the spare and floorplan
cases), then release 3.3's change on it, the hand-off views and the checks
of the final layout on the change's results, every other check below, the
sign-off command on both configurations, and last the reach report on the
sign-off's 90 MHz parasitics and the area report, which reads the base's
stage databases and the sign-off's power. The testbench runs, the marker,
stall and gate runs and the four-state run take release 3.3's RTL, and the
lockstep runs against releases 1.0, 2.2 and 3.0 and the proof take release
3.2's. A check that the project wrote is seen to fail on a bad input where
the table names one (tests/cases/).

.. list-table:: Own checks of make signoff
   :header-rows: 1

   * - check
     - make target
     - script
     - bad case
   * - no cell outside the approved list, in the final netlist and the
       routed DEF
     - ``check_final``
     - scripts/check_cells.py
     -
   * - cell area against the logic's, the spares' and the whole's budget,
       outline aspect, macro orientation and pin faces, pin sides, routing
       layers
     - ``check_final``, ``check_floorplan_bad``
     - scripts/check_floorplan.py
     - each budget set below the placed area (``floorplan_*.mk``)
   * - eight chains, their balance and ends, and a shift through each
     - ``check_final``
     - scripts/check_scan.py, tools/scan_shift.sh
     -
   * - a clock gate on every lane, the reorder write registers, every
       memory and every gated queue entry
     - ``check_final`` (``check_gates_bad`` in CI)
     - scripts/check_clock_gates.py
     - one bit of an output queue entry on the free clock
   * - no control output or ``scan_out`` unknown after reset, from an
       unknown start, on the RTL and the final netlist
     - ``fourstate``, ``check_final``
     - tools/fourstate.sh
     -
   * - a supply via of each net at both faces of every macro
     - ``check_final`` (``macro_feeds``)
     - scripts/macro_feeds.tcl
     -
   * - the spare groups: count, mix, places, ties, open outputs, flops on
       ungated leaves and in the chains, free sites beside each tie, tie
       wiring, and every spare as the spare stage placed it
     - ``check_final``, ``check_spares_bad``
     - scripts/check_spares.py
     - a removed and a resized spare
   * - mean insertion of ``core_clk`` and ``reg_clk`` at ss, tt and ff
       inside the window
     - ``clock_report``, ``clock_report_bad``
     - scripts/clock_report.tcl
     - references 0.05 points outside and inside each edge
   * - every clock cell where the tree's last step left it, the trim's
       cells listed
     - ``clock_places``, ``clock_places_bad``
     - scripts/check_clock_places.py
     - the reorder write gate one site to the right
   * - slew at every clock tree pin at each corner and mode
     - ``clock_slew``
     - scripts/clock_slew.tcl
     -
   * - global-route overflow no worse than 1,219 tracks
     - ``overflow``, ``overflow_bad``
     - scripts/check_overflow.py
     - a log one track over
   * - release 2.2's change as a trial route, at most 40 nets and 0.5 ns
     - ``trial_route``, ``trial_report``, ``trial_report_bad``
     - flow/trial.tcl, scripts/trial_report.py
     - a net limit below the trial's own figure
   * - the path groups below a spare's detour at 90 MHz, against release
       2.1's list
     - ``spare_reach`` (after the sign-off), ``spare_reach_bad``,
       ``spare_reach_floor_bad``
     - scripts/spare_reach.py
     - a slack that is not a number, a listed group below its release 2.1
       slack, a new group below the largest detour
   * - the area report: every cell of the final layout in a class, every
       repair buffer given to the stage and repair that added it
     - ``area_report`` (after the sign-off), ``area_report_bad``
     - scripts/area_stage.tcl, scripts/area_report.py
     - a garbled stage table, a missing stage table, a missing database
   * - the slow timing abstract against the routed block, port by port at a
       generated top
     - ``abstract_check``
     - scripts/abstract_top.py, scripts/abstract_check.tcl
     -
   * - the abstract against an earlier release's (``make lef_compare
       REFERENCE_LEF=...``, run by hand at a release)
     - ``lef_compare_bad``
     - scripts/compare_lef.py
     - the ``clk`` pin moved to met3
   * - the lane counts that are not signed off
     - ``lanes``
     - scripts/check_lanes.sh
     -
   * - the marker runs at both periods, which must fail on release 1.0's
       RTL on ``COEF_ALIGN`` and ``MARKER`` alone
     - ``marker_runs``, ``marker_release``
     - tools/marker_bench.sh
     - release 1.0's RTL
   * - the stall runs at both periods, which must fail on release 2.1's RTL
       on ``STALLED`` alone, with the backpressure runs, and the reset runs
       only at the reset entry
     - ``stall_runs``, ``stall_release``
     - tools/marker_bench.sh
     - release 2.1's RTL
   * - release 1.0's RTL and release 3.2's cycle for cycle at every output
       but ``STATUS`` bit 14, with ``MARKER`` at 0
     - ``lockstep``, ``lockstep_bad``
     - tests/lockstep_tb.sv, tools/lockstep.sh
     - a late ``coef_ready``
   * - release 2.2's RTL and release 3.2's cycle for cycle at every output
     - ``lockstep22``, ``lockstep22_bad``
     - tests/lockstep_tb.sv, tools/lockstep.sh
     - ``STALLED`` shown in bit 15 as well
   * - release 3.0's RTL and release 3.2's cycle for cycle at every output,
       with ``pix_sof`` inside rows as well
     - ``lockstep30``, ``lockstep30_bad``
     - tests/lockstep_tb.sv, tools/lockstep.sh
     - a read address bit held at 1
   * - release 3.0's RTL and release 3.2's equal at every output, register
       and macro pin, the chip map's bits paired by element
     - ``rtl_equivalence30``, ``rtl_equivalence30_bad``
     - tests/proofs/release30_equivalence.ys, tests/proofs/release_equivalence.sh
     - a chip-map bit flipped in the row-end update
   * - release 3.0's RTL and release 3.3's cycle for cycle at every output,
       with every ``rst_n`` pulse between register accesses, and, for the
       check's own stimulus, differing only on ``reg_ack`` and ``reg_rdata``
       within 150 cycles of an ``rst_n`` that meets one
     - ``lockstep33``, ``lockstep33_bad``
     - tests/lockstep_tb.sv, scripts/reset_mismatches.py
     - ``rst_n`` at any time (the known difference)
   * - release 3.2's routed base as its committed digest, before the change
     - ``eco3_layout``, ``eco3_digest_bad``
     - scripts/base_digest.py
     - a flop moved by one site
   * - release 3.3's GDS against release 3.2's, layer by layer: only
       ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` differ
     - ``eco3_masks``, ``eco3_masks_bad``
     - scripts/mask_xor.py
     - a flop moved by one site in the GDS
   * - the trim's rules: inside the window at ss, tt and ff on routed wires,
       steps within a third of the overlap
     - ``clock_trim_bad``
     - flow/clock_trim_rules.tcl, scripts/clock_trim_cases.tcl
     - inside at ss and outside at tt, and a step over its bound
   * - each gated queue entry's gate open exactly when release 2.2's RTL
       loads it
     - ``gate_checks``, ``gate_checks_bad``
     - tests/gate_checks.sv
     - the shift left out of an entry's enable
   * - the model's marker and stall cases, and the model without them
       against release 1.0's and release 2.1's model
     - ``model_marker_test``, ``model_marker_bad``, ``model_stall_test``,
       ``model_stall_bad``
     - tests/test_model_marker.py, tests/test_model_stall.py
     - a model that skips the check on pad words, and one in which the
       clear wins over a set

``make port_report`` and ``make path_groups`` write the port timing and the
worst path of each group for the integration notes and the run records, and
judge nothing. The block is flat, with no hardened partition, so there is no
flat timing across a hierarchy to check.

The outline's aspect, the trial route's miss, the global-route overflow and
``reg_clk``'s insertion stand in signoff/pending, which the reports and the
sign-off read as open items. A release is rebuilt from its commit by
checking the commit out into a folder of its own and running ``make
signoff`` there (see History for the commits). The lockstep runs and the
model tests take the sources of releases 1.0, 2.1, 2.2 and 3.0 from their
commits by git, so a checkout needs that history.

``make ci``, which CI runs on every landing, takes the model's tests, the
testbench through the sign-off command at 80 MHz with coverage and mutants
and the lock, design and bench at 90 MHz, the other lane counts, synthesis
with its equivalence proof, the flow through placement with its checks and
their bad cases, the placed equivalence proof, the scan and four-state
checks, the early sign-off on the placed design in both configurations, the
gate assertions, the four lockstep runs, the proof against release 3.0's
RTL and the trim's rule cases. ``.ci/run`` writes release 3.3's patched RTL
before the groups start, since steps of several groups read it. The steps run in six groups side by
side, each group in order on its own share of the cores that make may run on
(``CI_CPUS`` names others), and the table at the end gives every step's
verdict and time. Only the first group builds the netlist and the placement,
and the lane counts' step waits for that synthesis. One after another the
steps took 17.6 minutes on release 3.0 (run release-3.0) and 21.6 minutes on
release 3.1 beside the clean-checkout sign-off (run release-3.1). In groups
they took 9.5 minutes on seven cores of a loaded machine (run ci-1), and
with the three new steps 6.8 minutes on eight cores and 5.2 minutes on all
fifteen (run release-3.2). With ``lockstep33`` the 30 steps took 4.8
minutes on seven cores beside the clean-checkout sign-off (run
release-3.3).

History
-------

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 9e06540, and the first pass to GDS and the whole
sign-off (runs route-1, signoff-1 and signoff-2) called for no RTL change.
From there on every RTL change names its reason in the commit message, which
is a report, a review finding or a failing test. The outline was first
frozen at a band of 265.4 um and 36.9% (runs outline-1, route-2 and
signoff-3), 10% less die than the trial outline but short of 48% and of the
die goal, and then moved to the 48% outline that every release has kept
(run outline-2). The derivation that fixes it is in Floorplan, Outline.

Release 1.0 (commit 719cd82) closed at 12.5 ns with the designed clock tree
at +0.978 ns of setup and +0.097 ns of hold, 126.3 mW at the workload and
0.56 mV of IR drop (runs signoff-5 and release-1.0). It aimed at a mean
insertion of at most 3.3 ns for every register group on placement wires,
which the routed tree missed by up to 0.25 ns. The stock tree on the same
placement had given 3.85 ns and +0.537 ns (run signoff-4). Its insertion by
group is in run signoff-5.

ECO 1 (release 1.1)
~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 18dccab) added the coefficient frame marker (interface
specification, section Coefficient frame marker) as a functional ECO on
release 1.0's routed database, the way a chip team changes a signed-off
block. No tool computes a functional patch, so the change was written by
hand as five flops, 14 gates and an input buffer on the released netlist,
proved register for register against the synthesis of the patched RTL, and
placed and routed with every other net held, which cut the nets routed again
from 399 to 279. Setup stayed at +0.978 ns and hold went to +0.086 ns (runs
eco1-signoff-1 and release-1.1). Its clock insertion is the reference that
every later release is held to. Since release 2.0 the marker is part of the
RTL, the reference model and the testbench, and the lockstep run against
release 1.0 checks the interface specification's claim of equivalence with
``MARKER`` never set.

Release 2.0, the 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 (commit 135ad5e) is a faster grade of the same block, with
``core_clk`` at 11.111 ns, a drop-in for release 1.1 with the same die,
pins, macros, channels, grid and outside budgets. Release 1.1's layout timed
at 11.111 ns failed three groups by up to 0.41 ns, so the block was
synthesized, placed, given its tree and routed again at the new period,
which closed every group without an RTL change at +0.019 ns (90 MHz) and
+1.408 ns (80 MHz) of setup, within 1.1% of release 1.1's insertion with
leaf clusters of 250 um, 331,540 um2 of cells against the new budget of
339,800 um2, and 136.9 mW at 90 MHz (runs grade-1 and release-2.0). Global
routing ended with 576 tracks over the adjusted capacity.

Release 2.1, spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 (commit fb2a638) is release 2.0 with the 36 spare groups, so
that a fix to a taped-out chip no longer needs new base masks as ECO 1 did.
The spares moved the logic, so the tree was built anew, and release 2.0's
settings landed it late. Four changes brought both clocks under release
1.1's means: the spare flops on leaves of their own after the tree,
double-width clock wires, the test clock mux at mux2_8 before the tree and a
``reg_clk`` trim by cell size. The repair on global routes was left out for
a margin behind the tree, and the timing ECO took the router's own repair on
extracted wires. Setup was +0.189 and +1.578 ns, hold +0.074 ns, logic and
spares 327,061 and 6,171 um2, power 136.3 mW at 90 MHz. Global routing ended
with 1,219 tracks over the adjusted capacity against release 2.0's 576, a
listed miss (runs spares-1 and release-2.1). Release 2.1 left in its base an
SRAM clock gate mended by a buffer beside it rather than at its cause,
``reg_clk`` 2.84% early at tt, and full ``met1`` and ``met3`` in the band,
which release 3.0 took up.

Release 2.2, STATUS.STALLED in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 (commit 7c0bfa6) is the first change made in the metal and via
layers alone on release 2.1, the tape-out base. It adds ``STATUS.STALLED``,
since the row latency of 16 cycles is only promised without backpressure.
The RTL stayed as released and the change stood as patches to the RTL, model
and testbench with an ECO stage of its own, which used 20 spares in 12
groups, routed 40 nets with every other net held, re-cut ``mcon``, ``met1``
to ``met4`` and ``via`` to ``via3``, and added, removed, resized or moved no
cell (runs eco2-1 and release-2.2). The slew limit of 0.5 ns decided its
layout, because the band's full ``met1`` and ``met3`` made its wires detour.
Its held route moved ``reg_clk``'s mean by 0.8%, which is why the insertion
window is 2.2% on the late side. The change's spares, taps and route are
told in the integration notes and in run eco2-1, and the trial route repeats
it on every later base.

Release 3.0, power recovery on a new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 (commit 0fd9af0) is the next full mask set after release 2.2. It
takes the frame marker and ``STATUS.STALLED`` into the RTL, puts the queue
entries that load rarely on clock gates of their own for at least a tenth
less logic power at the workload, and mends the causes that release 2.1 left
in its base. The gated entries at the far east end made the old tree settings
two levels deeper and 4.5% late (run base3-1), so the tree is built without
timing in a window of 3% below to 2.2% above release 1.1's insertion, with
its clock cells held in place (run base3-2). The power goals were set from
release 2.2's measured power (run power-1) and met with 12.7% less logic
power (run power-2). The coefficient inputs first lost their release 2.1
reach slack, and a flow-only later budget in the timing ECO gave it back
(run base3-3). The derivations now stand in Clock tree, Power, Timing
budgets and Spare cells. Release 3.0's record, with its comparison against
release 2.2, is run release-3.0. Its SIGNOFF PASS rested on a ``[[retimed]]``
entry for the reorder's chip map and address bits, which release 3.1 found
untrue: no step moves those registers, and without the entry the register
check fails on release 3.0's netlist (run regcheck-1).

Release 3.1
~~~~~~~~~~~

Release 3.1 keeps release 3.0's RTL, netlist and layout. It takes the
``[[retimed]]`` entry for the reorder's chip map and address bits out of the
block's configuration, since no step moves them. Without it the sign-off's
register check fails on a pairing of names, and a declaration that mends the
pairing gave new layouts whose clock trees missed the insertion window, so
the check stands open as a fault of the command (run regcheck-1). The
testbench's backpressure run catches one more drawn mutant, and the other
four survivors are shown to be invisible at the outputs (run mutants-1). The
area of the layout is measured by class and by the repair that added each
buffer (run area-1), and this plan describes the block as it is built.
Release 3.1 is not signed off, because of the open register check (run
release-3.1).

Release 3.2
~~~~~~~~~~~

Release 3.2 declares the reorder's chip map packed within a slot, so that
the sign-off's register check names its bits as synthesis does and passes
with no retimed entry (run regcheck-1). Its function is release 3.0's in
every cycle (``make lockstep30``, ``make rtl_equivalence30``). The new
netlist needed a new layout. The plan was a tree whose insertion is set
below the window by a designed top, with a trim of fine steps on its trunk,
but three such trees came 0.4 to 1.0 ns above the window before routing,
and the floorplan's gated registers at the band's east end put the shortest
tree within 0.15 ns of the window's bottom (run tree-1). The register check
therefore came first. The builder's tree with release 3.0's settings, and
the input queue's gates started at full strength, puts ``core_clk`` inside
the window at every corner and ``reg_clk`` 6.66% early at ss, a change that
the integration notes give for the chip's tree. The trim now judges its steps at ss, tt and ff on
routed wires and keeps none on this layout. The scan chains no longer end
on a flop that launches a crossing, which the sign-off's crossings check
failed on the first layout, and a strong copy of the output queue's take
signal stands by the east spare group for a later metal-only change.


Release 3.3, the register crossing in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.2 and every earlier release the core reset also reset the core's
copy of the request and the acknowledge level. An access carried out one or
two ``clk`` edges before the core entered reset then lost its acknowledge
before the port had seen it, and the core, leaving reset with the request
still high, carried the access out a second time on the reset register
file: a geometry write survived the reset, a ``CONTROL`` write of 0x2 let
frames start before the post-reset sequence, and a read returned the value
after the reset. The reset test swept ``rst_n`` across table accesses only,
where an access done twice looks like one done once. Release 3.3 takes the
core reset off both (see Clocks, resets and test), which also moves an
access that waits through the core's reset to the edge at which the core
leaves reset, two edges earlier.

The RTL of release 3.2 stays in rtl/ so that make rebuilds its routed
database, and the change is eco/rtl.patch, applied by make to a copy. The
layout change is a stage on release 3.2's routed database (flow/eco3.tcl)
that finds its cells by query: the two AND gates of the request
synchronizer take their data on both inputs, and ``spare_1_2_mux2_2_0``, 25
um from the acknowledge register, passes the old next value while the level
is 0 and the synchronized request while it is 1. It routes 8 nets with every
other net held, adds, removes, resizes or moves no cell, and changes
``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` alone (``make
eco3_masks``). Both sign-off configurations are release 3.3's, with a
``[frozen]`` table against release 3.2's routed DEF and goals of no cell
added, removed, resized or moved and at most 20 nets routed again. The
testbench's reset test now carries register writes and reads out one and
two edges before the core enters reset, and ``CONTROL`` writes whose third
edge falls before, at and after the edge at which the core leaves reset,
and fails on release 3.2's RTL.
Release 3.3 is release 3.0 in every cycle where ``rst_n`` meets no register
access (``make lockstep33``), and differs from it where ``rst_n`` meets a
register access (interface specification, section Resets)
(``make lockstep33_bad``). Run release-3.3 holds the figures.
