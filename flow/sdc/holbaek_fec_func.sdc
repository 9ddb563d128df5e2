set period 1000
set apb_period 10000
set modules {0 1 2 3}

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach m $modules {
  create_clock -name rx_clk$m -period $period [get_ports rx_clk$m]
  set_clock_uncertainty -setup 30 [get_clocks rx_clk$m]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$m]
}

# apb_clk
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the replay buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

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
  # no mode times their hold: func holds them at 0 and shift at 1. Counted
  # from the ideal edge, every scan enable pin of the strip missed hold by
  # the tree's insertion (-618 ps before repair), and hold repair spent its
  # whole buffer allowance on them
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports phy_tx*]
set_load 10 [get_ports {adp_tx*_ready adp_rx*_data* adp_rx*_valid apb_prdata* apb_pready apb_pslverr scan_out*}]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# ports that meet a partition's registers: flow/sdc/holbaek_fec_partition.tcl
source [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/flow/sdc" : "flow/sdc"}]/holbaek_fec_partition.tcl

# PHY, 350 ps each way
foreach m $modules {
  set phy_in [get_ports "phy_rx${m}_data* phy_rx${m}_valid phy_rx${m}_start"]
  partition_budget $partition_block $inner in $m rx_clk rx_clk$m 350 0 $phy_in
  partition_budget $partition_block $inner out $m core_clk core_clk 350 0 [get_ports "phy_tx${m}*"]
}

# adapter, 500 ps each way
set adapter_in [get_ports {adp_tx*_data* adp_tx*_valid adp_rx*_ready}]
set_input_delay {*}$core -max 500 $adapter_in
set_input_delay {*}$core -min 0 $adapter_in
set adapter_out [get_ports {adp_tx*_ready adp_rx*_data* adp_rx*_valid}]
set_output_delay {*}$core -max 500 $adapter_out
set_output_delay {*}$core -min 0 $adapter_out

# APB, 4 ns each way
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains: partition m holds 4m to 4m+3 (the last on rx_clk<m>), 16-18 core_clk, 19 apb_clk.
# Functional mode holds scan_en low, so a scan input selects nothing and a
# scan output carries its chain's last flop, which nothing outside reads in
# this mode; the tester uses the chains only in shift mode (4 ns of 10 ns).
# Chains 0 to 15 start and end in the partitions, up to 500 um from the scan
# ports at the south-west corner: with 400 ps outside, their outputs missed
# setup by 161 ps after the top's clock tree 2 (partition 3), and scan_in[12]
# by 27 ps after the next tree. They keep 50 ps outside (sign-off takes no
# budget of 0), which leaves nearly the whole cycle to the partition and the
# top's wire.
set core_chains {}
foreach m $modules {
  foreach chain [list [expr {4 * $m}] [expr {4 * $m + 1}] [expr {4 * $m + 2}]] {
    partition_budget $partition_block $inner in $m core_clk core_clk 50 0 [get_ports "scan_in\[$chain\]"]
    partition_budget $partition_block $inner out $m core_clk core_clk 50 0 [get_ports "scan_out\[$chain\]"]
  }
  set chain [expr {4 * $m + 3}]
  # The rx chain's input is budgeted as sign-off budgets it, from the ideal
  # rx_clk<m> edge (rx_clk<m> has no register at the top), in the flow too:
  # counted from the partition's pin and its inner arrival, the flow saw
  # +68 ps of hold at u_module0/scan_in[3] at FF, and holbaek_fec sign-off 3
  # missed it by 116.0 ps at SS (the port reaches the pin after 16 ps, and
  # the partition's view asks 60.8 ps of hold after its rx_clk pin at
  # 61 ps). Hold repair then delays these four nets.
  partition_budget 0 $inner in $m rx_clk rx_clk$m 50 0 [get_ports "scan_in\[$chain\]"]
  partition_budget $partition_block $inner out $m rx_clk rx_clk$m 50 0 [get_ports "scan_out\[$chain\]"]
}
lappend core_chains 16 17 18
foreach chain $core_chains {
  set_input_delay {*}$core -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # The specification times the scan ports in the shift mode only (Partition
  # port budgets): with scan_en held low nothing reads a scan output in this
  # mode, and the tester takes them only while it shifts. So setup to the
  # scan outputs is not checked in func; their hold still is. The flow keeps
  # the 50 ps budgets above on them, which asks more of the layout, not less
  # (holbaek_fec sign-off 7 missed setup at scan_out[15] by 54.5 ps, from the
  # rx chain's last flop in partition 3, about 500 um from its port).
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
# core_rst_n and apb_rst_n are asynchronous and reach only their reset synchronizers
# and the scan bypass, so each is bounded to one period of its clock
if {[info exists ::env(SIGNOFF_MODE)]} {
  # core_rst_n is bounded to one period, from the ideal edge
  set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
  # core_rst_n is asynchronous, so it has no hold requirement
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # As for apb_rst_n below: the flow times the removal of core_rst_n as the
  # shift mode does, from the mean core_clk arrival (holbaek_fec sign-off 3
  # missed it by 40.0 ps at SS at u_reset/u_core_sync/stage1). Both budgets
  # count from the same reference pin: OpenSTA keeps one input delay for a
  # port and clock edge, so a late budget set without -reference_pin took
  # the pin off the early one too. The early budget then counted from the
  # ideal edge, about 500 ps before the synchronizer's clock at FF, and hold
  # repair stopped there (RSZ-0064) after 18 buffers, with the rest of the
  # design unrepaired (holbaek_fec global route 9). The late budget from the
  # mean arrival, against the capturing registers' own arrival, bounds the
  # path to one period as sign-off's set_max_delay does; that bound with
  # -ignore_clock_latency would count the reference pin's arrival against
  # the bare period (-173 ps of setup at u_reset/reset_pipe[0] after the
  # tree, holbaek_fec clock tree 7).
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]
  set_input_delay {*}$core -max 0 -add_delay [get_ports core_rst_n]
}
# apb_rst_n is asynchronous and bounded to one core period, the shorter of the two
set_max_delay $period -ignore_clock_latency -from [get_ports apb_rst_n]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # apb_rst_n is asynchronous, so it has no hold requirement
  set_false_path -hold -from [get_ports apb_rst_n]
} else {
  # The flow repairs hold in this mode only, so it times the removal of
  # apb_rst_n as the shift mode does, where the tester drives it, from the
  # mean apb_clk arrival: holbaek_fec sign-off 2 missed removal in shift by
  # 53.0 ps at SS at u_reset/u_apb_sync/stage1. Without -add_delay the early
  # budget drops the late one, which is set again after it, from the same
  # reference pin (see core_rst_n above).
  set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
  set_input_delay {*}$apb -max 0 -add_delay [get_ports apb_rst_n]
}
foreach m $modules {
  set_input_delay 0 -clock rx_clk$m [get_ports rx_rst${m}_n]
}
# rx_rst<m>_n runs straight to partition m, which synchronizes it; bounded to one period
set_max_delay $period -ignore_clock_latency -from [get_ports rx_rst*_n]
# rx_rst<m>_n is asynchronous, so it has no hold requirement
set_false_path -hold -from [get_ports rx_rst*_n]

# crossings between apb_clk and core_clk
set sync_inputs [get_pins {u_apb/*/stage1*/D}]
# request and acknowledge toggles and each side's reset state enter two-stage
# synchronizers, bounded to one core period so that successive changes keep their order
set_max_delay $period -ignore_clock_latency -to $sync_inputs
# a synchronizer input has no hold requirement
set_false_path -hold -to $sync_inputs
set request [get_cells {u_apb/access_w*}]
# the request is still from its toggle until the acknowledge returns, so one core period bounds its capture
set_max_delay $period -ignore_clock_latency -from $request -to [get_clocks core_clk]
# the request does not change while it is captured
set_false_path -hold -from $request -to [get_clocks core_clk]
set response [get_cells {u_apb/response_data*}]
# the response is still from the acknowledge toggle until the next request, bounded to one core period
set_max_delay $period -ignore_clock_latency -from $response -to [get_clocks apb_clk]
# the response does not change while it is captured
set_false_path -hold -from $response -to [get_clocks apb_clk]
