signoff-3: whole sign-off on the frozen outline
===============================================

Sources: commit dc14f40 with the layout of route-2. Command: ``signoff run
signoff/marabou_pcc.toml -j 9 --record`` (14 minutes 15 seconds). The
figures are in runs/signoff.csv.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
record not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (trial)
     - signoff-3 (frozen)
   * - setup slack, func, ss_100C_1v60
     - +1.141 ns
     - +1.458 ns
   * - setup slack, shift, ss_100C_1v60
     - +21.506 ns
     - +22.411 ns
   * - hold slack, func and shift, ff_n40C_1v95
     - +0.057 ns
     - +0.089 ns
   * - clock latency (ss), skew, port skew
     - 3.63, 0.46, 0.26 ns
     - 3.62, 0.31, 0.17 ns
   * - clock slew at typical
     - 114 ps
     - 121 ps (limit 150)
   * - power at the workload (tt)
     - 123.1 mW
     - 124.6 mW, of which 73.6 mW in the memories
   * - static IR drop
     - 0.54 mV
     - 0.50 mV (0.03%)
   * - die area
     - 3.137 mm2
     - 2.820 mm2
   * - DRC, LVS, router violations
     - clean
     - clean

Excerpt of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS marabou_pcc: 29 passed

The sign-off command passes, and the project's own checks pass with two
listed misses: utilization is 36.9% against 48%, and the aspect is 1.79
against about 1.6 (signoff/pending, outline-1). The block is therefore not
signed off at every target. The memories have typical-only models, so their
figures at the slow and fast corners and their power are estimates.
