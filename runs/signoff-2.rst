signoff-2: whole sign-off after the fixes, on route-1
=====================================================

Sources: commit 395b7f6, with the layout of route-1 (the layout inputs did
not change between the two commits). Command: ``signoff run
signoff/marabou_pcc.toml -j 9 --record`` (10 minutes 30 seconds). The
figures are in runs/signoff.csv.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
record not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at ss_100C_1v60
     - +1.141 ns
     - +21.506 ns
   * - setup slack at tt_025C_1v80
     - +3.487 ns
     - +23.417 ns
   * - hold slack at ff_n40C_1v95
     - +0.057 ns
     - +0.057 ns
   * - hold slack at ss_100C_1v60
     - +0.430 ns
     - +0.431 ns

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (ss), skew, port skew
     - 3.63 ns, 0.46 ns, 0.26 ns
   * - clock slew at typical
     - 114 ps (limit 150)
   * - power at the workload (tt)
     - 123.1 mW, of which 73.6 mW in the memories
   * - static IR drop
     - 0.54 mV (0.03%)
   * - router violations, DRC, LVS
     - 0, 0, clean
   * - coverage, mutants
     - 99.8% of lines, 99.2% of branches; 30 of 30 and 20 of 20 caught
   * - testbench figures
     - frame_cycles 67,082, row_latency 15, queue depth 240 (479 adjacent)

Excerpt of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 556 of 13908 compare points rest on 20000
         random cycles (lanes[0].u_lane.deadtime[0], ...)
   PASS  lvs          10 of 10 items passed
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS marabou_pcc: 29 passed

The sign-off command passes, but the block is not signed off at every target
of the specification: utilization is 27.1% against 48%, and the outline is
not fixed (signoff/pending). The memories have typical-only models, so their
figures at the slow and fast corners and their power are estimates.

The project's own checks on this layout (``make check_final``) passed: no
cell outside the approved list in the final netlist and DEF, the floorplan
check, eight chains of 548 flops with a shift through each, clock gates on
every lane and memory, and the four-state run of the routed netlist.
