fec_module PHY inputs 1
=======================

Why flat timing misses setup at the partitions' PHY receive inputs
(``make flat-timing`` on holbaek_fec sign-off 6 and fec_module sign-off 7:
-20.9 ps at SS in func, 192 of its 195 failing endpoints behind the PHY
receive inputs) while the partition's own sign-off passes them.

Flat, the worst path (``func_SS/paths.rpt`` of the flat check):

::

   Startpoint: phy_rx0_data[52] (input port clocked by rx_clk0)
   Endpoint: u_module0/u_rx_syndrome/beat_data[52]$_DFF_P_
        2   13.6   64.5   53.5   55.1 ^ phybuf_rx_clk0/Y (BUFx4_ASAP7_75t_R)
                        18.8    1.0  289.3 ^ u_module0/u_rx_slots/next_index[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                              350.0  639.3 v input external delay
        1    2.1   19.1   34.7  675.3 v phybuf_phy_rx0_data_52_/Y (BUFx2_ASAP7_75t_R)
        (19 BUFx2 hold buffers inside the partition)
                                    1236.8   data arrival time
        2   12.5   60.0   47.0 1048.1 ^ phybuf_rx_clk0/Y (BUFx4_ASAP7_75t_R)
                       22.6    2.2 1262.5 ^ u_module0/u_rx_syndrome/beat_data[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                     -20.9   slack (VIOLATED)

The partition alone, in an ``openroad`` session at each corner on the
database and SPEF of fec_module sign-off 7's run (its ``layout/final.odb``
and ``parasitics/CORNER.spef``), with ``flow/sdc/fec_module_func.sdc`` read
as sign-off reads it (``SIGNOFF_MODE=func``, propagated clocks), and:

::

   report_checks -path_delay min -to [get_pins {u_rx_syndrome/beat_data[52]$_DFF_P_/D}]
   report_checks -path_delay max -to [get_pins {u_rx_syndrome/beat_data[52]$_DFF_P_/D}]
   report_checks -path_delay min -from [get_ports {phy_rx_data* phy_rx_valid phy_rx_start}] \
       -group_path_count 400 -endpoint_path_count 1 -format end
   report_checks -path_delay max -from [get_ports {phy_rx_data* phy_rx_valid phy_rx_start}] \
       -group_path_count 400 -endpoint_path_count 1 -format end

gave, for ``beat_data[52]``, +15.5 ps of setup at SS and +34.2 ps of hold
at FF, where its 19 hold buffers take 218 ps (562 ps at SS). Over the 258
PHY receive inputs:

===========  ========  ========  ====================  ==========
slack        worst     median    best                  over 20 ps
===========  ========  ========  ====================  ==========
hold at FF   +5.2 ps   +18.5 ps  +43.4 ps              108 of 258
setup at SS  +15.5 ps  +67.7 ps  +100.4 ps 248 of 258
===========  ========  ========  ====================  ==========

The difference between the two views of ``beat_data[52]`` (36.4 ps) is the
top's port buffer on the data (34.7 ps at SS) and the late derate on the
top's ``rx_clk0`` port buffer in the budget's reference (53.5 ps late
against 47.0 ps early at the capturing register). The partition's budget
of 350 ps at its pins leaves both out, and its hold repair pads these
inputs 10 ps beyond the flow's margin of 8 ps at the median. The remedy is
in the partition: a late PHY receive budget of about 390 ps at its pins,
and a hold repair that fits the early side closely; it needs a rebuild of
the partition and of the top on its views, which has not run.
