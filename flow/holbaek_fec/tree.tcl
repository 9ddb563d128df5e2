source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl
# the replay memories go back on the register tree after it is built
clock::detach_macros fakeram7_256x256
# the partitions' core_clk pins go on the trunk of the top's own (flow/lib/clock.tcl)
clock::detach_blocks fec_module core_clk
