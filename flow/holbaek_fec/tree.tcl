source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl
# the partitions stay on the tree, which balances them by their own insertion delay
clock::detach_macros fakeram7_256x256
