# the platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). resistance from the extraction rules, capacitance as M7's
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# the wires that route.tcl gave the nets of a port on a partition pin come
# off before extraction, which stops at a wire inside one instance pin
# (ODB-0420, "tilepin inside iterm", final report of holbaek_fec route 3)
source $::env(PROJECT_DIR)/flow/lib/abutment.tcl
set count [abutment::remove_wires]
puts "final: $count wires of a port on a partition pin taken off"
# with the partitions set back from the north edge (flow/lib/band.tcl) every
# PHY net has a wire and a buffer of its own, and there is none
set expected [expr {[info exists ::env(PARTITION_SETBACK)] && $::env(PARTITION_SETBACK) > 0 ? 0 : 2068}]
if {$count != $expected} {
  error "final: expected $expected wires of a port on a partition pin, found $count"
}
