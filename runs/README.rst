Run records
===========

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Timing is setup at the
slow corner (ss, 1.60 V, 100 C) with 5% OCV and 375 ps of uncertainty, and
hold at the fast corner (ff, 1.95 V, -40 C). Area is standard-cell area with
taps, without fill and decap. Overflow counts global-route gcell edges over
capacity.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 9e06540
     - synthesis
     - -1.84 (wire estimate)
     - -289.6
     -
     -
     -
     - 212,725
   * - `place-1 <place-1.rst>`_
     - e59f272
     - detailed placement
     - +0.847
     - 0
     - +0.113
     - 246
     -
     - 314,430
   * - `place-2 <place-2.rst>`_
     - da82a00
     - detailed placement, scan stitched
     - +0.842
     - 0
     - +0.152
     - 3
     -
     - 313,940
   * - `route-1 <route-1.rst>`_
     - 09bb14a
     - GDS
     - +0.46 (flow, extracted)
     - 0
     - +0.056
     - 3, cleared by the detailed router
     - 0
     - 322,902
   * - `signoff-1 <signoff-1.rst>`_
     - 09bb14a
     - whole sign-off on route-1, FAIL
     - +1.141
     - 0
     - +0.057
     -
     - 0
     - 322,902
   * - `signoff-2 <signoff-2.rst>`_
     - 395b7f6
     - whole sign-off on route-1, PASS
     - +1.141
     - 0
     - +0.057
     -
     - 0
     - 322,902
   * - `outline-1 <outline-1.rst>`_
     - 7da486c
     - eight outlines to GDS, one passing
     - see record
     -
     -
     - 1,597 at 48%
     - 0
     -
   * - `route-2 <route-2.rst>`_
     - dc14f40
     - GDS, frozen outline
     - +0.728 (placed)
     - 0
     - +0.129 (placed)
     - 0
     - 0
     - 323,866
   * - `signoff-3 <signoff-3.rst>`_
     - dc14f40
     - whole sign-off on route-2, PASS
     - +1.458
     - 0
     - +0.089
     - 0
     - 0
     - 323,866
   * - `outline-2 <outline-2.rst>`_
     - 05ab637, b248a5f
     - three outlines at 48% to GDS, one passing
     - +0.949 (flow, extracted)
     - 0
     - +0.043
     - 420, cleared by the detailed router
     - 0
     - 323,572
   * - `signoff-4 <signoff-4.rst>`_
     - b248a5f
     - whole sign-off at 48%, stock tree; FAIL on the record alone
     - +0.537
     - 0
     - +0.105
     -
     - 0
     - not measured (sign-off reports 313,005 without taps)
   * - `signoff-5 <signoff-5.rst>`_
     - d5fa874
     - whole sign-off at 48%, designed clock tree, PASS
     - +0.978
     - 0
     - +0.097
     -
     - 0
     - 323,097
   * - `release-1.0 <release-1.0.rst>`_
     - 719cd82
     - ``make signoff`` from a clean checkout, PASS
     - +0.978
     - 0
     - +0.097
     -
     - 0
     - 323,097
   * - `eco-1 <eco-1.rst>`_
     - signoff-5 database
     - timing ECO on the routed block, not taken
     - +0.720 (flow, extracted)
     - 0
     - +0.121
     -
     - 0
     -
   * - `eco1-signoff-1 <eco1-signoff-1.rst>`_
     - 21ef4f4, release 1.0's database
     - ECO 1 on the routed layout, whole sign-off of the ECO, PASS
     - +0.978
     - 0
     - +0.086
     -
     - 0
     - 323,582
   * - `release-1.1 <release-1.1.rst>`_
     - 18dccab
     - ``make signoff`` from a clean checkout, release 1.0 and ECO 1, PASS
       both; ``--release`` PASS both
     - +0.978
     - 0
     - +0.097, +0.086 (ECO 1)
     -
     - 0
     - 323,097, 323,582 (ECO 1)
   * - `grade-1 <grade-1.rst>`_
     - 5001d67 to 1e81c69
     - the 90 MHz grade to GDS, whole sign-off at 90 and 80 MHz, PASS both
     - +0.019 (90 MHz), +1.408 (80 MHz)
     - 0
     - +0.120
     - 357 over the adjusted capacity (576 tracks), none short of tracks
     - 0
     - 331,540
   * - `release-2.0 <release-2.0.rst>`_
     - 135ad5e
     - ``make signoff`` from a clean checkout, PASS at 90 and 80 MHz;
       ``--release`` PASS both
     - +0.019 (90 MHz), +1.408 (80 MHz)
     - 0
     - +0.120
     - as grade-1
     - 0
     - 331,540
   * - `spares-1 <spares-1.rst>`_
     - 8718450 to 04dcd95
     - release 2.0 with 36 spare groups to GDS, whole sign-off at 90 and
       80 MHz, PASS both
     - +0.189 (90 MHz), +1.578 (80 MHz)
     - 0
     - +0.074
     - 801 over the adjusted capacity (1,219 tracks), none short of tracks
     - 0
     - 327,061 logic, 6,171 spares
   * - `release-2.1 <release-2.1.rst>`_
     - fb2a638
     - ``make signoff`` from a clean checkout, PASS at 90 and 80 MHz;
       ``--release`` PASS both
     - +0.189 (90 MHz), +1.578 (80 MHz)
     - 0
     - +0.074
     - as spares-1
     - 0
     - 327,061 logic, 6,171 spares
   * - `eco2-1 <eco2-1.rst>`_
     - 96651cf to e319ec5
     - release 2.2: STATUS.STALLED in metal on release 2.1 (20 spares, 40
       nets routed), whole sign-off at 90 and 80 MHz, PASS both
     - +0.189 (90 MHz), +1.578 (80 MHz)
     - 0
     - +0.075
     - release 2.1's (no base layer changed)
     - 0
     - 327,061 logic, 6,171 spares (no cell added)
   * - `release-2.2 <release-2.2.rst>`_
     - 7c0bfa6
     - ``make signoff`` from a clean checkout, PASS for release 2.1 and for
       release 2.2 at 90 and 80 MHz; ``--release`` PASS on both of release
       2.2's configurations
     - +0.189 (90 MHz), +1.578 (80 MHz)
     - 0
     - +0.075
     - as eco2-1
     - 0
     - as eco2-1
   * - `power-1 <power-1.rst>`_
     - 7c0bfa6
     - the sign-off's power check on release 2.2's layout at both periods:
       127.088 and 136.282 mW, the baseline of release 3.0
     - as release-2.2
     - 0
     - as release-2.2
     - as release-2.2
     - 0
     - as release-2.2
   * - `base3-1 <base3-1.rst>`_
     - 1444b87, bc92a75
     - release 3.0's gated netlist to GDS with release 2.1's flow, then
       twelve tree settings from one placement: power met, insertion
       +4.5% late, only a tree built without timing lands in the window
     - +0.351 (90 MHz, first layout)
     - 0
     - +0.109
     - 350 tracks (first layout)
     - 0
     - 
   * - `base3-2 <base3-2.rst>`_
     - ab56f26, 2883ad9
     - release 3.0's base to GDS, sign-off PASS at 90 and 80 MHz
       (``--record``): insertion inside the window at ss, tt and ff, no
       clock cell moved; the trial route of release 2.2's change misses (43
       nets, 0.722 ns)
     - +0.619 (90 MHz), +1.342 (80 MHz)
     - 0
     - +0.106
     - 411 tracks over the adjusted capacity
     - 0
     - 313,158 logic, 6,171 spares
   * - `power-2 <power-2.rst>`_
     - ab56f26
     - the sign-off's power check on release 3.0's layout: 120.29 mW at
       12.5 ns and 128.64 mW at 11.111 ns against goals of 121.73 and
       130.29 mW, with the breakdown
     - as base3-2
     - 0
     - as base3-2
     - as base3-2
     - 0
     - as base3-2
   * - `base3-3 <base3-3.rst>`_
     - e4501a0, 123f920
     - the coefficient inputs' reach: three attempts, two taken back; the
       timing ECO's later budget for them to GDS, sign-off PASS at 90 and
       80 MHz (``--record``), coefficient inputs +0.987 ns against release
       2.1's +0.879, reach report passes; trial route 43 nets, 0.746 ns
     - +0.619 (90 MHz), +1.342 (80 MHz)
     - 0
     - +0.106
     - 411 tracks over the adjusted capacity
     - 0
     - 313,224 logic, 6,171 spares
   * - `release-3.0 <release-3.0.rst>`_
     - 0fd9af0
     - ``make signoff`` from a clean checkout, PASS at 90 and 80 MHz, reach
       report against release 2.1's list passes; ``--release`` PASS both
       (an earlier release run of 43a52f7 on base3-2's layout is in the
       record's history)
     - +0.619 (90 MHz), +1.342 (80 MHz)
     - 0
     - +0.106
     - as base3-3
     - 0
     - as base3-3
   * - `area-1 <area-1.rst>`_
     - 0fd9af0, e079d12
     - area and power of release 3.1's layout (release 3.0's) by class, and each repair
       buffer by the stage and repair that added it: 8,495 repair buffers,
       53,688 um2, 14.111 mW at 12.5 ns, 4,762 of them from the timing-driven
       placement; nothing changed
     - as release-3.0
     - 0
     - as release-3.0
     - as release-3.0
     - 0
     - as release-3.0
   * - `regcheck-1 <regcheck-1.rst>`_
     - 0fd9af0, three declarations of the chip map
     - the register check without the ``[[retimed]]`` entry fails in both
       configurations on the chip map's pairing (synthesis already fails,
       fb2a638 and e3a5835 pass); three declarations pass it but their
       layouts put ``core_clk`` at +24.1%, +7.2% and +11.4% at ss, outside
       the insertion window; release 3.0's layout stays
     - not run on the three layouts
     - not run
     - not run
     - 238, 2,069 and 741 tracks
     - not run
     - not run
   * - `mutants-1 <mutants-1.rst>`_
     - 506199c
     - testbench only: the backpressure run parks the output at a frame's
       end and catches the output queue's start-of-frame mutant, 27 of 30
       and 19 of 20 in both configurations; the four survivors show at no
       output
     - as release-3.0
     - 0
     - as release-3.0
     - as release-3.0
     - 0
     - as release-3.0
   * - `release-3.1 <release-3.1.rst>`_
     - e079d12
     - ``make signoff`` from a clean checkout, layout byte-identical to
       base3-3's, every own check passes, SIGNOFF OPEN at 90 and 80 MHz on
       the register check alone; ``--release`` fails on that row in both
     - +0.619 (90 MHz), +1.342 (80 MHz)
     - 0
     - +0.106
     - as base3-3
     - 0
     - as base3-3
   * - `ci-1 <ci-1.rst>`_
     - b0f6aac
     - ``.ci/run`` from a clean clone, 26 steps in six groups pass in 572 s
       on seven cores; the mutant proofs pass, the gap proof in 1,003 s
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - `tree-1 <tree-1.rst>`_
     - 13b1231 to 4a7bbbb
     - the clock tree on release 3.2's netlist: three trees with a designed
       top come 0.4 to 1.0 ns above the window before routing; the
       builder's tree moves from -1.0% to +10.6% with small layout changes;
       the same flow on three netlists holds neither clock on all
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - `release-3.2 <release-3.2.rst>`_
     - cb0c4d1, 18f8ddd
     - ``make signoff`` from a clean checkout, layout byte-identical to the
       recorded one, SIGNOFF PASS at 90 and 80 MHz with the register check
       passing; ``reg_clk`` insertion, overflow, trial route and outline
       aspect open in signoff/pending
     - +0.541 (90 MHz), +1.930 (80 MHz)
     - 0
     - +0.098
     - 2,167
     - 0
     - 321,074
   * - `release-3.3 <release-3.3.rst>`_
     - a2774c1, 124f2c0
     - release 3.2's layout with the register crossing mended in metal (8
       nets, 1 spare, no cell added or moved, masks ``mcon`` to ``met4``);
       ``make signoff`` from a clean checkout, SIGNOFF PASS at 90 and 80 MHz
       with the frozen table; the same items open as release 3.2
     - +0.541 (90 MHz), +1.930 (80 MHz)
     - 0
     - +0.098
     - 2,167 (release 3.2's)
     - 0
     - 321,074

