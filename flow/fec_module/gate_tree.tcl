# The partition's tree with a scripted gate level (PARTITION_TREE = gate,
# fec_module clock tree 17): each gate of 200 registers or more split in two,
# the core_clk gates reached through eight group buffers, rx_clk's large
# gates through a root of their own; the tree builder builds only the
# register roots' trees and each gate's own tree.
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl
clock::detach_macros fakeregfile_64x64
clock::split_gates core_clk 200
clock::split_gates rx_clk 200
set nets [clock::gate_level core_clk BUFx24_ASAP7_75t_L 8]
set nets [concat $nets [clock::gate_level rx_clk BUFx24_ASAP7_75t_L 1 100]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $nets " "]]
puts "clock: [llength $nets] nets for the tree builder"
