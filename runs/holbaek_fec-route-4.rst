holbaek_fec detailed route 3 and edge ECO 1
===========================================

Detailed route of global route 8 (``make holbaek_fec-final NUM_CORES=10``;
the partitions set back 2.16 um with their PHY port buffers in the band,
the M7 clock estimate, the views of fec_module sign-off 6): 1 h 26 min,
peak 25.9 GB. After its first passes it held 8 to 26 markers, and from
about pass 30 it went between 8 and 27 without ending lower:

::

   [INFO DRT-0199]   Number of violations = 8.
   Viol/Layer          M4     M5
   Metal Spacing        1      2
   eolKeepOut           6      0
   Total wire length = 755731 um.
   Total number of vias = 816700.

All eight lay at the die's north edge (y 209.36 to 209.52 um), each
between a PHY port (``phy_tx<m>_data``) and ``VSS``: three spacing markers
and one short on M5 against a strap of the core grid, and four end-of-line
keep-outs on M4 against the via stack where a strap meets the edge rail. A
port stands at the edge above its partition pin, and the grid's M5 straps
run through the band up to the edge rail, so a port that falls next to a
strap has no legal wire. In the layouts before the set-back the ports stood
on the partition pins, over which the core grid draws no strap.

The final report ran on that database (``route: 0 nets of a port on a
partition pin``; the flow's own drop analysis 1.61%; 62.7 mW), and then
the edge ECO (``make holbaek_fec-edge-eco``, ``flow/holbaek_fec/edge_eco.tcl``,
variant ``edge``) on its filled database:

::

   edge_eco: VSS strap at 611.520 um ends at 209.003 um, 4 shapes of its edge stack removed
   ...
   edge_eco: 8 straps cut back, 32 shapes removed

Each strap within 0.2 um of a marker now ends at its via on the rail below
(y 208.98 um), and its stack on the edge rail (the M4 to M5, M3 to M4 and
M2 to M3 vias and the M3 pad) is gone; the edge rail keeps the stacks of
the band's other straps and its M1 to M2 array. A first try also took the
edge rail's M1 to M2 array, which spans the band's width; it was mended
before its final report had been used, and the variant was built again
from a clean folder. The final report and stream of the variant followed
(6 min); sign-off judges the result (holbaek_fec sign-off 3).

Own layout checks on the variant's final database: channels 10.368 um,
0 of 75,068 cells SLVT, 15,606 hold buffers with 1,137.68 um2 of
13,012.3 um2 of cell area (8.743%, under 10%).

Next builds should keep the straps clear of the ports from the grid step
on, rather than by ECO: the ports' places are known from the partition
pins when the grid is built.
