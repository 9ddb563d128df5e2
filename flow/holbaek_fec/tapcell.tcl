# the platform's taps and row cut, then, with the partitions set back from the
# north edge, rows and taps of the band above them (flow/lib/band.tcl)
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/band.tcl
if {[band::setback] > 0} {
  band::add_rows
}
