Marabou-PCC design review
=========================

The plan was reviewed before any design work by reviewers who saw only the
requirements and the plan, and a second set of cases was worked through the
plan later. A third set was worked through the layouts and their sign-off
once the block had been routed, a fourth through the plan's outline
arithmetic after release 1.0, a fifth through the plan of ECO 1, a sixth
through the plan of release 2.0, the 90 MHz grade, a seventh through the
spare plan of release 2.1, and later sets through the plans of releases
2.2, 3.0, 3.1 and 3.2, and one fault through release 3.2's RTL. Each finding
below was a failing case that could be shown on the plan, the RTL or in a
run record. The table
gives the fix that the plan, the specification or the layout scripts now
carry, and the test or run that covers it. Test names are the testbench's
runs (``test=NAME``) and the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Gap-edge rows hold the input for about 254 cycles each. A source that
       never exceeds 15 words in 16 cycles falls behind by about 3,000
       pixels a frame, and a workload that offers a word on every cycle does
       not show it.
     - 15 in 16 is the link's long-run rate, and the receivers' buffers
       present a word on every cycle after a hold. The integration notes
       give the buffer depth from the measured queue depth.
     - ``test=workload`` (``FIGURE frame_cycles``), ``test=queue`` (depth and
       hold per gap-edge row), integration notes
   * - R2
     - serious
     - A reversed row is read from its top address down. If the framer stalls
       near the end of a row, the row two later overwrites the first address
       of the slot before it has been read. A long stall does the same to
       forward rows.
     - The writer never overwrites a slot address before it has been read,
       whatever the backpressure, and the frame time still holds in every
       geometry.
     - ``test=backpressure`` (random stalls on both inputs and the output,
       bursts in the last 16 words of reversed and forward rows, every pixel
       checked)
   * - R3
     - serious
     - Copying a forward gap-edge row into G0 and G1 while it streams needs
       two writes a cycle on port 0 for 117 cycles.
     - The gap-edge row stays in its slot for its first two virtual rows,
       each pass copies half of every word, one write a cycle, and the third
       virtual row is replayed from G0 and G1.
     - full frames in every run, an RTL assertion of at most one port-0
       access per G memory per cycle, every virtual row checked
   * - R4
     - serious
     - At 6 or 7 lanes a row does not fit slots of one bank per lane pair,
       G0 would need 342 addresses, and the scaled frame bound was below the
       real input time.
     - Slots and G memories hold pixels by module pair with byte masks for
       partial pairs. A row is ``ceil(1024/LANES)`` words and the frame bound
       is ``floor(512 * W * 16 / 15)``.
     - lane-count check script (synthesis and a short testbench run at each
       lane count that is not signed off)
   * - R5
     - serious
     - A row-end word accepted while its coefficient word is 5 cycles late
       leaves its first output word at 19 cycles.
     - ``pix_ready`` stays low on the row-end word until its coefficient word
       is in the skid buffer.
     - ``test=late_coefficients`` with the latency asserted on every row
   * - R6
     - serious
     - With both halves in one row direction the two gap-edge rows are
       adjacent, and the second one writes G0 and G1 while the first still
       replays from them.
     - Legal but slower: the second row's row-end word is held until the
       first row's replay no longer needs G0 and G1.
     - ``test=adjacent`` (both halves descending, then ascending) and ``test=geometry`` (every row reversed, shuffled segments)
   * - R7
     - serious
     - A core reset alone clears read data and acknowledge after the register
       side has taken the acknowledge, and a read completes with reset values.
       A register-port reset alone clears address and data while the core
       samples the request, and a write lands at an address nobody wrote.
     - Only the request and acknowledge levels of the crossing are reset.
       Address, data, write flag and read data have no reset, so a completed
       access is one consistent transfer and a cut one takes effect whole or
       not at all.
     - ``test=resets`` (each reset alone asserted in every cycle of a
       register transfer, at its minimum length)
   * - R8
     - serious
     - The north row turned by 90 degrees puts port 0 on the east face,
       against the data flow, and leaves port 1's csb1 and addr1 bits facing
       the core edge with no room to reach them.
     - South row R270, north row R270 mirrored north to south, and a strip of
       about 10 um along each row's edge face.
     - floorplan check script (orientation and pin faces), placement and
       global route without overflow
   * - R9
     - serious
     - The T0 to T1 channel of 37.5 um carried 173 nets over 122 tracks.
     - Channels sized from their nets at no more than 80% of the tracks
       (about 55, 65, 30, 30, 40 and 20 um), register port and scan in the
       north halves of the western channels.
     - global-route congestion map of the trial floorplan in its run record
   * - R10
     - minor
     - The plan gave 130 cycles of input hold per gap-edge row. The worked
       case gives about 254 cycles and about 240 buffered words.
     - Figure corrected, and the measured depth goes into the integration
       notes.
     - ``test=queue``
   * - R11
     - minor
     - The coefficient stream has no frame marker. After ``rst_n`` alone in
       mid-frame every later frame pairs pixels with shifted coefficients.
     - The DRAM reader restarts at a frame start whenever ``rst_n`` is
       asserted, an integration requirement.
     - ``test=resets`` with a coefficient source that restarts as the
       integration notes require
   * - R12
     - minor
     - A base of 65,000 plus a slope term of 938 cut to 16 bits gives 402,
       and with a gain of 0.9 the pixel leaves as 362 where 59,370 is right.
     - The deadtime result keeps 17 bits into a 17 x 12 multiply, then is
       rounded and saturated.
     - directed model case ``r12_table_segments`` and ``test=malformed``,
       which must see masked, saturated and 17-bit deadtime pixels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - One row with a dropped word leaves the join one coefficient word
       ahead, and every later pixel, in every later frame, takes the gain and
       mask of another pixel.
     - A short row is padded with masked words that use up its coefficients,
       a long row is cut at word ``W-1`` and its extra words are dropped
       without coefficients, an early ``pix_sof`` pads the frame to its end,
       and words outside a frame are dropped. The damage ends with the faulty
       row.
     - ``test=malformed``, model cases ``malformed_*`` for each rule
   * - S2
     - serious
     - Nothing makes room between frames for table and geometry loads. A table
       load overlaps the next frame and either corrupts lane reads or hangs,
       and a geometry write after the last input word changes rows still
       leaving.
     - ``CONTROL.HOLD`` holds the next frame start and lets the output drain,
       ``STATUS.IDLE`` reports it, and table and geometry writes take effect
       only while idle. Otherwise they are dropped and ``STATUS.REJECTED`` is
       set.
     - ``test=registers``
   * - S3
     - serious
     - An asynchronous assertion of ``rst_n`` just before a clock edge changes
       memory pins or a clock gate enable in the setup window, and the table
       memory can take a wrong write.
     - Both resets are synchronized on assertion too, and every register that
       drives a memory pin or a clock gate enable is reset through its data
       input. The minimum reset length includes the synchronizer.
     - ``test=resets``; the timing of those paths in every sign-off run
   * - S4
     - serious
     - With both halves in one row direction the two gap-edge rows are
       adjacent, and the input is held about twice as long, so the receivers
       need about 480 words, not 240.
     - The integration notes give the depth for adjacent gap-edge rows from
       the queue run in that geometry, including adjacency across a frame
       boundary.
     - ``test=adjacent`` (479 words, against 240 apart)

Implementation review
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - I1
     - serious
     - The outline study judged each outline by its global-route overflow
       alone. The bands of 182.6 and 210.2 um (46.7% and 43.8%) ended
       detailed routing with no violation and met the extracted timing (WNS
       +0.901 and +0.873 ns, hold +0.081 and +0.109 ns), yet were rejected
       for 514 and 23 tracks of overflow, and the outline was frozen at 36.9%
       (run outline-1).
     - An outline is judged by its routed result (router violations, DRC,
       LVS, antennas) and its extracted timing, and global-route overflow
       is only a forecast. The outline moves to 48%: die 2,239.28 x
       1,164.16 um with a band of 182.6 um.
     - runs outline-2 and signoff-5 (routed at 48.6%, no violation, setup
       +0.978 ns and hold +0.097 ns at sign-off)
   * - I2
     - minor
     - The plan showed that 48% and about 1.6:1 cannot both hold only for
       two rows of five macros, so another arrangement seemed open, and it
       gave no reason for keeping utilization over the aspect.
     - The plan works every arrangement. A 1.6:1 core of 2.58 mm2 is about
       2,031 x 1,270 um, five turned macros across leave 43.5 um for six
       channels, and unturned only four fit across, so ten need three rows
       and leave about 77 um for the logic. Utilization carries the
       specification's reason (die cost, 32 modules to a detector), so the
       aspect stays a listed miss.
     - plan, section RTL freeze; the floorplan check lists the aspect of
       1.93 as open (run signoff-5)
   * - I3
     - serious
     - The clock tree was built with the tree builder's defaults apart from
       its cell list and skew bound. At ss its insertion delay is 3.62 ns,
       29% of the period, with 0.31 ns of skew (run signoff-3). The port
       budgets count from the mean clock arrival at the block's registers,
       so the chip must deliver ``clk`` 3.62 ns ahead of the neighbours'
       registers, and 5% OCV on the two unshared trees of that length takes
       about 0.36 ns from every interface path.
     - The clock tree script sets the block's own targets for insertion
       delay and skew in place of the builder's defaults, and the
       integration notes give the insertion delay of ``clk`` and ``reg_clk``
       at each corner for balancing at the top.
     - clock reports at each corner and mode (run signoff-5: mean arrival
       3.60 ns at ss against 3.85 ns with the stock tree in signoff-4)
   * - I4
     - serious
     - Each macro has a ground and a power stripe along both its south and
       its north face, but the met5 pairs lay over the south faces only. In
       the final layout of route-2 the vias from met5 to the macros sit
       only at their south faces, so every macro is fed through one face.
     - Two sets of met5 pairs at one pitch, one starting with ground over
       the lower faces and one starting with power over the upper faces,
       feed both faces of every macro. The pitch is 28.8 um at the 48%
       outline. The vias are checked in the final layout, not in the
       script.
     - macro feeds check on the final layout (run signoff-5: a via of each
       net at both faces of all ten macros; the frozen outline's layout
       fails it at every upper face)
   * - I5
     - minor
     - The plan and the IR-drop check take the memories at the
       specification's 5 mW each, while sign-off reported 124.6 mW at the
       workload with 73.6 mW of it in the memories, 7.4 mW a macro (run
       signoff-3). By that figure the block draws about 69 mA, not the
       plan's 50 mA, so a chip grid sized from the plan is short.
     - The figure is found: the specification's 5 mW per macro, which the
       limits give as each macro's power, is added by the sign-off power
       check to what the macro's typical Liberty view draws at the
       workload's activity (about 2.9 mW for each table and reorder memory,
       mostly its clock pins, and 0.04 mW for each clock-gated gap memory).
       The IR-drop analysis loads every instance with these figures, so it
       is cautious by 23.6 mW. The plan, README and integration notes give
       the figure with this cause, and the current of about 70 mA.
     - sign-off power and IR drop (run signoff-5: 126.3 mW, 73.6 mW in
       the memories, 0.56 mV of drop)

Outline review
--------------

The plan's outline arithmetic (I2) ruled out three rows of unturned macros
on the 77 um left between the rows, but the middle row of two leaves about
1,070 x 397 um of logic beside it. This review worked that arrangement, two
rows of four unturned macros with G0 and G1 in the band, against the budgets
at 48.6% and 1.6:1 and found it infeasible. No fix is made, because the
arrangement is not taken up, so the fourth column gives what each case
would need instead. The aspect stays a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - O1
     - infeasible
     - At 48.6% and 1.6:1 the core is about 2,029 x 1,268 um and the band
       about 443 um. G0 and G1 leave two slots of about 22.75 um past them,
       198 met1 and met3 tracks in all. A cut at G0's west end carries about
       409 nets before G0's own 74-pin face: the port 0 faces of T1 and T3,
       the reorder write faces, and half each of the coefficient bus and of
       the register port and scan.
     - None in this arrangement. Slots wide enough need a band of about
       514 um, and the core is then 1,921 um wide for 1,919 um of macros.
       Moving G0 and G1 east brings the mouth of channel C into the slots.
     - plan, section RTL freeze, with this arrangement worked through; the
       aspect row of the pending list
   * - O2
     - serious
     - The south row's channels get about 110 um for 318 crossing nets (four
       port 1 faces, four west and four east faces, the coefficient bus).
       That is 89% of the raw met2 and met4 tracks before any supply strap,
       and the plan's 2.6 nets per um asks for 122 um.
     - Channels A and C would need about 58 um each, which narrows the slots
       of O1 further.
     - plan, section RTL freeze, with this arrangement worked through; the
       aspect row of the pending list
   * - O3
     - serious
     - Unturned, every macro has its ``dout1`` pins on the core edge, 141 to
       335 um from the nearest channel. The macro's output limit of
       27.56 fF reaches about 128 um of met3 or 160 um of met1.
     - The port 1 read data registers would need powered cell rows in the
       edge strips.
     - plan, section RTL freeze, with this arrangement worked through; the
       aspect row of the pending list
   * - O4
     - minor
     - Mirrored in pairs, the outer columns' east faces (``addr1[3:1]``,
       ``csb1``) lie on the core's west and east edges, with no channel to
       reach them.
     - Gaps of about 3 um at the core edges would be needed.
     - plan, section RTL freeze, with this arrangement worked through; the
       aspect row of the pending list
   * - O5
     - minor
     - The 130 coefficient pins get about 80 um of south channel mouths,
       0.62 um a pin, and the 103 register port and scan pins go into the
       north mouths.
     - The pins would need met2 at single pitch, or the mouths would need
       to be wider.
     - plan, section RTL freeze, with this arrangement worked through; the
       aspect row of the pending list

ECO 1 review
------------

The plan of ECO 1 (the coefficient frame marker, see the interface
specification, section Coefficient frame marker) was worked through ordinary
frames, malformed input, resets and mode changes before the RTL patch was
written. Ordinary operation held: with correct markers the flag stays 0 at
row ends, for pad words, long rows, dropped words, words taken while idle and
``MARKER`` set in mid-frame. The marker is part of the RTL since release 2.0,
and the fixes and runs below stand for it. The marker runs are those of the
testbench copy that make writes from tests/marker_tb.patch, which both
sign-off configurations run as their extra bench and ``make marker_runs``
runs on its own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - ``rst_n`` alone at row 200 with a reader that does not restart. The
       reset clears ``MARKER``, the release 1.0 sequence then writes
       ``CONTROL`` = 0 to clear ``HOLD``, and every later frame is shifted
       while ``COEF_ALIGN`` stays 0. The table-load sequence clears
       ``MARKER`` too.
     - Every ``CONTROL`` write carries ``MARKER`` (0x2 to release, 0x3 to
       hold). The interface specification's register and reset tables and
       the integration notes' sequences say that ``rst_n`` clears it.
     - ``test=marker_reset``: the documented sequence after ``rst_n``
       alone at row 200, flag expected 1; the same with ``CONTROL`` = 0,
       flag expected 0
   * - E2
     - serious
     - ``rst_n`` falls mid-row with ``coef_ready`` at 1 and the reader
       restarts at once. The core enters reset only at the third edge, so
       up to three words of the new frame are accepted and lost, and the
       flag sets for a reader that obeys release 1.0's rule.
     - The reader offers a new frame's first word only once ``rst_n`` has
       risen, and the interface specification says why.
     - ``test=marker_restart``: ``rst_n`` falling so that the word is taken
       at the first, second and third edge after the fall, with the reader
       restarting at the fall (flag 1) and after the rise (flag 0)
   * - E3
     - serious
     - "Exactly as release 1.0 at every port" fails in shift mode, since the
       chains grow by five flops, and the released testbench checks bounds,
       so a patch that moved ``coef_ready`` by one cycle would pass it.
     - The claim holds in functional mode from reset with ``MARKER`` never
       set. The chain table and patterns of ECO 1 are handed over anew.
     - ``make lockstep`` (release 1.0's RTL and this RTL on the same random
       stimulus, every output compared every cycle, ``MARKER`` at 0), which
       ``make lockstep_bad`` shows failing on a late ``coef_ready``; the scan
       check and shift run on the final layout in ``make signoff``
   * - E4
     - minor
     - With the flag set, clearing ``MARKER`` leaves ``STATUS`` at 0x2002
       where release 1.0 reads 0x0002, so sticky and masked designs
       disagree.
     - The flag is kept until a write of 1 clears it, and the release 1.0
       claim is stated for ``MARKER`` never set since reset.
     - ``test=marker_clear``: ``MARKER`` cleared with the flag set, then
       the flag cleared; a clear at the edge of a set leaves it 1

Release 2.0 review
------------------

The plan of release 2.0, the 90 MHz grade, was worked through its timing at
11.111 ns, the chip's view of the block, its tests and its two sign-off
configurations. The port figures at 11.111 ns as the 80 MHz slack less
1.389 ns held, and so did the register port on ``reg_clk``, the crossing's
bound of one core period, hold independent of the period, the clock gate
enables (about 2.4 ns left) and the memory address and write paths (about
3.1 ns), shift mode at 50 ns and the 200 ns minimum reset (18 cycles at
90 MHz). The findings below are the four that the plan did not carry.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The plan made the 3.3 ns insertion target binding for the grade. The
       chip balances its tree to the block's 3.60 ns at ss (1.96 ns at tt,
       1.27 ns at ff), so with a 3.3 ns tree the block's registers clock
       0.30 ns before the neighbours', every input path loses 0.30 ns at the
       chip, and the ready and output paths reach the neighbours' registers
       early, against their hold. The port budgets count from the block's own
       mean arrival, so neither sign-off configuration sees it. The gain is
       about 0.03 ns, 10% OCV on the two unshared branches.
     - The mean insertion of ``core_clk`` and ``reg_clk`` at the registers
       stays within 3% of release 1.1's at ss, tt and ff in functional mode.
       The 3.3 ns aim stays with release 1.0.
     - the clock report (``make clock_report``) at ss, tt and ff on the
       final layout against release 1.1's means, in ``make signoff``; its
       figures in runs grade-1 and release-2.0
   * - G2
     - serious
     - The die is fixed, and the floorplan check fails above 49.0% placed
       utilization (325,743 um2). Release 1.1 has 323,582 um2, so 0.67% is
       left, about 82 scan flops, while a resynthesis at a 12.5% shorter
       period and the repair of three failing groups need more. The grade
       could never pass its own checks.
     - The grade's final standard-cell area is budgeted at 339,800 um2 or
       less, 5% over release 1.1 and 51.1% of the 664,781 um2 that the
       macros leave. The outline stays release 1.1's, and the die goal
       holds.
     - the floorplan check with the grade's budget in CI and ``make
       signoff``, and the floorplan check's bad case, which fails above it;
       the area of each run in the run table (runs grade-1 and release-2.0)
   * - G3
     - minor
     - The plan gave about 4.6 ns for the half-cycle read at 90 MHz. With
       the derated clock-to-output (0.53 ns), the uncertainty and the
       register's setup it is 5.556 - 0.53 - 0.375 - 0.44 = 4.2 ns. Moving
       the read data registers into the channels to win time had overflowed
       global route.
     - Figure corrected. The path loses half of 1.389 ns and keeps at least
       +0.28 ns, so the read data registers stay at the band edge.
     - the half-cycle read paths named with their slack in run grade-1
       (``make path_groups``)
   * - G4
     - minor
     - The limits carry 5 mW per memory, and an included file cannot
       override them, so the 90 MHz configuration's power and IR checks
       count 50 mW for the memories, not the 56.25 mW that 90 MHz implies.
       A second IR analysis at the scaled figure would repeat a sign-off
       check. The grade's period is not in the limits.
     - The sign-off's figures are reported as they are, and the scaled
       memory power (5.625 mW each) is given in the plan and the integration
       notes as an estimate, with the sign-off's IR drop scaled with the
       power (about 0.48 mV against 36 mV, run grade-1). The period stands
       as a goal of the grade's own sign-off configuration, and the README
       says so.
     - the power and IR rows of run release-2.0, with the sign-off figure
       and the estimate both named

Release 2.1 review
------------------

The spare plan of release 2.1 was worked through the budgets, the scan flow,
the clock tree and the reach of a later change, against release 2.0's
documents, constraints, layout scripts and run records, the kit's LEF and
slow Liberty, and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - 32 groups of 151 um2 are 4,845 um2, which leaves 3,415 um2 under the
       339,800 um2 budget. Release 2.0's layouts varied by 11,433 um2 with the
       tree settings alone, and the only other setting that met G1 (175 um
       clusters) gave 339,970 um2 before spares, 344,815 um2 with them.
     - The logic keeps its 339,800 um2 budget, and the spares get 6,200 um2
       on top (the whole at most 346,000 um2, 52.0%). Groups are placed after
       global placement, which moves the logic least.
     - the floorplan check holding both budgets and the whole on the placed
       and final layouts in CI and ``make signoff``, and its bad cases, which
       fail above each (``make check_floorplan_bad``); the area of logic and
       spares in the run table (runs spares-1 and release-2.1)
   * - S2
     - serious
     - The scan stitcher takes every cell with SCD and SCE as a scan flop. A
       spare flop with Q open stops it on a null net, a tied SCE stops the
       scan enable tree, and the scan check would report 64 flops on no
       chain.
     - Spare flops are stitched into the chains like every other flop, with
       scan enable from ``scan_en``, D low and DE high. Each takes scan data
       from its own output until the stitch. The chains grow by 9 each and
       stay balanced, and a later change needs no chain change.
     - the scan check and the shift simulation through each chain of the
       placed and final netlists, and the four-state run on the final
       netlist with every ``scan_out`` known after reset (runs spares-1 and release-2.1)
   * - S3
     - serious
     - A marked spare flop stops the tree builder, and the flow marks cells
       against repair.
     - Only the spare gates, the tie and the tie nets are marked. The flops
       are not; all spares are fixed in place from the stage on, and the
       spare check holds every spare's cell and place from the stage to the
       final layout.
     - the spare check on the placed and final DEF (count, mix, places, ties,
       open outputs, flops on ungated leaves and in chains, no change since
       the stage), and its bad cases with a spare removed and a spare
       resized (``make check_spares_bad``)
   * - S4
     - serious
     - A spare at 115 um adds about 25 fF, and at ss the spare takes 0.35
       (nand2) to 0.9 ns (mux2) while the base driver slows by about 0.3 ns.
       A changed release condition on ``u_input.pix_ready`` (+0.240 ns at
       90 MHz) would end near -0.4 ns, and lane 7's multiply, the gap edge
       split, ``out_ready`` and the coefficient inputs have less. A
       metal-only change cannot resize base cells.
     - The plan derives the detour from the slow Liberty (0.85 ns for a
       typical gate with the slower base driver, 1.20 ns for ``mux2_2``). The
       release lists the path groups whose 90 MHz setup slack is below it,
       and the integration notes say that a metal-only change there keeps
       80 MHz only or needs base masks.
     - the reach report of the final layout (``make spare_reach``) in the
       release record, and its bad case on a report it cannot read
       (``make spare_reach_bad``)
   * - S5
     - minor
     - A ``conb_1`` packed against a neighbour breaks the flow's placement
       padding or npc.2.
     - A free site on each side of each group's tie, with spare cells beyond
       it.
     - the spare check (sites beside each tie hold fill or nothing) and the
       DRC of release 2.1
   * - S6
     - minor
     - The groups had no antenna diode, and a diode is a base-layer cell, so
       a long new net could only be mended by a layer change.
     - One ``diode_2`` in each group.
     - the spare check (mix)
   * - S7
     - minor
     - The coefficient capture registers lie about 530 um from the nearest
       band group.
     - Four groups outside the band, in the two westmost channels, south and
       north, 36 in all. In this floorplan the capture registers stand at
       the southern mouths of these channels and the register port at the
       northern ones, so the groups stand just beyond the mouths.
     - the spare check (places) and the picture of the spare groups
   * - S8
     - minor
     - One ``buf_4`` a group gives 32 repeaters, where ECO 1 alone needed 35.
     - Two ``buf_4`` in each group.
     - the spare check (mix)
   * - S9
     - minor
     - The only spare flop had no enable, while about 1,650 of the 4,301
       ``core_clk`` registers sit behind clock gates and ECO 1's bits were
       ``sedfxtp_1``.
     - One of the two spare flops is ``sedfxtp_1``.
     - the spare check (mix)

Release 2.2 review
------------------

The plan of release 2.2, the first metal-only change on release 2.1, was
worked through the port timing of ``out_ready``, the clock insertion at the
spare registers, the released testbench and the reset of a register without
a reset pin, against release 2.1's constraints, layout, spare list and run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - ``out_ready`` may change at a ``clk`` edge (0 ns of minimum input
       delay), and a spare register's clock arrives about 1.27 ns later at
       ff. A tap at the port buffer, through an inverter and a nand2 of an
       east group into a spare register, takes about 0.15 ns, so hold would
       miss by about 1.2 ns, and spare ``buf_4`` cells at about 0.06 ns each
       cannot make that up.
     - The stall condition is taken from ``out_valid``'s register output
       and from a copy of the output queue's take signal behind two
       inverters (``out_valid`` xor take), never from the port buffer's
       net. Of the copies near the east group the one with the most setup
       slack is taken, so the ``out_ready`` group's worst path keeps its
       gates. The input budget counts from the mean clock arrival, so the
       take signal arrives after the spare register's own leaf.
     - run eco2-1: hold at ff in both modes on every new path against the
       spare registers' own leaf buffers (+0.294 ns for ``out_ready`` to
       the stall register), and the ``out_ready`` group's worst setup path
       before and after; signoff's hold on both configurations
   * - T2
     - serious
     - The released testbench drives random ``out_ready`` in its
       backpressure tests. After a stall its next ``STATUS`` read returns
       bit 14 at 1 where the released model expects 0, so the released
       testbench fails unchanged on the ECO.
     - The released tests run unchanged where they never read ``STATUS``
       after a stall. A patch in eco/ gives the bench an edge-by-edge model
       of the flag that checks bit 14 of every ``STATUS`` read and then
       leaves the released checks bits 13 to 0, which says so in a comment.
       Only the two backpressure runs read ``STATUS`` after a stall.
     - the bench of both ECO configurations, and the run on release 2.1's
       RTL in which only the backpressure runs and the stall runs fail,
       each on ``STALLED`` alone (make eco2_stall_release)
   * - T3
     - minor
     - The join into ``read_data[14]`` assumes a live next-value net; if no
       readable register drove bit 14, synthesis would have removed it.
     - None needed: ``FRAME_COUNT`` bit 14 and bit 14 of both geometry
       registers drive it (an a221o). The ECO stage finds the net by query,
       names it, and stops where it is missing.
     - the ECO stage's connection report (run eco2-1)
   * - T4
     - minor
     - With D = stall and not reset, the "not reset" term looks redundant
       at the ports, since the reset lasts at least 16 edges and no access
       is carried out in it, so its mutant could survive.
     - None needed: the RTL patch writes the reset as a statement of its
       own, so no mutant is drawn on the term, and the equivalence check
       compares the netlist register by register with the RTL's synchronous
       clear, which needs it.
     - mutants and equivalence of the ECO configurations
   * - T5
     - minor
     - The test list had no reset in each cycle of a ``STATUS`` write-1-to-
       clear crossing between the clocks.
     - Added: ``reg_rst_n`` at 16 points of such a write and ``rst_n`` at 24
       ``clk`` points, with a write raised after each fall.
     - the ECO's stall run ``stall_resets``

Release 3.0 review
------------------

The plan of release 3.0, a new base with at least a tenth less logic power
than release 2.2, was worked through the first landing, the folded
testbench, the insertion window, the routing budget, the power target and
the reach of a later metal-only change, against release 2.2's documents,
scripts, configurations and run records, the sign-off command's help and
the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run that covers it
   * - P1
     - serious
     - The design's bench has 12 runs and release 2.2's extra bench 9 more
       (5 marker, 4 stall). The sign-off command takes at most twelve runs
       in the design's bench, and the testbench runs one test a run, so
       making all 21 the design's bench fails the design check in both
       configurations.
     - The design's bench takes twelve runs: ten released ones,
       ``marker_errors`` and ``stall_resets``. The other nine (a second
       seed of ``resets`` and ``backpressure``, four marker runs, three
       stall runs) stand in both configurations' extra bench and in make
       signoff's own runs, and do not count at a release.
     - ``make bench`` and ``make bench_90mhz`` (``signoff run --only
       lock,design,bench``) in CI from the fold on
   * - P2
     - serious
     - A window of 1.5% either way is 0.05, 0.03 and 0.02 ns for
       ``core_clk`` at ss, tt and ff, narrower than a step of the trim
       (about 5%), which can only add delay to ``core_clk``. Release 2.2
       sits at +2.31% (ss) for ``core_clk`` and -2.02% (tt) for
       ``reg_clk``.
     - The mean insertion of both clocks stays between 3% below and 2.2%
       above release 1.1's at ss, tt and ff: the specification's 3%, less
       on the late side the 0.8% by which release 2.2's held route moved
       ``reg_clk``. Tree changes are judged on a full layout.
     - the clock report at ss, tt and ff with that window, seen to fail
       just outside it on each side
   * - P3
     - serious
     - An overflow of at most 576 tracks with all 72 spare flops in the
       chains was missed three times in release 2.1, and even release
       2.0's 576 tracks left every over-capacity edge in the band, so the
       figure would not give a later change free tracks.
     - The overflow of each layout is recorded with its cause and must be
       no worse than release 2.1's 1,219 tracks. The room for a metal-only
       change is measured directly: release 2.2's change is routed as a
       trial on a copy of release 3.0's routed database, in at most 40
       nets within the 0.5 ns slew limit at ss, with each new net's detour
       against its span.
     - the trial route's report in release 3.0's record
   * - P4
     - minor
     - The lockstep of release 1.0 against the head compares all of
       ``reg_rdata``, so bit 14 differs after the fold; the marker bench
       would apply tests/marker_tb.patch to a bench that already holds it.
     - The release 1.0 lockstep leaves bit 14 out (``WITHOUT_STALLED``);
       the marker and stall runs use tb/marabou_pcc_tb.sv as it stands.
     - ``make lockstep`` and ``make lockstep22`` in CI from the fold on
   * - P5
     - minor
     - "Sized before the tree and not moved after it" conflicts with the
       flow's own post-tree steps: the memory branches' clkbuf_8 and
       sdlclkp_4, the spare groups' leaf buffers and the trim's cells are
       made or resized after the tree.
     - Gates are sized before the tree. A clock cell resized or added later
       keeps its origin and the logic moves aside. The place check runs
       from the tree's last step to the final layout and lists the trim's
       cells.
     - the clock place check, seen to fail on one moved cell, and the clock
       slew check
   * - P6
     - minor
     - Downsizing takes slack from the path groups that a later metal-only
       change needs: in release 2.1 four groups lie below a typical spare's
       detour of 0.849 ns at 90 MHz and the coefficient inputs below the
       largest (1.198 ns).
     - Power changes add no group to release 2.1's reach list and take no
       listed group below its release 2.1 slack.
     - the reach report on release 3.0's final layout against release
       2.1's list (``make spare_reach``, which fails against
       flow/reach_release21.txt; run base3-3: every listed group held its
       slack, the coefficient inputs +0.987 ns against +0.879 after the
       timing ECO's later budget for them), and its bad cases on run
       base3-2's report, where the coefficient inputs had +0.717 ns, and
       on a new group below the largest detour (``make
       spare_reach_floor_bad``)

Release 3.1 review
------------------

The plan of release 3.1, release 3.0 made ready for hand-off, was worked
through the register check's possible causes, the pending rules at a
release, the testbench's run limit, the power baseline and the area
breakdown, against release 3.0's documents, configurations, scripts and run
records and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run that covers it
   * - R31-1
     - serious
     - The ``[[retimed]]`` entry came in with the flow change that brought
       ``reg_clk`` into the insertion window. Any fix at the cause (names
       in synthesis, the declaration, a flow step) rebuilds the layout, and
       the tree builder's insertion moves with every layout: one run that
       changed only the repair put ``reg_clk`` at -4.13% at ss (run
       base3-3), and earlier trees missed the window on either side (run
       base3-1). Holding the window and every other figure left no way
       out.
     - A fix that moves the netlist or layout is judged on every figure of
       release 3.0. If one is missed after three attempts, release 3.1
       keeps release 3.0's layout, the register check's miss stays listed
       with its cause, and the README says that the release is not signed
       off.
     - run regcheck-1: the failing lines, the stage and commit bisection
       (the synthesized netlist already fails), and three declarations that
       pass the check but whose layouts put ``core_clk`` at +24.1%, +7.2%
       and +11.4% at ss; release 3.1 keeps release 3.0's layout
   * - R31-2
     - serious
     - Both configurations include the block file, so without the entry
       the register check fails in both. A pending row for one name leaves
       the other at SIGNOFF FAIL, and ``--release`` allows nothing open.
     - The row covers both configurations (``marabou_pcc*:rtl:registers``,
       a ``tool:`` row quoting the report's lines, with the placed
       equivalence proof standing in). ``--release`` is recorded as failing
       on that row alone, and the README says that release 3.1 is not
       signed off.
     - run release-3.1 with both configurations' verdicts
   * - R31-3
     - minor
     - Every one of the twelve run slots of the design's testbench is
       taken, so new tests must join existing runs, and nothing kept them
       out of the workload run, which alone gives ``power_mw`` and the
       frame figure. A change of its activity or length would move the
       power off the baseline that the goals (121.73 and 130.29 mW) were
       set on, with 1.43 mW of margin.
     - The workload run's stimulus and length stay as they are; new
       stimulus joins other runs.
     - run release-3.1: power at both periods against release 3.0's on the
       same run, seed and window
   * - R31-4
     - minor
     - The plan's example of an output that the specification leaves free
       was wrong: while ``out_valid`` is 0 the output fields keep the last
       word sent, and ``out_data`` is undefined only from reset until the
       first word, which the testbench already checks. The flush-row
       survivor is equivalent rather than hidden: ``flush_row`` is read
       only when ``flush_full`` or ``flush_last`` is set, one cycle after
       an input cycle that loads it anyway.
     - The example is corrected. For a mutant that no input can make
       visible, the record gives the reasoning in place of a line of the
       specification.
     - run mutants-1, naming each survivor's test or reason
   * - R31-5
     - minor
     - Hold repair runs once with the functional and shift scenes loaded
       together, so no buffer belongs to one mode, and which step added a
       buffer shows only in the stage databases. If the register check's
       fix rebuilds the layout, the next job starts from release 3.1's
       layout. A lockstep of release 3.0 against 3.1 proves nothing where
       only the netlist changes.
     - The area baseline runs on release 3.1's final layout and its stage
       databases, and counts hold as one repair for both modes. An
       equivalence proof of the new final netlist against release 3.0's
       stands in where only the netlist changes.
     - run area-1 (``make area_report``, in ``make signoff``); release 3.1
       keeps release 3.0's RTL and layout, so neither a lockstep nor a
       proof against release 3.0 applies

Release 3.2 review
------------------

The plan of release 3.2, a clock tree set to its insertion and the register
check closed at its cause, was worked through the trim at each corner, the
trim's elements and their steps after routing, the three-netlist test,
shift mode and the fallback rule, against release 3.1's documents, flow
scripts, configurations, run records and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run that covers it
   * - R32-1
     - serious
     - The trim aimed at the window's middle at ss, but a tree's tt and ff
       figures sit up to 2 points from its ss figure (release 3.0's
       ``reg_clk``: -0.83, -2.81, -1.73%), so a step inside at ss can land
       outside at tt.
     - The trim times the block at ss, tt and ff, aims at the middle of the
       three windows' overlap, keeps only a step of at most a third of it,
       and times the three corners again on the routed wires of a kept
       cell, stopping the flow on a corner outside or a step over its bound.
     - ``make clock_trim_bad``: a case inside at ss and outside at tt, and a
       step over its bound, each fail, and two cases within pass; on
       release 3.2's layout the trim timed all three corners and kept no
       cell (run tree-1)
   * - R32-2
     - serious
     - No element of the flow meets the step bound: the smallest root cell
       adds 0.198 ns, a mux or port buffer size 0.14 to 0.25 ns, and the
       leaves about 0.01 ns in all.
     - Not met. A ladder of cells on the trunk adds at least one cell delay
       of about 0.2 ns at its smallest setting, so it needs a tree that lands
       below the window, and three designed trees did not (see R32-3).
       ``reg_clk``'s miss stands in signoff/pending under
       ``clock_insertion_reg_clk``.
     - run tree-1: the trim's candidates and their steps; the pending row
   * - R32-3
     - minor
     - The trim's range must reach from the earliest untrimmed tree to the
       overlap's middle, plus one step.
     - Not met, since no tree lands below the window. The floorplan's gated
       registers at the band's east end put the shortest tree at about
       3.3 ns at ss, and designed tops came at 3.99 to 4.59 ns before
       routing.
     - run tree-1: three designed trees, the builder's trees and the floor
   * - R32-4
     - minor
     - The third netlist of the robustness test is the latest-landing of
       regcheck-1's declarations other than release 3.2's.
     - Release 3.2 takes declaration 1 (packed within a slot), so the third
       netlist is declaration 3, the flat ``map_chip [8]``. Release 3.2's
       flow on release 3.0's, release 3.2's and that netlist put
       ``core_clk`` at +2.91%, -0.96% and +8.38% at ss and ``reg_clk`` at
       -5.13%, -6.66% and +11.91%, so on no netlist are both clocks inside
       and the flow is not robust.
     - run tree-1: the three netlists at ss, tt and ff
   * - R32-5
     - minor
     - The only fine ``reg_clk`` steps sit behind the test clock mux, through
       which the register port hangs from ``core_clk`` in shift mode.
     - No trim cell is kept on release 3.2's layout, so no clock cell
       changes behind the mux or on ``core_clk`` after the tree. Setup and
       hold in both modes are the sign-off's, on the final wires at ss and
       ff.
     - run release-3.2: the sign-off's timing in both modes

Release 3.3
-----------

The fault below was found in release 3.2's register crossing after its
release, by a case worked cycle by cycle through the interface
specification's reset rules and the RTL. Release 3.3's change had no plan
review of its own; the row records the case, the fix and its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run that covers it
   * - R33-1
     - serious
     - A ``GEOMETRY_BOTTOM`` write carried out at ``clk`` edge A, with
       ``rst_n`` falling between edges A-2 and A-1, so that the core
       enters reset at A+1. The core reset clears the acknowledge level
       after one cycle and the request synchronizer, the port still holds
       its request, and the core carries the write out again after the
       reset: the geometry reads 0x00012301 instead of its reset value. A
       ``CONTROL`` write of 0x2 then lets frames start before the
       post-reset sequence, and a read returns the value after the reset.
       At 90 MHz an access two edges before the reset entry fails too when
       no ``reg_clk`` edge falls between.
     - The core's copy of the request has no reset, and the acknowledge
       level falls only after it, with nothing acknowledged in reset
       (eco/rtl.patch, release 3.3 in metal). A ``reg_rst_n`` alone or both
       resets lose no state that the other side needs: the port's copy of
       the acknowledge resets to 1 and the port waits to see it fall.
     - ``test=resets`` (the three accesses one and two edges before the
       reset entry, alone and with both resets, at 80 and 90 MHz, and
       ``CONTROL`` writes at the reset exit); ``test=reset_exit``;
       ``lockstep33``, ``lockstep33_bad``; ``stall_release`` (the reset
       runs fail on release 2.1 at the reset entry alone)
