# after global placement: a buffer on each port that the PHY band leaves
# (flow/lib/ports.tcl), then the supplies of all new cells
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/ports.tcl
ports::buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
source $::env(LEVEL_DIR)/place.tcl
