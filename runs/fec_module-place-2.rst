fec_module placement 2
======================

After the fix of placement run 1, ``make fec_module-place`` reached
``3_place.odb`` in 7 min 48 s from synthesis. Timing was read with placement
parasitics and ideal clocks (``flow/scripts/report_timing.tcl``), with the
SDC as the flow carries it, so the scan controls are free and bounded:

=====================================  =========  ==========
figure                                 slow       fast
=====================================  =========  ==========
setup WNS, every path                  -14.7 ps   +132.7 ps
setup TNS, every path                  -1,822 ps  0
setup WNS, register to register        +184.9 ps
hold WNS (before the tree and repair)  +10.1 ps   -8.6 ps
hold TNS                               0          -117.3 ps
=====================================  =========  ==========

Every failing setup endpoint was a scan-enable pin under the flow's bound on
``scan_en`` of 500 ps (its buffered tree to 6,000 pins took 418 ps). The bound
is now one period; it does not exist in sign-off, where ``scan_en`` is held.
The worst functional path meets 1000 ps with 185 ps to spare:

::

   Startpoint: u_correct/held_slot[0]$_DFFE_PP_
   Endpoint: u_correct/dec_data[180]$_DFF_P_
   22 31.4 85.6 61.1 120.8 ^ place5633/Y (BUFx5_ASAP7_75t_L)
   61 46.4 129.4 85.7 206.4 ^ place5628/Y (BUFx5_ASAP7_75t_L)
   ...
                  748.2 data arrival time
                  184.9 slack (MET)

It has seven logic levels behind three buffers of the slot select, whose
fanout of 120 costs 260 ps. The design area is 7,792 um2 (48%). The clock tree,
hold repair and routing were not run, so neither the clock insertion nor the
final utilization, the routed timing or any DRC figure is known.
