signoff-1: first whole sign-off, on route-1
===========================================

Sources: commit 09bb14a. Command: ``signoff run signoff/marabou_pcc.toml -j
12`` (11 minutes 25 seconds).

Verdict: SIGNOFF FAIL, 27 checks passed, three failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 24 unread inputs not listed under [[allow]]
         what = "unread_input": coef_data[109], coef_data[110], ...
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,seed=1: fails from seed2, seed3, ones:
         BENCH FAIL cycle 2: output word (row 142) with no raw row taken for it
   ERROR record       runs/signoff.csv has no row for marabou_pcc

Diagnosis and fixes
-------------------

structure
  The 24 unread inputs are bits 15:13 of the eight coefficients, which the
  specification says are ignored. They were listed under ``[[allow]]`` with
  that reason (commit 395b7f6).

gatesim
  Every netlist run failed at cycle 2 from the random and all-ones starts,
  and passed from the zero start. Both resets are synchronized on assertion
  too, so the core enters reset on the third rising edge of ``clk``. Before
  that, a random start state can hold ``out_valid`` at 1, and the testbench
  took that as an output word. The specification promises nothing before
  the first reset has acted, so the testbench now counts no transfer until
  then (commit 395b7f6). The RTL was not changed. A rerun of gatesim and
  structure alone then passed 24 of 24 and 7 of 7.

record
  The first whole pass writes the figures with ``--record`` (signoff-2).

Figures that passed, for the record: setup slack +1.14 ns (func, ss), hold
+0.057 ns (func, ff), clock skew 0.46 ns, port skew 0.26 ns, clock slew
114 ps at typical, IR drop 0.03%, DRC and LVS clean.
