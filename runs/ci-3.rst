CI flow check 3
===============

A fresh copy of the working tree with the last flow changes (no SLVT, the
scan controls bounded by the shift period, the top's floorplan and checks),
on 5 threads for the partition and one for the top's netlist:

::

   PASS fec_module-gpl (684 s)
   PASS check-floorplan (9 s)
   PASS check-gpl-bad (44 s)
   PASS check-floorplan-bad (10 s)
   PASS holbaek_fec-netlist (waited 0 s)
   PASS early (220 s)
   flow check took 967 s
   6 passed, 0 failed

``make early`` in the working tree, with the project's own design
descriptions, then gave ``SIGNOFF PARTIAL`` at both levels in 3 min 40 s
(the partition on its global placement, the top on its netlist). The lock
check had nothing to compare in the copy, but passed in the working tree.
