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

The third start ran the stock 64 passes in 2 h 15 min on 12 threads (peak
24.6 GB): 24,409 violations after the first pass, 2,834 after the second,
1,752, 52, 7, then 4 from the seventh pass to the 28th and 2 from the 29th
to the end. The two left are M4 spacing markers at the west edge, between
the ``core_clk`` port and its neighbours one track away:

::

   violation type: Metal Spacing
           srcs: net:apb_pwdata[15] net:core_clk
           bbox = (0.0000, 74.6160) - (0.0840, 74.6400) on Layer M4
   violation type: Metal Spacing
           srcs: net:apb_pwdata[26] net:core_clk
           bbox = (0.0000, 74.6640) - (0.0840, 74.6880) on Layer M4

The stage then stopped at the stock flow's final check and wrote no
database:

::

   [INFO ANT-0002] Found 0 net violations.
   Error: detail_route.tcl, 79 Design has unrouted nets.

No net named in the check's output, since it ran without ``-verbose``. On
the global route database, 2,068 nets join a port and a partition pin
whose shapes overlap (``phy_*`` and ``rx_clk<m>``, where the PHY ports
stand on the partitions' own pins); such a net needs no wire, and they are
the likely ones that the check counts. For the next route
``flow/holbaek_fec/route.tcl`` (``POST_DETAIL_ROUTE_TCL``) writes
``5_2_route_unchecked.odb`` ahead of the check and lists the nets that it
counts, and the top's pins stand two tracks apart as the partition's do
(``PLACE_PINS_ARGS``), which moves them and so needs a new placement. Neither
has run yet. The top has no routed database, GDS or whole sign-off run from
this pass.

