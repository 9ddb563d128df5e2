set period 1000

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period $period [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the decode buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# test inputs
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional sign-off holds the scan controls inactive
  set_case_analysis 0 [get_ports scan_mode]
  # functional sign-off holds the scan controls inactive
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
  # the flow leaves the scan controls free so that shift paths are repaired too,
  # and bounds their trees by the shift period, the only one in which they switch
  set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(VIEW_SDC)]} {
  # the partition's views are written without a driver on the clocks, which
  # write_timing_model would otherwise count into every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 5 [get_ports phy_tx_*]
set_load 10 [get_ports {hdr_* dec_data* dec_valid dec_start dec_status* scan_out*}]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# PHY, abutted at the north edge, so its own 350 ps apply at the pin
set phy_in [get_ports {phy_rx_data* phy_rx_valid phy_rx_start}]
set_input_delay {*}$rx -max 350 $phy_in
# The early budget counts from the rx_clk edge at the pin, as the top's
# sign-off counts it, since the top sees no register behind these pins
# (holbaek_fec sign-off 1 missed hold there by 115.6 ps at FF). It is set
# from the same reference as the late budget, minus the mean arrival, since
# OpenSTA keeps one reference for a port and clock edge: written from the
# pin with -add_delay, the early budget took the late one off the mean
# arrival too, and sign-off read [-0.251, 0.099] ns against [0, 0.35]. In
# sign-off one corner is loaded, and the flow takes FF, where hold binds.
# The flow's hold repair then delays the inputs by the partition's own rx
# insertion.
set rx_early [expr {[info exists ::env(SIGNOFF_MODE)] ? [mean_clock_arrival rx_clk] : [mean_clock_arrival rx_clk fast]}]
set_input_delay {*}$rx -min [expr {-$rx_early}] $phy_in
set phy_out [get_ports {phy_tx_data* phy_tx_valid phy_tx_start}]
set_output_delay {*}$core -max 350 $phy_out
set_output_delay {*}$core -min 0 $phy_out

# top strip, across the channel at the south edge
# a top register that faces a partition pin sits in its module's column of the
# strip, at most 90 um (strip) and 10 um (channel) below the pin and 60 um to
# its side. its 160 um of M4 and M5 (20 ohm/um, 0.18 fF/um) behind a BUFx4 at
# SS take 26 + 1.3 kohm * 29 fF + 0.5 * 3.2 kohm * 29 fF = 110 ps. with 60 ps
# of clock to output, 5% derate and the 100 ps of skew allowed across the
# hierarchy, an input needs (60 + 110) * 1.05 + 100 = 279 ps and an output
# (110 + 30 setup) * 1.05 + 100 = 247 ps, so both get 300 ps
set top_in [get_ports {tx_data* tx_valid tx_start dec_ready core_srst_n}]
set_input_delay {*}$core -max 300 $top_in
set_input_delay {*}$core -min 0 $top_in
set top_out [get_ports {hdr_* dec_data* dec_valid dec_start dec_status*}]
set_output_delay {*}$core -max 300 $top_out
set_output_delay {*}$core -min 0 $top_out

# scan chains 0-2 on core_clk, 3 on rx_clk
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$rx -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$rx -max 400 [get_ports {scan_out[3]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[3]}]

# receive reset
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
# rx_rst_n is asynchronous and reaches only the reset synchronizer and its scan bypass, bounded to one period
set_max_delay $period -ignore_clock_latency -from [get_ports rx_rst_n]
# rx_rst_n is asynchronous, but its removal is timed here from the rx clock
# edge, as in the shift mode, where the tester drives it: the flow repairs hold
# in this mode only, and the partition's first sign-off run missed removal in
# shift at FF by 2.7 ps at u_rx_reset_sync/stage1

# crossings between rx_clk and core_clk
set sync_inputs [get_pins {u_dispatch/*/stage1*/D u_rx_slots/*/stage1*/D}]
# toggles, the reset handshake and the free-slot Gray pointer enter two-stage
# synchronizers, bounded to one period so that successive changes keep their order
set_max_delay $period -ignore_clock_latency -to $sync_inputs
# a synchronizer input has no hold requirement
set_false_path -hold -to $sync_inputs
set holding [get_cells u_rx_syndrome/holding_*]
# the holding register is still for at least two core cycles before its request
# toggle is seen, so one period bounds the capture path
set_max_delay $period -ignore_clock_latency -from $holding -to [get_clocks core_clk]
# the holding register does not change while it is captured
set_false_path -hold -from $holding -to [get_clocks core_clk]
