regcheck-1: the register check on the reorder's chip map
=========================================================

Sources: release 3.0 (commit 0fd9af0) and its final layout (run base3-3),
with the ``[[retimed]]`` entry for ``u_reorder.map_chip*``,
``u_reorder.address*`` and ``u_reorder.bank_address*`` taken out of the
block's configuration. ``signoff run --only rtl`` on each configuration and
on saved stages, syntheses of earlier commits, and three layouts of a
changed declaration, each from synthesis to the insertion trim (``make
route`` on the pinned six threads).

The failing lines
-----------------

Without the entry the rtl check fails in both configurations, on the same
points, in about 4.5 minutes::

    FAIL  rtl          5 of 6 items passed, 273 s
        fail registers: 14 of 4480 registers' next states differ from the RTL:
          u_reorder.map_chip[0][0], u_reorder.map_chip[0][1], u_reorder.map_chip[1][0],
          u_reorder.map_chip[1][1], u_reorder.address[5] and 9 more
        note: 4 registers of the RTL have no partner: u_reorder.map_chip[2][0],
          u_reorder.map_chip[3][0], u_reorder.map_chip[3][1], u_reorder.map_chip[2][1]
        note: 6 registers of the final netlist have no partner: u_reorder.map_chip[0][2],
          u_reorder.map_chip[0][3], u_reorder.map_chip[0][4], u_reorder.map_chip[0][5],
          u_reorder.map_chip[0][6] and 1 more

The check's points list adds ``unmatched`` for ``u_reorder.address[5]``,
``[6]`` and ``u_reorder.bank_address[0..3][5]``, ``[6]``, which are the
chip-map bits of the reorder's read and write addresses. Everything else
(outputs, the 570 macro inputs, clocks, resets, 64 random runs) passes.

Diagnosis
---------

``map_chip`` is declared ``logic [1:0] map_chip [2][4]``: two slots of
four columns of two bits. Synthesis names its 16 flip-flops by slot, with
the column and bit counted into the bit index,
``u_reorder.map_chip[SLOT][2*COLUMN+BIT]``. The names are the same in the
synthesized and final netlists of release 3.0, in release 2.2's final
netlist and in a synthesis of release 2.1's RTL (fb2a638), so neither
synthesis nor a layout step renamed anything.

The check's output folder holds a script for each of three readings of the
RTL: Yosys with its SystemVerilog front end, then Yosys's own Verilog reader
as written and optimized. A passing run on release 3.0 with the entry leaves
the first two, and the failing run all three, so the points above come from
a later reading. Running the check's own scripts on the RTL shows how each
names the array. The first reads ``map_chip`` as two vectors of eight bits,
which pair with the netlist's names bit for bit. The Verilog reader
flattens it to eight words of two bits, ``map_chip[4*SLOT+COLUMN][BIT]``,
and the names meet only by accident: netlist bit ``map_chip[1][0]`` (slot
1, column 0, bit 0) is paired with RTL word 1 bit 0 (slot 0, column 1),
``[2][*]`` and ``[3][*]`` of the RTL find no netlist bit of that name, and
every address bit that takes the map follows. Why the first reading does
not pass on release 3.0 (nor on the earlier netlists below, which pass on
the second) is not shown in the output and was not found.

The check was run on saved stages of release 3.0 and on syntheses of
earlier commits, all without the entry:

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl check
   * - release 3.0, synthesis (1_synth)
     - fails, the lines above
   * - release 3.0, placed, after the tree, after global routing
     - fails, the lines above
   * - release 3.0, final layout, 80 and 90 MHz configurations
     - fails, the lines above
   * - synthesis of fb2a638 (release 2.1's RTL)
     - passes
   * - synthesis of e3a5835 (release 2.2 folded in, before the queue gates)
     - passes
   * - release 2.2's final netlist (its release run)
     - passed

The flow is therefore not the cause: the synthesized netlist already
fails. pcc_reorder.sv, its names and the synthesis script are the same in
e3a5835 and 1444b87, and 1444b87 changed only the input and output queues
(clock gates on their entries), so the check's pairing of these bits hangs
on logic elsewhere in the design. The bits are paired wrongly by the check
and not moved by any step, so ``[[retimed]]`` does not apply to them, and
the entry has been taken out.

The fix at the cause, and its cost
----------------------------------

A declaration whose bits carry the same names in every reader removes the
ambiguity. Three such declarations were synthesized and laid out. The rtl
check passes on the synthesized netlist of each, without the entry (224,
227 and 225 s, with 553, 551 and 553 of 13,929 compare points resting on
random cycles, against 555 of 14,001 on release 3.0). Every change of the
declaration gave synthesis a different netlist, not only new names, and
the layout a new clock tree. None landed in the insertion window of 3%
below to 2.2% above release 1.1's means, and a late tree cannot be trimmed
back:

.. list-table:: Layouts of the changed declaration (``make clock_report``, ``make overflow``)
   :header-rows: 1

   * - declaration
     - cells
     - tree before routing
     - core_clk ss / tt / ff
     - reg_clk ss / tt / ff
     - overflow
   * - release 3.0, ``logic [1:0] map_chip [2][4]``
     - 20,365
     - 725 buffers, depth 8-11, 3.31-3.51 ns
     - +1.23 / +0.20 / +0.97%
     - -0.83 / -2.81 / -1.73%
     - 411
   * - 1: ``logic [3:0][1:0] map_chip [2]``, packed within a slot
     - 19,836
     - 746 buffers, depth 11-13, 4.09-4.29 ns
     - +24.11 / +22.70 / +23.78%
     - +8.92 / +7.55 / +8.37%
     - 238
   * - 2: ``logic [7:0] map_chip [2]``, part-selects of two bits
     - 20,376
     - 773 buffers, depth 8-11, 3.47-3.67 ns
     - +7.16 / +5.98 / +6.57%
     - -4.27 / -5.38 / -4.28%
     - 2,069
   * - 3: ``logic [1:0] map_chip [8]``, indexed by slot and column
     - 19,773
     - 850 buffers, depth 10-13, 3.66-3.84 ns
     - +11.37 / +10.12 / +11.03%
     - +5.01 / +4.12 / +4.98%
     - 741

The first form is the one the synthesis tool's own notes recommend for
arrays with constant indexes. On its layout the tree builder did not take
the shallower build for a deep tree that it took on release 3.0's and the
second layout, and padded every branch with single-fanout stages. The
second layout also overflowed beyond the bound of 1,219 tracks. Power,
timing, the reach list and the trial route were not run on these layouts,
since each had already missed the window. A comment-only change of
pcc_reorder.sv gave a byte-identical netlist, so it is the declaration, not
the text around it, that moves synthesis.

Outcome
-------

Release 3.1 keeps release 3.0's RTL and layout. The register check's miss
stands in signoff/pending under ``marabou_pcc*:rtl:registers``, for both
configurations, with a reason that starts with ``tool:`` and quotes the
lines above. The placed equivalence proof (``make placed_equivalence``,
the placed netlist against the RTL) and the sign-off's equiv check (the
final netlist against synthesis, every point proved) stand in for it. With
that row open the sign-off ends in SIGNOFF OPEN, and ``signoff run
--release`` fails on the row. The check on release 3.0's layout with the
row listed (``--only rtl``, 80 MHz configuration)::

    OPEN  rtl          5 of 6 items passed, 277 s
        fail registers: 14 of 4480 registers' next states differ from the RTL: ... [open: tool: ...]
    SIGNOFF PARTIAL marabou_pcc (not signed off): 0 passed; open: rtl; not run: ...

Not done: the reason why the check's first reader does not pass on any of
these netlists, which its output does not show, and a layout of the changed
declaration with other tree settings, since the tree builder's insertion
does not move smoothly with any one setting (run base3-1).
