fec_module global route 1 to 3
==============================

The first global route of the partition (tree 4) ended with 695 overflows
and stopped (GRT-0116). Usage was low on every layer, so the overflow was
local:

::

   M2    402928   178133   44.21%   5 / 0 / 135
   M3    553594   239969   43.35%   1 / 4 / 173
   M4    425622    87862   20.64%   5 / 1 / 210
   M5    408548    39504    9.67%   0 / 5 / 177
   [ERROR GRT-0116] Global routing finished with congestion.

Binned by 15 um tiles, 600 of the 689 overflows in the congestion report
lay in one tile over the transmit column's south end, where the 258 transmit
input pins enter in 18 um, and the rest in its two neighbours. The nets were
``tx_data[*]``, their input buffers and the encoder's first stage, all
horizontal. A soft blockage 6 um high over the column and 6 um to its west
(``flow/fec_module/global_place.tcl``) keeps the global placer's cells out of
that band. The next route ended with 3 overflows in the same tile after its
30 extra iterations, and with 60 the third was clean.

The first detailed route then stopped 20% into its first pass with
DRT-0255 on ``core_clk``. The pin had been placed by location on M5 with its
centre 12 nm off the M5 tracks, which start 12 nm from the die edge, and
half of it outside the die. ``flow/fec_module/pins.tcl`` now puts it on a
track and inside the die; the routed database was given the same move
(12 nm east) before detailed routing was started again from it.

===========================  ===========  ===========  ===========
figure                       route 1      route 2      route 3
===========================  ===========  ===========  ===========
global route overflow        695          3            0
setup WNS at SS after GRT    n/a          n/a          +1.8 ps
hold buffers after the tree  2,958        3,239        2,550
===========================  ===========  ===========  ===========

Route 2 and 3 differ in the pin fix (new global placement) and the extra
iterations. Timing after global route is the flow's own report with global
route parasitics.

Detailed route
--------------

The first detailed route from global route 3 held 6 violations from its 7th
iteration to its 50th and then spent about 50 minutes on each guide-tile
iteration; it was stopped. With ``DETAILED_ROUTE_END_ITERATION = 20`` the
route took 1 h 34 min on 10 threads (peak 19 GB) and ended with the same 6
violations, ``Design area 8371 um^2 51% utilization`` and no antenna
violation. All six lie at the transmit input pins on the south edge,
between neighbouring ``tx_data`` pins on M3 (three shorts, two cut spacings
on V3 and V4, one M4 spacing to VDD):

::

   Short                  tx_data[223] tx_data[160]   (136.692, 0.043) on M3
   Short                  tx_data[22]  tx_data[122]   (136.944, 0.067) on M3
   Short                  tx_data[251] tx_data[190]   (137.556, 0.031) on M3
   Lef58CutSpacingTable   tx_data[24]  tx_data[122]   (136.962, 0.120) on V3
   Lef58CutSpacingTable   tx_data[139] tx_data[122]   (137.208, 0.072) on V4
   Metal Spacing          VDD net8329                 (136.520, 1.902) on M4

The 258 transmit input pins stand one track apart in 18 um, too close for
the router to reach each from its own via. They need two tracks between pins
or a wider share of the south edge, which moves the partition's pins and so
waits for the next full pass on the frozen outline.

On the final database, ``make layout-checks LEVEL=fec_module`` read 50.98%
utilization (7,359 um2 of cells, 75 um2 of taps and 936 um2 of macros over
16,418 um2 of core), 2,782 hold buffers of 203 um2 (2.76% of cell area) and
no SLVT cell, and ``make scan-shift LEVEL=fec_module`` shifted a pattern
through all four chains (1,734, 1,734, 1,733 and 827 flops).
