# After the tree builder, with the scripted gate level (PARTITION_TREE = gate):
# the macros' clock pins go back on the register trees, each port's gated
# registers and ungated registers are brought within 10 ps at SS, then the
# stock repair
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
clock::attach_macros
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {port clock} {core_clk core_clk rx_clk rx_clk} {
  clock::balance_roots $port $clock BUFx4_ASAP7_75t_L 10.0 12
}
clock::report_groups core_clk core_clk slow
clock::report_groups rx_clk rx_clk slow

# the port budgets follow the built tree, so the SDC is read again before repair
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
