release-3.3: the register crossing mended in metal on release 3.2
=================================================================

Release 3.3's sources are commit 124f2c0. Against release 3.2 (18f8ddd) it
adds eco/rtl.patch, which takes the core reset off the register port's
crossing on the core side, and a metal-only stage on release 3.2's routed
database that builds the patched logic from the request synchronizer's own
gates and one spare. rtl/ stays release 3.2's, so that make rebuilds the base.

The fault
---------

In release 3.2 the core reset also reset the request synchronizer and the
acknowledge level. With an access carried out at ``clk`` edge A and the core
entering reset at A+1 (``rst_n`` falling between A-2 and A-1), the level was
set at A and cleared at A+1, one cycle that the ``reg_clk`` side saw only
when one of its edges fell inside it. The port still held its request, the
synchronizer passed it again once the core left reset, and the core carried
the access out a second time, on the register file after its reset. At 90
MHz an access at A-1 failed the same way when no ``reg_clk`` edge fell
between A and A+2. The reset test swept ``rst_n`` across table accesses
only, where an access done twice looks like one done once.

The patch makes the acknowledge level fall only once the core's copy of the
request has fallen, with no set while the core is in reset, and gives the
request synchronizer no reset. The port's side is unchanged: its copy of the
acknowledge resets to 1 and the port takes no request until it has seen the
level low, so ``reg_rst_n`` alone or both resets lose nothing that the core
still needs. An access that waits through the core's reset is now carried
out at the edge at which the core leaves reset instead of two edges later,
which the interface specification now states.

Tests
-----

The ``resets`` test now carries a ``CONTROL`` write of 0x2, a
``GEOMETRY_BOTTOM`` write of 0x00012301 and a ``GEOMETRY_BOTTOM`` read out
one and two edges before the core enters reset, with ``rst_n`` alone and
with both resets, and checks one acknowledge, the reset values afterwards,
the value read and that a ``pix_sof`` word is still refused under ``HOLD``.
The two-edge case with no ``reg_clk`` edge between A and A+2 exists only at
90 MHz (``reg_clk`` is more than four ``clk`` periods long at 80 MHz), and
the run says so. With both resets ``reg_rst_n`` always cut the access before
its acknowledge came back, so the acknowledge and read checks of that case
were never exercised.

The same test then takes ``CONTROL`` writes of 0x2 at the core's reset exit,
with the write's third ``clk`` edge P at 8 edges before, at, and 1, 2 and 3
edges after the edge E at which the core leaves reset, and checks from the
ports that the write takes effect at E when P is at or before E and at P
otherwise: with no pixel word offered, ``pix_ready`` must first rise one
edge after that edge, and not before. ``+test=reset_exit`` runs these cases
alone, and the extra bench runs it at another ``reg_clk`` period. On release
3.2's RTL the writes with P at E-8, E and E+1 take effect at E+2 and the
checks fail at both periods (for example "pix_ready first 1 after clk edge
53806, expected after 53804"); P at E+2 and E+3 pass there.

.. list-table::
   :header-rows: 1

   * - run
     - release 3.2's RTL
     - release 3.3's RTL
   * - ``resets``, seed 9, 80 MHz
     - FAIL, 5 errors (``CONTROL`` read 0x2, a ``pix_sof`` word taken under
       ``HOLD``, geometry read 0x00012301, read returned 0x00003210)
     - PASS
   * - ``resets``, seed 9, 90 MHz
     - FAIL, 10 errors (the same at one and at two edges)
     - PASS
   * - the twelve runs of the design's bench, each period
     - not run
     - 12 of 12 PASS

``make stall_release`` now expects the two reset runs to fail on release
2.1's RTL, only on these cases, and they do. ``make lockstep33`` runs
release 3.0's RTL beside release 3.3's on lockstep30's stimulus with every
``rst_n`` pulse held back until no register access is in flight (three
seeds of 400,000 cycles): no difference. Without that rule (``make
lockstep33_bad``) every seed fails, with 15, 15 and 13 mismatches, all on
``reg_ack`` and ``reg_rdata`` and all within 76 cycles of an ``rst_n`` fall
(the target allows 150). The lockstep runs of release 3.2's RTL against
releases 1.0, 2.2 and 3.0 and the proof against release 3.0 are unchanged
and pass. The sign-off's bench on release 3.3's RTL catches the same 27 of
30 drawn mutants and 19 of 20 in control logic, with the same four
survivors (5, 17, 28, 103), and covers 99.8% of lines and 99.2% of branches.

The change in metal
-------------------

flow/eco3.tcl finds its cells by query on a copy of release 3.2's final
database, after the base is held to eco/base_digest.txt:

.. code-block:: text

   ECO3: u_regs.u_request_sync.first$_DFF_P_: reset gate _33668_ (and2_0) at (195.3 624.2), data on B, core reset on A
   ECO3: u_regs.u_request_sync.second$_DFF_P_: reset gate _33613_ (and2_0) at (200.3 621.5), data on A, core reset on B
   ECO3: spare group spare_1_2 at (206.3 624.2), 24.75 um from the acknowledge register
   ECO3:   _33668_/A: net14167 -> u_regs.request
   ECO3:   _33613_/B: net14167 -> u_regs.u_request_sync.first
   ECO3:   spare_1_2_mux2_2_0/S: spare_1_2_lo -> u_regs.acknowledge
   ECO3:   spare_1_2_mux2_2_0/A0: spare_1_2_lo -> _17681_
   ECO3:   spare_1_2_mux2_2_0/A1: spare_1_2_lo -> u_regs.u_request_sync.second
   ECO3:   spare_1_2_mux2_2_0/X: open -> eco3_acknowledge_next
   ECO3:   u_regs.acknowledge$_DFFE_PP_/D: _17681_ -> eco3_acknowledge_next
   ECO3: nets to route: 8
   ECO3 route, try 1: 0 violations, antenna check pass

An AND gate with both inputs on its data passes the data, which takes the
core reset off each synchronizer flop. The mux passes the old next value
(the core reset and the request and the level or the end of an access)
while the level is 0 and the synchronized request while it is 1, which is
the patched next value. The held route joined the 8 nets at its first try
with every other net held. The mask XOR against release 3.2's GDS (``make
eco3_masks``) reads "Masks to re-cut: mcon, met1, met2, met3, met4, via,
via2, via3" and "PASS no base layer differs, 52 layers compared".

.. image:: pictures/release33_eco.png

The new wiring (yellow) and the used spare (magenta) over release 3.2's
layout (``make eco3_picture``).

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
     - +5.339 (from the core reset)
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

In functional mode the first flop's data now comes from ``reg_clk`` alone,
whose crossing has no hold bound, so it has no hold path.

Sign-off
--------

``signoff run --record`` on both configurations in the project's checkout,
on this layout:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 210 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.3
   * - power at the workload, 80 / 90 MHz (mW)
     - 121.52 / 130.02
     - 121.52 / 130.02
   * - setup at ss, 80 / 90 MHz (ns)
     - +1.930 / +0.541
     - +1.930 / +0.541
   * - hold at ff (ns)
     - +0.098
     - +0.098
   * - IR drop, 80 / 90 MHz (mV)
     - 0.40 / 0.45
     - 0.40 / 0.45
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again (goal at most 20)
     - 
     - 8
   * - ``core_clk`` insertion, ss/tt/ff
     - -0.96 / -1.89 / -1.00%
     - the same
   * - ``reg_clk`` insertion, ss/tt/ff
     - -6.66 / -7.31 / -5.90%
     - the same (open)
   * - spare reach, ``out_ready`` / coefficient inputs (ns)
     - +0.571 / +1.173
     - +0.571 / +1.173

The synthesis of the patched RTL, which the sign-off's equivalence check
takes as its reference, has 19,501 cells against release 3.2's 20,376, with
the same 4,391 registers and nearly the same area (2,113,264 against
2,113,974 um2 in the synthesis report): a small RTL change moves the
mapping across the netlist, as earlier releases saw. The layout is release 3.2's netlist with the
change, and the check proves it equal to that reference and to the patched
RTL. ``make lef_compare`` against release 3.2's abstract, written from the
base's database, reads "abstracts agree: outline, pins, directions and pin
shapes".

Clean checkout
--------------

A clean clone of 124f2c0 with an empty build folder ran ``make signoff`` in
47 minutes with the layout tool on its eight threads, exit 0. Its
synthesized netlist, release 3.2's final DEF and netlist, release 3.3's
final DEF and netlist and the synthesis of the patched RTL came out
byte-identical to those on which ``--record`` had written the figures. (A
first clean run on a2774c1, before the reset exit cases joined the bench,
passed the same way, also in 47 minutes.)
The base passed its digest (86,132 instances in 426 groups), the change
routed its 8 nets at the first try, and every own check passed with its bad
case: the digest and mask XOR cases, clock insertion (``reg_clk`` open under
its row), the trim's rule cases, clock places (every clock cell where the
tree left it), clock slew (worst 0.343 ns at ss, limit 0.5), floorplan and
budgets, the spare check with the used mux listed, scan shift through every
chain, clock gates, four-state on release 3.3's RTL and final netlist, the
abstract at a generated top (38 rows within 10 ps), the marker, stall and
gate runs on release 3.3's RTL, the four lockstep runs and their bad cases,
the model tests and the reach report's bad cases. The overflow (2,167
tracks), the trial route (107 nets) and the outline's aspect reported their
listed misses as open. Then:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 109 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 84 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: lock, rebuilt, levels, faults
   every listed group held its slack, and no group joined the list
   area report fails on the garbled table, the missing table and the missing database as expected

The lock is not applicable in a clone outside the project's folder, which
lacks the locked files; it passes in the project's checkout below.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout at 124f2c0 on the same layout (the build of the clean clone of
124f2c0; the same passed on a2774c1's clean build before):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 123 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 142 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 31 passed; not applicable: rebuilt, levels, faults

Both pass the release bars, so release 3.3 is signed off. The rows of
signoff/pending under the project's own keys (the outline's aspect, the
trial route, the global-route overflow and ``reg_clk``'s insertion) are the
project's own checks and no items of the sign-off; they stand as in release
3.2, whose layout this is.

CI
--

``.ci/run`` in a clean clone with no HOME, on seven cores beside the
clean-checkout sign-off: 30 steps passed in 287 s on 124f2c0 (the steps add
up to 1,210 s), and in 296 s on a2774c1, ``lockstep33`` among them in about
32 s.

Not run or not checked
----------------------

- The two-edge case with no ``reg_clk`` edge in between cannot occur at 80
  MHz. With both resets the access is always cut, so the both-resets cases
  check the reset values and the port's recovery only.
- The reset exit is checked with ``CONTROL`` writes alone, one phase of
  ``reg_clk`` to ``clk`` for each offset in a run, and the edge of the
  write is seen through ``pix_ready``.
- The trial route of release 2.2's change still runs on release 3.2's
  base, not on release 3.3's layout, whose group 1_2 has no free
  ``mux2_2``.
