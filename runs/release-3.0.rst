release-3.0: make signoff from a clean checkout and the release bars
====================================================================

Correction (release 3.1, run regcheck-1): the SIGNOFF PASS below rested on
a ``[[retimed]]`` entry for the reorder's chip map and address bits in the
block's configuration, which was untrue. No step moves those registers, and
without the entry the register check fails on release 3.0's netlist, on a
pairing of names. Release 3.2 mends the declaration and passes the check
without the entry.

Release 3.0's sources are commit 0fd9af0. A first release run of release
3.0 (sources 43a52f7, layout of run base3-2) passed the sign-off and the
release bars, but its coefficient inputs kept +0.717 ns at 90 MHz against
release 2.1's +0.879, so a power change had taken a group of release 2.1's
reach list below its slack (review P6). The timing ECO's later budget for
those inputs (run base3-3) mended it, and this record is of the release run
that followed; the first run's record is in this file's history (commit
1f7093c).

A clean clone of 0fd9af0 was taken into a new folder with an empty build
folder, and ``make signoff`` ran there on the pinned six threads. It built
the layout to GDS, with the final netlist and DEF byte-identical to those of
run base3-3 on which the figures were recorded, and ran every own check
with its bad case where the project wrote one: clock insertion inside the
window at ss, tt and ff, clock places (none of 807 moved), overflow 411
tracks, floorplan and budgets, spare check, scan shift through every chain,
clock gates, four-state, clock slew, abstract at a generated top, the
marker, stall and gate runs, both lockstep runs, the model tests and the
reach report's bad cases. The trial route reported its listed miss as open.
The sign-off command, with the figures that ``--record`` had written, and
then the reach report against release 2.1's list on the sign-off's 90 MHz
parasitics:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   every listed group held its slack, and no group joined the list

It took 54 minutes and ended with exit 0, beside CI on three other
cores. The clone stood outside the project's checkout, where the lock check
has no locked files to compare. The release runs below include it.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout on the same layout (the build of run base3-3, byte-identical),
after ``--record`` had written both configurations' figures to
runs/signoff.csv:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals hold the power at the workload (128.65 mW against 130.29 at
11.111 ns, 120.30 mW against 121.73 at 12.5 ns), the grade's period, the
frame time and the row latency.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 3.0
   * - power at 12.5 ns / 11.111 ns
     - 127.09 / 136.28 mW
     - 120.30 / 128.65 mW
   * - logic power at 12.5 ns / 11.111 ns
     - 53.50 / 59.91 mW
     - 46.73 / 52.30 mW (-12.7%)
   * - setup at 11.111 / 12.5 ns
     - +0.189 / +1.578 ns
     - +0.619 / +1.342 ns
   * - hold at ff
     - +0.075 ns
     - +0.106 ns
   * - IR drop at 12.5 / 11.111 ns
     - 0.52 / 0.59 mV
     - 0.34 / 0.38 mV
   * - abstract (make lef_compare against release 2.2's LEF)
     - 
     - same outline, 479 pins, directions and 637 pin shapes
   * - global-route overflow
     - 1,219 tracks
     - 411 tracks
   * - path groups at 11.111 ns below a spare's largest detour (internal,
       reorder to gap, ``out_ready``, pixel, coefficient inputs)
     - +0.188, +0.257, +0.467, +0.739, +0.872 ns (release 2.1: +0.188,
       +0.258, +0.474, +0.747, +0.879)
     - +0.725, +0.735, +0.572, +0.847, +0.987 ns

Open
----

Two own items stand in signoff/pending: the outline's aspect (as since
release 1.0) and the trial route of release 2.2's change on the new base
(43 nets and 0.746 ns against 40 and 0.5, run base3-3). Four drawn mutants survive the locked testbench (90% of
30 and 95% of 20 caught, against thresholds of 85% and 70%): a table
memory's read data gate held open, a reorder memory's read port held on, an
inverted term of the reorder's position enable, and the output packer's
flush row loaded in every cycle, which by our reading no output can show
(not proved). The testbench is
locked, so no test was added for them.

CI
--

``.ci/run`` in a clean clone of 0fd9af0 with an empty HOME: 26 steps passed
in 1,053 s (17.6 minutes, 17 min 38 s in all), on three cores beside the
clean-checkout sign-off.
