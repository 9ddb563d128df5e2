# After detailed routing, before the stock flow's check that every net is
# routed. The PHY ports stand on the partitions' own pins (pins.tcl), so their
# 2,068 nets (phy_*, rx_clk<m>) join a port and a pin whose shapes overlap on
# one layer, and the router gives them no wire. The first complete detailed
# route of the top (holbaek_fec global route 4, 2 h 15 min) stopped at that
# check with "Design has unrouted nets" and wrote no database. Each such net
# gets a wire of one segment inside the overlap, which draws no metal that the
# two shapes do not already hold; on the global route 4 database this found
# the 2,068 nets and no other.

namespace eval route {}
proc route::abutted_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} continue
    set port_box [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
    set layer [$port_box getTechLayer]
    set iterm [lindex $iterms 0]
    set pin_box [$iterm getBBox]
    set pin_layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] {
      [[lindex [$mpin getGeometry] 0] getTechLayer] getName}]]
    if {$pin_layers ne [list [$layer getName]]} continue
    set x0 [expr {max([$pin_box xMin], [$port_box xMin])}]
    set y0 [expr {max([$pin_box yMin], [$port_box yMin])}]
    set x1 [expr {min([$pin_box xMax], [$port_box xMax])}]
    set y1 [expr {min([$pin_box yMax], [$port_box yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    # a segment along the overlap's long side, its ends half a width inside
    set half [expr {[$layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    if {$y1 - $y0 >= $x1 - $x0} {
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x [expr {$y0 + $half}]
      $encoder addPoint $x [expr {$y1 - $half}]
    } else {
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    }
    $encoder end
    incr count
  }
  return $count
}

set count [route::abutted_wires]
puts "route: $count nets of a port on a partition pin got a wire inside their overlap"
if {$count != 2068} {
  error "route: expected 2068 nets of a port on a partition pin, found $count"
}
# written before the check, so that a failed check leaves the routed database
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
if {![design_is_routed -verbose]} {
  puts "route: the nets above have no wire"
}
