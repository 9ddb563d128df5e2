source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl
clock::detach_macros fakeregfile_64x64
