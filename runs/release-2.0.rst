release-2.0: make signoff from a clean checkout, the 90 MHz grade
=================================================================

Release 2.0 is commit 135ad5e. It was cloned into a new folder with an empty
build folder, and ``make signoff`` ran there with the default thread counts
(synthesis on 4 threads, layout on 8, sign-off with ``-j 8``), beside the CI
test of the same commit on three other cores. It synthesized the RTL at
11.111 ns, took it to GDS, wrote the hand-off views, ran the project's own
checks, the marker runs, the lockstep run and the marker model tests, and
last the sign-off command on both configurations. It took 39 minutes and
ended with exit 0.

The final netlist came out identical to grade-1's (same checksum), and both
record checks passed against the rows that grade-1 wrote.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the project's checkout, where the lock check has no
locked files to compare, so it was not applicable there. The release runs
below ran in the project's checkout, whose layout is the same, and include
the lock.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout on the grade-1 build:

.. code-block:: text

   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both passed with the lock and every release bar, in about 12.5 and 13
minutes on twelve cores. The rtl check's note stands as in earlier releases:
557 of 13,923 compare points rest on 20,000 random cycles.

Own checks
----------

From the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells in the final netlist and the routed DEF
     - pass
   * - floorplan (outline, macros, pins, layers, cell area against the
       grade's 339,800 um2)
     - pass, aspect 1.93 listed as open; seen to fail under a budget of
       265,900 um2
   * - mean clock insertion against release 1.1 at ss, tt and ff
     - pass, within 1.1%; seen to fail on a scaled reference
   * - scan chains and a shift through each
     - pass, 548 and 549 flops (balance 1.002)
   * - a clock gate on every lane and memory
     - pass, 35 gates
   * - four-state simulation of the RTL and of the final netlist
     - pass after 1,015 cycles, both
   * - clock slew at every tree pin, three corners and two modes
     - pass
   * - supply vias at both faces of every macro
     - pass
   * - slow abstract against the block at a generated top
     - pass, 38 port figures within 10 ps
   * - abstract against release 1.1's
     - seen to fail on a pin moved to met3; compared below
   * - the other lane counts (6 and 7)
     - pass, bench and synthesis (17,790 and 19,165 cells)
   * - marker runs at 12.5 and 11.111 ns
     - pass; on release 1.0's RTL every run fails, on ``COEF_ALIGN`` and
       the ``CONTROL`` read-back only, as expected
   * - lockstep of release 1.0 (taken from 719cd82 by git) and this RTL
     - pass, 4 seeds of 300,000 cycles; fails on the late ``coef_ready``
       case as expected
   * - model tests with the marker cases, and the broken model
     - pass, 66 tests; the broken copy fails exactly its three tests

ECO 1 folded in
---------------

The RTL and model of this release equal what release 1.1's patches gave, as
this shows::

    git archive 18dccab rtl model eco/rtl.patch eco/model.patch | tar -x -C build/fold_check
    patch --batch --forward -p1 -d build/fold_check -i eco/rtl.patch     # 3 files
    patch --batch --forward -p1 -d build/fold_check -i eco/model.patch   # 1 file
    diff -r build/fold_check/rtl rtl && diff -r build/fold_check/model model

Both diffs are empty.

Abstract against release 1.1
----------------------------

Release 1.1 was rebuilt from 18dccab in a folder of its own (``make route``
and then ``make eco_checks``), and its ECO layout's LEF was compared with
this release's::

    make lef_compare RELEASE11_LEF=.../build/eco/views/marabou_pcc.lef
    reference ...: marabou_pcc, 2239.28 x 1164.16 um, 479 pins, 637 pin shapes on met2, met3, met5
    abstracts agree: outline, pins, directions and pin shapes

The obstructions differ, as the routing inside does.

Power and IR
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz
     - 80 MHz
   * - power at the workload, tt, memories at the specification's 5 mW
       (sign-off)
     - 136.9 mW
     - 127.7 mW
   * - the same with the memories scaled to 5.625 mW (estimate)
     - about 143.2 mW
     -
   * - static IR drop, worst rail (sign-off)
     - 0.46 mV
     - 0.41 mV
   * - the same scaled with the power (estimate, no analysis of its own)
     - about 0.48 mV
     -

Not run here
------------

``.ci/run`` of 135ad5e, in a clean clone with an empty ``HOME``, passed all
20 steps in 18 minutes on three cores. Release 1.0 and 1.1 were
not signed off again; release 1.1's layout was rebuilt only for the
abstract comparison and the insertion reference.
