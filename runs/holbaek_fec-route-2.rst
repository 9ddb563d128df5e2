holbaek_fec global route 4 and detailed route
=============================================

The top on the frozen outline, from clock tree 2 (try 5), with the
partition's views from its tree database. ``make holbaek_fec-grt`` on
6 threads took 16 minutes (most of it pin access) and ended without
overflow after 3 extra iterations, against 63,690 overflows in global route
3 (trial outline, no partition arrival in the SDC, a hold buffer on every
``phy_rx`` net in the channels):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1456180        367285           25.22%             0 /  0 /  0
   M3             1968961        508424           25.82%             0 /  0 /  0
   M4             1504202        244032           16.22%             0 /  0 /  0
   M5             1563245        115783            7.41%             0 /  0 /  0
   M6             1102857         26672            2.42%             0 /  0 /  0
   M7             1112272          5739            0.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 867707 um
   [INFO GRT-0014] Routed nets: 69546

No repair runs after the top's global route (``SKIP_INCREMENTAL_REPAIR``).

Detailed route
--------------

The first detailed route ran on 6 threads beside the partition's whole
sign-off run and a CI run, and was killed by the kernel's out-of-memory
handler 40% into its first pass (18.4 GB resident, 7,904 violations so far).
A second start on 12 threads re-ran synthesis, since a simulation-only
change to two RTL files (the checkers' flag, outside synthesis) was newer
than the netlist, and was stopped in global placement. Its netlist,
floorplan and first placement steps came out the same size as before; the
stage files were then given new dates in flow order, and the third start
routes the same global route database on 12 threads with nothing else
beside it.
