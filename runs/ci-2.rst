CI flow check 2
===============

The same copy as CI run 1, with the chain check and the top's netlist target
fixed, the partition on 5 threads and the top's synthesis on one beside it:

::

   PASS fec_module-gpl (710 s)
   PASS check-floorplan (7 s)
   PASS check-gpl-bad (52 s)
   PASS check-floorplan-bad (11 s)
   PASS holbaek_fec-netlist (waited 0 s)
   PASS early (202 s)
   flow check took 982 s
   6 passed, 0 failed

Both early runs ended with ``SIGNOFF PARTIAL``. The lock check had nothing to
compare in the copy, and its
design descriptions were written for the run, since the project's own do not
exist yet. Synthesis of the partition is about 3 minutes of the 710 s, the
floorplan's timing repair about 2 and the two global placements about 5. The
flow check is therefore about 16 minutes of CI's 20-minute aim on its own.
