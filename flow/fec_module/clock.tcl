# The macros' clock pins go back on the register tree: the decode buffers'
# read clocks from two levels above the nearest core_clk leaf, the write
# clocks from one above the nearest rx_clk leaf. The nearest core_clk leaf
# stands 56 to 71 um from a read clock pin, and from one level above it the
# four read clocks came at 362.8 to 379.0 ps at SS after the tree, after
# every register but one (latest 355.7 ps) and up to 85.6 ps after the
# earliest (293.4 ps); from two levels they came among the registers, whose
# latest stayed at 358.4 ps (placement parasitics, commit fc4c7dc against
# this one). The nearest rx_clk leaf stands 10 to 19 um from a write clock
# pin, and from one level the write clocks came with the rx_clk registers
# (26.3 ps of rx_clk skew), from two at 252.0 to 259.1 ps against the
# registers' mean of 284.1 ps (52.5 ps of skew).
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
clock::attach_macros {core_clk 2 rx_clk 1}

# the port budgets follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
