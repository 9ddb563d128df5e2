set period 10000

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
# shift holds scan mode, which bypasses the reset synchronizer and holds the macro enables
set_case_analysis 1 [get_ports scan_mode]
# shift holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# scan chains 0-2 on core_clk, 3 on rx_clk, at 40% of the period like APB
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$rx -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$rx -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[3]}]

# resets, which reach the logic directly while scan mode bypasses the synchronizer
set_input_delay {*}$core -max 4000 [get_ports core_srst_n]
set_input_delay {*}$core -min 0 [get_ports core_srst_n]
set_input_delay {*}$rx -max 4000 [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]

# functional ports, as in function
set phy_in [get_ports {phy_rx_data* phy_rx_valid phy_rx_start}]
set_input_delay {*}$rx -max 350 $phy_in
# the early budget counts from the rx_clk edge at the pin, as in the func mode
set rx_early [expr {[info exists ::env(SIGNOFF_MODE)] ? [mean_clock_arrival rx_clk] : [mean_clock_arrival rx_clk fast]}]
set_input_delay {*}$rx -min [expr {-$rx_early}] $phy_in
set phy_out [get_ports {phy_tx_data* phy_tx_valid phy_tx_start}]
set_output_delay {*}$core -max 350 $phy_out
set_output_delay {*}$core -min 0 $phy_out
set top_in [get_ports {tx_data* tx_valid tx_start dec_ready}]
set_input_delay {*}$core -max 300 $top_in
set_input_delay {*}$core -min 0 $top_in
set top_out [get_ports {hdr_* dec_data* dec_valid dec_start dec_status*}]
set_output_delay {*}$core -max 300 $top_out
set_output_delay {*}$core -min 0 $top_out

# crossings between rx_clk and core_clk
set sync_inputs [get_pins {u_dispatch/*/stage1*/D u_rx_slots/*/stage1*/D}]
# functional crossings stay bounded to one period in shift, although capture
# through them is not used
set_max_delay $period -ignore_clock_latency -to $sync_inputs
# a synchronizer input has no hold requirement
set_false_path -hold -to $sync_inputs
set holding [get_cells u_rx_syndrome/holding_*]
# the holding register is read by core_clk only after its toggle, bounded to one period
set_max_delay $period -ignore_clock_latency -from $holding -to [get_clocks core_clk]
# the holding register does not change while it is captured
set_false_path -hold -from $holding -to [get_clocks core_clk]
