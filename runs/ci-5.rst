CI after the frozen-outline partition run
=========================================

A fresh clone of commit f4c016e (the partition's second whole sign-off
run, the top's trunk and its SDC budgets, the checkers' initial block), run
as CI runs it (``.ci/run`` with an empty HOME) at the lowest priority beside
the top's detailed route on 12 threads:

::

   PASS fec_module-gpl (1721 s)
   PASS check-floorplan (18 s)
   PASS check-gpl-bad (68 s)
   PASS check-floorplan-bad (16 s)
   PASS scan-shift (81 s)
   PASS scan-shift-bad (89 s)
   PASS layout-checks-bad (35 s)
   PASS xcheck-top (436 s)
   PASS xcheck-top-bad (301 s)
   PASS holbaek_fec-netlist (waited 0 s)
   PASS early (671 s)
   PASS reference-model (5 s)
   PASS unit-fec_module (75 s)
   PASS unit-holbaek_fec (48 s)
   PASS signoff-holbaek_fec (3617 s)
   PASS signoff-fec_module (3676 s)
   ci: 16 passed, 0 failed

It took 63 min 24 s of wall time. The clone before it (commit 06834ac)
failed ``unit-holbaek_fec``: Verilator's lint refused the declaration
initializer of the checkers' flag beside its ``always_ff`` write
(PROCASSINIT), which commit c84be21 moved into an initial block.
