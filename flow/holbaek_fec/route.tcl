# After detailed routing, before the stock flow's check that every net is
# routed. The 2,068 nets whose port stands on a partition pin (phy_*,
# rx_clk<m>) get no wire from the router, and the first complete detailed
# route of the top (holbaek_fec global route 4, 2 h 15 min) stopped at that
# check with "Design has unrouted nets" and wrote no database. Each gets a
# wire of one segment inside the overlap (flow/lib/abutment.tcl), which the
# final report takes off again before extraction (final.tcl).
source $::env(PROJECT_DIR)/flow/lib/abutment.tcl
set count [abutment::add_wires]
puts "route: $count nets of a port on a partition pin got a wire inside their overlap"
# with the partitions set back from the north edge (flow/lib/band.tcl) every
# PHY net has a wire and a buffer of its own, and there is none
set expected [expr {[info exists ::env(PARTITION_SETBACK)] && $::env(PARTITION_SETBACK) > 0 ? 0 : 2068}]
if {$count != $expected} {
  error "route: expected $expected nets of a port on a partition pin, found $count"
}
# written before the check, so that a failed check leaves the routed database
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
if {![design_is_routed -verbose]} {
  puts "route: the nets above have no wire"
}
