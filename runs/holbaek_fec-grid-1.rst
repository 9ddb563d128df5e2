holbaek_fec grid 1
==================

holbaek_fec sign-off 1 read 10.18% of static drop on VDD and 8.85% on VSS
against the top's share of 2.2%, worst at the partitions' middles:

::

   u_module1,VDD,M1,234.7920,154.7970,0.628734
   clkbuf_1_0_2_core_clk,VDD,M1,196.8840,62.9100,0.648526   (worst strip cell)

Cause
-----

Sign-off's ``ir/VDD.current.csv`` shows how it feeds a partition. On each
M6 supply pin of ``u_module1`` the current runs towards x = 234.792 um, the
partition's middle, from the nearest M7 straps 4.8 and 6.0 um away
(2.6 and 2.3 mA a pin at y = 103.497 um):

::

   M6,229.9680,103.4970,M6,234.7920,103.4970,2.619e-03
   M6,234.7920,103.4970,M6,240.7680,103.4970,2.322e-03

So the block's current enters the middle of each of its supply pins, and
the 0.288 um M6 pins carried it to the core grid's M7. On top of that the
M8 and M9 straps (1.6 um every 32.4 um for each rail, which sign-off takes
at 0.4 ohm a square) spread each bump's current from a single feed point.

Estimates
---------

Each grid was built on the routed top of holbaek_fec route 3 by
``flow/holbaek_fec/grid_eco.tcl`` and analysed with ``analyze_power_grid``,
sign-off's instance powers (``power/instances.tsv`` of sign-off 1, 46.9 mW
for each partition) and its layer resistances. This estimate is not
sign-off; on the first grid it read 9.80% where sign-off read 10.18%.

===========================================  =====================  ======  ======
grid                                         feed                   VDD     VSS
===========================================  =====================  ======  ======
first: M8, M9 1.6 um / 32.4 um               40 points, 4 rows      9.80%   n/a
M8, M9 1.6 um / 8.0 um                       40 points, 4 rows      4.96%   n/a
M8, M9 1.6 um / 8.0 um                       16 um pads, 4 rows     3.98%   n/a
M8, M9 1.6 um / 8.0 um                       pads, staggered        3.41%   n/a
M8, M9 1.6 um / 8.0 um                       every strap, 8 um      2.36%   n/a
and M7 pairs at the partitions' middles      pads, staggered        2.42%   2.47%
and M7 pairs                                 pads, 5 rows           2.23%   2.40%
M8, M9 2.0 um / 6.4 um, M7 pairs             pads, 5 rows           1.70%   1.83%
M8, M9 1.8 um / 6.4 um, M7 pairs (chosen)    pads, 5 rows           1.81%   1.88%
===========================================  =====================  ======  ======

Feeding every M9 strap every 8 um still left 2.36% at the partitions, which
put the rest of the drop between M8 and the partitions' pins rather than in
the mesh. Straps of 2 um stand at the deck's maximum width (M8.W.5, M9.W.5),
so 1.8 um was taken.

Fix
---

- ``flow/holbaek_fec/pdn.tcl``: M8 and M9 straps of 1.8 um every 6.4 um for
  each rail; a macro grid over each partition with M7 straps (0.544 um every
  10.8 um) whose VSS and VDD straps stand 0.544 um either side of the
  partition's middle.
- Bump map (``flow/scripts/bump_sources.py``, ``[power]`` in the top's
  sign-off configuration): five rows 43.2 um apart, VDD and VSS alternating
  every 32 um and swapping from row to row, each bump feeding its M9 strap
  at eight points 2 um apart under a 16 um pad.
- ``make holbaek_fec-grid-eco`` rebuilds the grid on the routed top as the
  variant ``grid``. The script compares every supply shape up to M7 outside
  the partitions' band before and after and found 159,505 of them unchanged.
  Only M7 and M6 in that band change, where the top's last route has no
  signal wire on M6 or M7 (its one M7 wire near the band ends at
  y = 99.6 um). The final report and stream follow on that database.

Not checked here: DRC of the new straps and vias, which sign-off's drc
judges, and the drop inside a partition, which its own sign-off judges.
