power-2: power of release 3.0
=============================

Sources: the head at commit 2ef5f05 and later (the gated queue entries, the
clock tree settings of run base3-1), laid out by ``make route`` from a clean
checkout; the layout is byte-identical to that of run base3-2. Commands:
``signoff run --only power`` on both configurations (with ``slack`` at 11.111
ns), the same check and the same run, seed and window as run power-1
(``workload``, seed 1, the whole run); scripts/power_breakdown.py on the
sign-off's instance table; ``make stage_power`` at placement and global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 2.2, 12.5 ns
     - release 3.0, 12.5 ns
     - release 2.2, 11.111 ns
     - release 3.0, 11.111 ns
   * - ``power_mw``
     - 127.088
     - 120.043
     - 136.282
     - 128.364
   * - target (goal)
     - 
     - 121.73
     - 
     - 130.29
   * - ``macro_power_mw``
     - 73.589
     - 73.565
     - 76.370
     - 76.342
   * - logic
     - 53.499
     - 46.478 (-13.1%)
     - 59.912
     - 52.022 (-13.2%)
   * - clock (timer's group)
     - 8.558
     - 8.280
     - 9.597
     - 9.279
   * - sequential
     - 19.249
     - 14.546
     - 21.582
     - 16.290
   * - combinational
     - 25.692
     - 23.653
     - 28.733
     - 26.452
   * - leakage
     - 0.095
     - 0.095
     - 0.095
     - 0.095

By class at 12.5 ns (release 2.2 in run power-1):

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       23.153         0.317       0.095    73.565  61.3
clock tree        762        2.976         5.061       0.000     8.037   6.7
clock gates        45        0.173         0.069       0.000     0.242   0.2
flops            4391       12.424         1.865       0.000    14.289  11.9
repair buffers   8234        3.170        10.745       0.000    13.915  11.6
spares            576        0.257         0.000       0.000     0.257   0.2
other logic     16480        3.925         5.812       0.000     9.738   8.1
physical        54869        0.000         0.000       0.000     0.000   0.0

By class at 11.111 ns:

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       25.893         0.354       0.095    76.342  59.5
clock tree        762        3.335         5.672       0.000     9.007   7.0
clock gates        45        0.194         0.078       0.000     0.272   0.2
flops            4391       13.916         2.086       0.000    16.001  12.5
repair buffers   8234        3.546        12.017       0.000    15.562  12.1
spares            576        0.289         0.000       0.000     0.289   0.2
other logic     16480        4.390         6.500       0.000    10.890   8.5
physical        54869        0.000         0.000       0.000     0.000   0.0

By unit at 12.5 ns:

===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
unit             cells  memories  clock tree  clock gates  flops  repair buffers  spares  other logic  total mW     %
===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
u_reorder         2103    31.782       1.073        0.067  1.613           3.088   0.000        0.205    37.828  31.5
u_table           1285    31.696       0.845        0.085  1.258           3.178   0.000        0.051    37.113  30.9
u_gap             7985    10.087       1.164        0.013  1.838           2.500   0.000        3.507    19.108  15.9
u_input           2460     0.000       1.099        0.020  2.210           1.195   0.000        0.506     5.029   4.2
u_remap           4689     0.000       0.458        0.013  1.482           1.122   0.000        0.835     3.910   3.3
lanes[0].u_lane   1313     0.000       0.453        0.005  0.658           0.399   0.000        0.586     2.101   1.8
lanes[4].u_lane   1306     0.000       0.476        0.005  0.677           0.368   0.000        0.560     2.086   1.7
lanes[2].u_lane   1334     0.000       0.361        0.006  0.671           0.277   0.000        0.627     1.941   1.6
lanes[7].u_lane   1239     0.000       0.393        0.006  0.658           0.294   0.000        0.570     1.920   1.6
lanes[3].u_lane   1253     0.000       0.362        0.006  0.644           0.341   0.000        0.557     1.910   1.6
lanes[1].u_lane   1223     0.000       0.373        0.006  0.674           0.223   0.000        0.620     1.895   1.6
lanes[5].u_lane   1243     0.000       0.341        0.006  0.655           0.326   0.000        0.553     1.881   1.6
lanes[6].u_lane   1183     0.000       0.299        0.006  0.675           0.184   0.000        0.557     1.721   1.4
u_regs             897     0.000       0.087        0.000  0.569           0.096   0.000        0.005     0.757   0.6
(unnamed)          386     0.000       0.201        0.000  0.000           0.319   0.000        0.000     0.520   0.4
(spares)           576     0.000       0.000        0.000  0.000           0.000   0.257        0.000     0.257   0.2
u_reg_clock          8     0.000       0.050        0.000  0.000           0.000   0.000        0.000     0.050   0.0
u_core_reset         9     0.000       0.000        0.000  0.006           0.006   0.000        0.000     0.012   0.0
u_reg_reset          6     0.000       0.003        0.000  0.002           0.000   0.000        0.000     0.004   0.0

The flops lose 4.70 mW at 12.5 ns and the output queue alone 4.6 mW of its
8.5 mW (unit ``u_remap``): its six entries behind the head are clocked only
when they load, which the workload never does, and their load-enable muxes
and the buffering of the pop signal to 768 enables are gone. The input
queues lose 1.6 mW. Repair buffers lose 2.5 mW, most of it on the
out_ready pop's fanout that no longer exists. The clock tree, with 762
cells against 482, takes 0.26 mW less: the gated entries' leaves are
quiet, and the tree built without timing has less padding. Other logic
gains 0.48 mW, the muxes that now choose between a new word and a shift in
each gated entry.

Judged before routing
---------------------

``make stage_power`` runs the same workload on a saved stage's netlist and
reads the layout tool's power on that activity (run power-1's method is the
sign-off's, on the final netlist). At 12.5 ns, with the memories' fixed
50 mW added:

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.1's layout
     - release 3.0's netlist
   * - placement (ideal clocks, no tree)
     - 116.52 mW
     - 110.86 mW (sequential 14.55 against 19.31)
   * - global route
     - 130.55 mW
     - 121.94 mW (layout r3k of run base3-1, the same tree settings but the
       leaf slew aim)

On release 2.1's routed layout with the sign-off's typical extraction the
method reads 126.95 mW against the sign-off's 127.07. At global route it
reads switching about 14% high, since the wires' capacitance then comes
from the platform's per-layer values, and at placement it has no tree.

Not done: no power at the slow or fast corner, and no glitch power, which
the sign-off's method does not count.
