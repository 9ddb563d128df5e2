# The macros' clock pins go back on the register tree, driven from two
# levels above the nearest register's leaf: from one level, with a buffer
# of their own and its wire, the decode buffers' read clocks came 50 ps
# after the registers and were the latest sinks across the hierarchy
# (fec_module clock tree 6 to 9, holbaek_fec clock tree 8).
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
clock::attach_macros 2

# the port budgets follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
