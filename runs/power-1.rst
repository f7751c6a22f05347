power-1: power baseline of release 2.2
=====================================

Sources: release 2.2 as built from commit 7c0bfa6 (the routed layout of run
eco2-1, final netlist and DEF). Command: ``signoff run
signoff/marabou_pcc_eco2.toml --only power`` and the same on
signoff/marabou_pcc_eco2_90mhz.toml, in a checkout of 7c0bfa6 beside the
project's build, each into a folder of its own. This is the sign-off's own
power check: it simulates the final netlist on the testbench's ``workload``
run (``+test=workload +seed=1``, the design's first run), counts every net's
toggles and time high over the whole run, from time 0 to the end of the
simulation, annotates them and runs the timer's power at the typical corner
on the sign-off's typical extraction. The window is 1,761,817.3 ns at
12.5 ns and 1,575,367.3 ns at 11.111 ns (the bench rounds the period to 11.112
ns), 140,944 and 141,771 cycles of
``clk``; the run gives ``frame_cycles`` 67,082 at both periods. Release 3.0
is measured on the same run, seed and window, and nothing in the workload's
stimulus changes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 12.5 ns
     - 11.111 ns
   * - ``power_mw``
     - 127.088
     - 136.282
   * - ``macro_power_mw`` (memories, with 5 mW each from the limits)
     - 73.589
     - 76.370
   * - logic (``power_mw`` less ``macro_power_mw``)
     - 53.499
     - 59.912
   * - clock (the timer's group)
     - 8.558
     - 9.597
   * - sequential
     - 19.249
     - 21.582
   * - combinational
     - 25.692
     - 28.733
   * - internal
     - 50.785
     - 56.859
   * - switching
     - 26.207
     - 29.327
   * - leakage
     - 0.095
     - 0.095

Target
------

Release 3.0 must take at most release 2.2's ``power_mw`` less a tenth of
release 2.2's logic power at each period:

- 12.5 ns: 127.088 - 0.1 x 53.499 = 121.738 mW
- 11.111 ns: 136.282 - 0.1 x 59.912 = 130.291 mW

Both go into the configurations as a goal on ``power_mw``, rounded down to
121.73 and 130.29 mW.

Breakdown
---------

scripts/power_breakdown.py sums the sign-off's table of instance power
(``power/instances.tsv`` of each run) by class and by unit, with the
final netlist of the same layout for the clock network and for the unit of
cells without a hierarchical name (each goes to the unit of the first
register that its output reaches). The memories' class and unit figures
hold the 5 mW each that the limits add. At 12.5 ns:

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       23.153         0.341       0.095    73.589  57.9
clock tree        482        2.661         5.638       0.000     8.299   6.5
clock gates        35        0.161         0.098       0.000     0.259   0.2
flops            4389       17.072         1.920       0.000    18.992  14.9
repair buffers   9468        3.610        12.821       0.000    16.432  12.9
spares            576        0.257         0.000       0.000     0.257   0.2
other logic     15552        3.871         5.389       0.000     9.261   7.3
physical        51065        0.000         0.000       0.000     0.000   0.0

At 11.111 ns:

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       25.893         0.382       0.095    76.370  56.0
clock tree        482        2.984         6.323       0.000     9.307   6.8
clock gates        35        0.181         0.109       0.000     0.290   0.2
flops            4389       19.145         2.147       0.000    21.293  15.6
repair buffers   9468        4.038        14.339       0.000    18.377  13.5
spares            576        0.289         0.000       0.000     0.289   0.2
other logic     15552        4.329         6.027       0.000    10.357   7.6
physical        51065        0.000         0.000       0.000     0.000   0.0

By unit at 12.5 ns:

===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
unit             cells  memories  clock tree  clock gates  flops  repair buffers  spares  other logic  total mW     %
===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
u_reorder         2440    31.804       1.101        0.079  1.639           3.333   0.000        0.208    38.164  30.0
u_table           1369    31.698       0.806        0.111  1.259           3.226   0.000        0.065    37.164  29.2
u_gap             8399    10.087       1.115        0.014  1.882           3.167   0.000        3.608    19.871  15.6
u_remap           3976     0.000       1.250        0.000  4.844           1.993   0.000        0.420     8.507   6.7
u_input           2364     0.000       1.175        0.000  3.511           1.490   0.000        0.405     6.581   5.2
lanes[0].u_lane   1376     0.000       0.446        0.005  0.650           0.484   0.000        0.580     2.164   1.7
lanes[1].u_lane   1294     0.000       0.304        0.014  0.657           0.419   0.000        0.571     1.965   1.5
lanes[3].u_lane   1271     0.000       0.315        0.009  0.652           0.393   0.000        0.547     1.915   1.5
lanes[4].u_lane   1213     0.000       0.314        0.006  0.660           0.335   0.000        0.578     1.894   1.5
lanes[2].u_lane   1257     0.000       0.300        0.006  0.667           0.329   0.000        0.587     1.889   1.5
lanes[7].u_lane   1197     0.000       0.258        0.005  0.649           0.310   0.000        0.579     1.802   1.4
lanes[5].u_lane   1202     0.000       0.291        0.006  0.678           0.281   0.000        0.544     1.799   1.4
lanes[6].u_lane   1220     0.000       0.288        0.005  0.670           0.254   0.000        0.566     1.783   1.4
u_regs             911     0.000       0.047        0.000  0.567           0.110   0.000        0.002     0.726   0.6
(unnamed)          420     0.000       0.181        0.000  0.000           0.306   0.000        0.000     0.487   0.4
(spares)           576     0.000       0.000        0.000  0.000           0.000   0.257        0.000     0.257   0.2
u_core_reset        11     0.000       0.067        0.000  0.006           0.001   0.000        0.000     0.074   0.1
u_reg_clock          8     0.000       0.035        0.000  0.000           0.000   0.000        0.000     0.035   0.0
u_reg_reset          8     0.000       0.006        0.000  0.002           0.000   0.000        0.000     0.007   0.0

The registers with the most power at 12.5 ns, every bit clocked in every
cycle unless a gate stands ahead of it:

================================  ====  ========  ==========
register                          bits  total mW  uW per bit
================================  ====  ========  ==========
u_remap.queue_data                 896     3.842         4.3
u_input.coef_entry                 208     1.128         5.4
u_input.pixel_entry                192     1.049         5.5
u_gap.out_pixels                   160     0.764         4.8
u_remap.carry                      128     0.586         4.6
u_gap.inner                         96     0.475         5.0
u_input.join_count                  96     0.458         4.8
u_input.join_gain                   96     0.432         4.5
u_remap.queue_row                   70     0.268         3.8
u_reorder.delay_first               50     0.186         3.7
u_reorder.banks[1].u_bank.rdata1    32     0.170         5.3
u_gap.edge_third                    30     0.167         5.6
u_reorder.banks[3].u_bank.rdata1    32     0.165         5.1
u_table.copies[1].u_copy.rdata0     32     0.158         4.9

What the breakdown shows
------------------------

- The memories' 23.6 mW beyond the fixed 50 mW is their clock pins' energy
  (9.59 pJ an edge on each of ``clk0`` and ``clk1``, whatever ``csb`` is).
  The table and reorder memories are clocked in 93 to 95% of the cycles, and
  both ports are then in use, so gating their ports apart saves little.
- The flops take 19.0 mW, 4.3 uW a bit on average. The output queue's 896
  bits take 3.8 mW, and its six entries behind the head never load in this
  run, since ``out_ready`` stays 1. The pixel and coefficient queues' 400
  bits take 2.2 mW, and each entry loads in every other word.
- Repair buffers take 16.4 mW, most of it the switching of the long wires
  that they drive, which would stay with any other driver. Their internal
  power is 3.6 mW.
- The clock tree takes 8.3 mW, 5.6 mW of it the switching of its wires.

Not done here: no glitch power (the sign-off's method counts settled
toggles only), and no figure at the slow or fast corner.
