CI with the frozen outline
==========================

A fresh clone with the outline of the RTL freeze (partitions of 148.176 by
108 um), coverage among the sign-off groups and the new own checks, run as
CI runs it (``.ci/run`` with an empty HOME), while the partition's detailed
route and the top's tree ran beside it:

::

   PASS fec_module-gpl (976 s)
   PASS check-floorplan (16 s)
   PASS check-gpl-bad (50 s)
   PASS check-floorplan-bad (11 s)
   PASS scan-shift (64 s)
   PASS scan-shift-bad (63 s)
   PASS layout-checks-bad (12 s)
   PASS xcheck-top (174 s)
   PASS xcheck-top-bad (136 s)
   PASS holbaek_fec-netlist (waited 0 s)
   PASS early (253 s)
   PASS signoff-holbaek_fec (1729 s)
   PASS signoff-fec_module (1712 s)
   ci: 16 passed, 0 failed

It took 30 min 26 s of wall time. The sign-off groups (lock, design, bench,
coverage, mutants at each level) took most of it, each level on 4 threads.
The placed partition on the frozen outline reads ``PASS utilization: 50.2%
of 15454 um2, target 45.0 to 53.0%`` in the floorplan check after global
placement.
