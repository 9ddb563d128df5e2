fec_module route 3: clock buffers on the straps, PHY input hold for the top
===========================================================================

The partition of fec_module route 2, rebuilt from its placed database
(``3_place.odb``) through the tree, global and detailed route to GDS, with
two changes:

- ``clock::attach_macros`` centres each decode buffer macro's clock buffer
  on the nearest M5 VDD strap left of the macro's clock pin (fec_module
  sign-off 2 read 1.08% of static drop at those buffers, against 0.8%).
  ``clkbuf_macro_2`` and ``_3``, for example, moved from x = 41.904 to
  38.556 um, across the full-height strap at 39.31 um.
- The flow's SDC counts the early side of the PHY inputs from the
  ``rx_clk`` edge at the pin, as the top's sign-off does (holbaek_fec
  sign-off 1: hold -115.6 ps at FF at ``phy_rx<m>``). Sign-off's SDC keeps
  the budget from the mean clock arrival.

A first rebuild with only the first change was stopped 40 minutes into its
detailed route when the second was added.

==========================================  =================  =================
figure                                      route 2            route 3
==========================================  =================  =================
hold buffers after the tree                 2,856              6,099
global route overflow                       0                  0
detailed route passes to 0 violations       7                  8
detailed route time (8 threads)             1 h 34 min         1 h 38 min
design area (final report)                  8,507 um2 (55%)    8,741 um2 (57%)
==========================================  =================  =================

The detailed route ran beside CI and the top's grid estimates, with
14,227, 1,841, 1,221 and 41 violations after its routing passes, 8, 2 and
2 after the guide-tile passes and 0 after the stubborn-tile pass.

The partition's views, each written in a session of one corner, give the
PHY inputs a hold time of -68.3 ps at FF (``phy_rx_data[16]``,
``fec_module_fast.lib``) where route 2's gave +85.2 ps; their setup time
rose from -70.2 to +87.3 ps.

Sign-off 3 and the setup ECO
----------------------------

fec_module sign-off 3 (on this layout, stopped after 22 groups) failed
setup at SS:

::

   fail setup/func/SS: -0.024883 ns (at least 0), phy_rx_data[61] to u_rx_syndrome/beat_data[61]$_DFF_P_/D; 4 of 12942 endpoints miss, by 0.04711 ns in all

That path holds 17 ``BUFx2`` hold buffers (0.60 ns at SS). The cause is in
the flow's SDC: its early-side ``set_input_delay`` for the PHY inputs was
written without ``-add_delay`` and so dropped the late budget, and the tree
step's hold repair could not see setup on those paths. The line now carries
``-add_delay``; the layout keeps the buffers. The same run also failed
``exceptions`` at line 92 of the partition's SDC, because that file was
edited while the run was reading it and the line numbers moved; the
exception there has its reason above it.

The ECO (``make fec_module-eco``, ``flow/fec_module/eco.tcl``) swaps hold
buffers on each path below 10 ps of setup slack at SS for their LVT twins,
which have the same footprint and pins, so no wire changes. With the flow's
own extraction it mended 15 endpoints with 32 swaps:

::

   eco: u_rx_syndrome/beat_data[61]$_DFF_P_/D -30.3 -> 14.4 ps
   eco: u_rx_syndrome/beat_data[63]$_DFF_P_/D -25.7 -> 10.3 ps
   eco: 15 endpoints mended with 32 swaps to BUFx2_ASAP7_75t_L

The final report and stream follow on that database as the variant
``eco``, and the partition's views and sign-off come from it.
