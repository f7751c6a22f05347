release-3.1: make signoff from a clean checkout and the release bars
====================================================================

Release 3.1's sources are commit e079d12. Its RTL, constraints and flow are
release 3.0's (0fd9af0); it changes the testbench (run mutants-1), takes the
``[[retimed]]`` entry out of the block's configuration and lists the
register check as open (run regcheck-1), adds the area report (run area-1)
and rewrites the documents. The commits after it (ec97a20 with the mutant
proofs, and the records) change no source that the build reads.

Clean checkout
--------------

A clean clone of e079d12 was taken into a new folder with an empty build
folder, and ``make signoff`` ran there on the pinned six threads. The
synthesized netlist, the final netlist and the final DEF came out
byte-identical to those of run base3-3, release 3.0's layout. Every own
check passed with its bad case where the project wrote one: clock
insertion inside the window at ss, tt and ff, clock places (none of 807
moved), overflow 411 tracks, floorplan and budgets, spare check, scan shift
through every chain, clock gates, four-state, clock slew, abstract at a
generated top, the marker, stall and gate runs, both lockstep runs and the
model tests. The trial route reported its listed miss as open. Then the
sign-off command on both configurations, the reach report against release
2.1's list on the sign-off's 90 MHz parasitics, and the area report:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 791 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN marabou_pcc (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  rtl          5 of 6 items passed, 765 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN marabou_pcc_90mhz (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults
   every listed group held its slack, and no group joined the list
   area report: build/area/area_report.txt

It took 67 minutes and ended with exit 0, beside CI on other cores for its
first 22 minutes. The area report came out the same, line for line, as the
one on the build of run base3-3 (run area-1). The register check's points are
those of run regcheck-1, and the row ``marabou_pcc*:rtl:registers`` of
signoff/pending holds them open in both configurations.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout on the same layout (the build of the clean clone):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rtl          5 of 6 items passed, 479 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL marabou_pcc (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   FAIL  rtl          5 of 6 items passed, 500 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL marabou_pcc_90mhz (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

Both fail on the register check's row alone, as a release allows nothing
open. Release 3.1 is therefore not signed off.

Against release 3.0
-------------------

The layout is release 3.0's, so every layout figure is release 3.0's (run
base3-3), and the sign-off reads the same: power at the workload 120.30 mW
at 12.5 ns and 128.65 mW at 11.111 ns (the workload run's stimulus and
length are unchanged, review R31-3), setup +1.342 and +0.619 ns, hold
+0.106 ns, IR drop 0.34 and 0.38 mV, insertion and overflow as in run
base3-3. The bench catches 27 of the 30 drawn mutants against 26, with the
same coverage (run mutants-1).

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - sign-off at 80 / 90 MHz
     - PASS / PASS
     - OPEN / OPEN (register check)
   * - ``--release``
     - PASS / PASS
     - FAIL / FAIL (register check)
   * - register check
     - passes with the chip map listed as retimed
     - open, ``tool:`` row; the placed equivalence proof stands in
   * - drawn mutants caught (all, control)
     - 26 or 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - area report
     - none
     - run area-1 on this layout

CI
--

``.ci/run`` in a clean clone of e079d12 with an empty HOME: 26 steps passed
in 1,296 s (21.6 minutes) beside the clean-checkout sign-off.
