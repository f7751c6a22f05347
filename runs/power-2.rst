power-2: power of release 3.0
=============================

Sources: release 3.0's layout (run base3-2, commit ab56f26). Commands: the
sign-off's own power check, in ``signoff run --record`` on both
configurations, with the same run, seed and window as run power-1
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
     - 120.291
     - 136.282
     - 128.642
   * - target (goal)
     - 
     - 121.73
     - 
     - 130.29
   * - ``macro_power_mw``
     - 73.589
     - 73.574
     - 76.370
     - 76.353
   * - logic
     - 53.499
     - 46.717 (-12.7%)
     - 59.912
     - 52.289 (-12.7%)
   * - clock (timer's group)
     - 8.558
     - 8.329
     - 9.597
     - 9.334
   * - sequential
     - 19.249
     - 14.541
     - 21.582
     - 16.285
   * - combinational
     - 25.692
     - 23.847
     - 28.733
     - 26.670
   * - leakage
     - 0.095
     - 0.095
     - 0.095
     - 0.095

By class at 12.5 ns (release 2.2 in run power-1):

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       23.153         0.326       0.095    73.574  61.2
clock tree        762        3.030         5.056       0.000     8.086   6.7
clock gates        45        0.173         0.069       0.000     0.242   0.2
flops            4391       12.428         1.856       0.000    14.284  11.9
repair buffers   8486        3.316        10.786       0.000    14.102  11.7
spares            576        0.257         0.000       0.000     0.257   0.2
other logic     16214        3.981         5.764       0.000     9.745   8.1
physical        54714        0.000         0.000       0.000     0.000   0.0

By class at 11.111 ns:

==============  =====  ===========  ============  ==========  ========  ====
class           cells  internal mW  switching mW  leakage mW  total mW     %
==============  =====  ===========  ============  ==========  ========  ====
memories           10       25.893         0.365       0.095    76.353  59.4
clock tree        762        3.396         5.667       0.000     9.062   7.0
clock gates        45        0.194         0.078       0.000     0.272   0.2
flops            4391       13.920         2.076       0.000    15.996  12.4
repair buffers   8486        3.709        12.063       0.000    15.772  12.3
spares            576        0.289         0.000       0.000     0.289   0.2
other logic     16214        4.452         6.446       0.000    10.898   8.5
physical        54714        0.000         0.000       0.000     0.000   0.0

By unit at 12.5 ns:

===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
unit             cells  memories  clock tree  clock gates  flops  repair buffers  spares  other logic  total mW     %
===============  =====  ========  ==========  ===========  =====  ==============  ======  ===========  ========  ====
u_reorder         2132    31.781       1.074        0.067  1.614           3.130   0.000        0.226    37.893  31.5
u_table           1299    31.706       0.848        0.085  1.257           3.230   0.000        0.053    37.180  30.9
u_gap             7924    10.087       1.160        0.013  1.840           2.582   0.000        3.482    19.163  15.9
u_input           2512     0.000       1.095        0.020  2.205           1.201   0.000        0.503     5.024   4.2
u_remap           4663     0.000       0.458        0.013  1.483           1.107   0.000        0.828     3.889   3.2
lanes[0].u_lane   1305     0.000       0.451        0.005  0.661           0.399   0.000        0.580     2.097   1.7
lanes[4].u_lane   1287     0.000       0.477        0.005  0.667           0.361   0.000        0.553     2.064   1.7
lanes[2].u_lane   1309     0.000       0.362        0.006  0.674           0.289   0.000        0.627     1.956   1.6
lanes[7].u_lane   1241     0.000       0.391        0.006  0.658           0.306   0.000        0.590     1.951   1.6
lanes[3].u_lane   1241     0.000       0.362        0.006  0.645           0.348   0.000        0.563     1.924   1.6
lanes[1].u_lane   1225     0.000       0.371        0.006  0.674           0.226   0.000        0.618     1.895   1.6
lanes[5].u_lane   1244     0.000       0.339        0.006  0.653           0.325   0.000        0.546     1.870   1.6
lanes[6].u_lane   1172     0.000       0.303        0.006  0.676           0.190   0.000        0.568     1.743   1.4
u_regs             930     0.000       0.084        0.000  0.569           0.083   0.000        0.007     0.744   0.6
(unnamed)          400     0.000       0.258        0.000  0.000           0.319   0.000        0.000     0.577   0.5
(spares)           576     0.000       0.000        0.000  0.000           0.000   0.257        0.000     0.257   0.2
u_reg_clock          9     0.000       0.050        0.000  0.000           0.000   0.000        0.000     0.050   0.0
u_core_reset         9     0.000       0.000        0.000  0.006           0.006   0.000        0.000     0.012   0.0
u_reg_reset          6     0.000       0.003        0.000  0.002           0.000   0.000        0.000     0.005   0.0

The flops lose 4.71 mW at 12.5 ns and the output queue alone 4.6 mW of its
8.5 mW (unit ``u_remap``): its six entries behind the head are clocked only
when they load, which the workload never does, and their load-enable muxes
and the buffering of the pop signal to 768 enables are gone. The input
queues lose 1.6 mW. Repair buffers lose 2.3 mW, most of it on the
out_ready pop's fanout that no longer exists. The clock tree, with 762
cells against 482, takes 0.21 mW less: the gated entries' leaves are
quiet. Other logic gains 0.48 mW, the muxes that now choose between a new
word and a shift in each gated entry.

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
