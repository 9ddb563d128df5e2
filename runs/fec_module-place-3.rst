fec_module placement 3
======================

Placement run 2 had 35% of its cells in SLVT (15,897 of 45,417), over the
limit of 25%. SLVT was taken out of ``ASAP7_USE_VT``, leaving LVT for the
flops and clock buffers and RVT beside it, and the scan controls' bound in
the flow SDC was set to one period. The RTL was a newer snapshot (22:42), and
the run took 11 min 34 s from synthesis to ``3_place.odb``.

=====================================  ==========  ==========  ==========
figure                                 place 2     place 3     limit
=====================================  ==========  ==========  ==========
setup WNS at SS, every path            -14.7 ps    +87.2 ps    -50 ps
setup TNS at SS                        -1,822 ps   0
hold WNS at SS / FF (before repair)    +10.1/-8.6  +16.4/-6.1
hold TNS at FF                         -117.3 ps   -6.5 ps
SLVT share of cells                    35.0%       0%          25%
LVT / RVT share of cells               26.5/38.5%  41.3/58.7%
design area                            7,792 um2   7,796 um2
utilization                            48%         48%
routing congestion (global placer)     1.24        1.32
=====================================  ==========  ==========  ==========

The worst path meets with 87 ps:

::

   Startpoint: u_correct/held_slot[0]$_DFFE_PP_
   Endpoint: u_correct/dec_data[118]$_DFF_P_
       37   33.7  114.0  109.4  220.8 ^ place5841/Y (BUFx5_ASAP7_75t_R)
       69   48.8  157.2  129.7  350.5 ^ place5837/Y (BUFx5_ASAP7_75t_R)
       ...
                               847.7   data arrival time
                                87.2   slack (MET)

It has eight logic levels, and 240 ps of it is the slot select fanning out to
the correction stage's 256 bits. A copy of ``held_slot`` for each 64-bit slice
in the RTL would remove most of that. The clock tree, hold repair and routing
were not run. The placer's congestion estimate rose to 1.32 (6.3% of its tiles
over capacity), so routing on M2 to M5 is the partition's main open risk.
