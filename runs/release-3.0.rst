release-3.0: make signoff from a clean checkout and the release bars
====================================================================

Release 3.0's sources are commit 43a52f7. A clean clone of ab56f26 (the
same flow and sources up to the trial route and the clock-gate check) was
taken into a new folder with an empty build folder, and ``make signoff``
ran there on the pinned six threads; it built the layout to GDS (final DEF
byte-identical to the layout of run base3-2 on which the figures were
recorded) and ran the own checks. The trial stage then stopped on a query
that found two candidates for the STATUS write decode (fixed in 2883ad9),
and on a second run the clock-gate check missed a table memory's read data
bit that repair had taken through an inverting buffer (fixed in 43a52f7).
The clone was brought to 43a52f7 by ``git pull`` and ``make signoff`` ran
again there; the layout stayed as built, since none of its inputs changed.

The second run took 44 minutes on the pinned cores beside the release runs
below and ended with exit 0 (the first, up to the clock-gate check, 32
minutes). Every own check passed, with its bad case where the project wrote
one: clock insertion inside the window at ss, tt and ff, clock places (none
of 807 moved), overflow 411 tracks, floorplan and budgets (the aspect open
as listed), spare check, scan shift through every chain, clock gates,
four-state, clock slew, abstract at a generated top, the marker, stall and
gate runs, both lockstep runs and the model tests. The trial route reported
its listed miss as open. The sign-off command, with the figures that
``--record`` had written:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the project's checkout, where the lock check has no
locked files to compare. The release runs below include it.

Release bars
------------

``signoff run --release`` once on each configuration, in the project's
checkout on the same layout (the build of run base3-2, byte-identical),
after ``--record`` had written both configurations' figures to
runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS marabou_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals hold the power at the workload (128.64 mW against 130.29 at
11.111 ns, 120.29 mW against 121.73 at 12.5 ns), the grade's period, the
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
     - 120.29 / 128.64 mW
   * - logic power at 12.5 ns / 11.111 ns
     - 53.50 / 59.91 mW
     - 46.72 / 52.29 mW (-12.7%)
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

Open
----

Three own items stand in signoff/pending: the outline's aspect (as since
release 1.0), the trial route of release 2.2's change on the new base (43
nets and 0.722 ns against 40 and 0.5), and the coefficient inputs' slack at
90 MHz (+0.717 ns against release 2.1's +0.872), which a later metal-only
change would spend. Four drawn mutants survive the locked testbench (90% of
30 and 95% of 20 caught, against thresholds of 85% and 70%): a table
memory's read data gate held open, a reorder memory's read port held on, an
inverted term of the reorder's position enable, and the output packer's
flush row loaded in every cycle, which by our reading no output can show
(not proved). The testbench is
locked, so no test was added for them.

CI
--

``.ci/run`` in a clean clone of 62ab6c4 with an empty HOME: 26 steps passed
in 1,157 s (19.3 minutes), beside the clean-checkout sign-off. The lane
check's bench now builds unoptimized, since the folded testbench took over
ten minutes to compile optimized.
