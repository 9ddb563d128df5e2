# timing repair on the routed partition, with sign-off's own parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# unchanged cells stay where they are, so only new and resized cells move
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}

remove_fillers
global_route -start_incremental
repair_timing_helper
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
