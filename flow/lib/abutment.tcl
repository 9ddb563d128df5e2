# Nets of a port that stands on a block's pin. The top's PHY ports take the
# partition pins' own layer and shape (flow/holbaek_fec/pins.tcl), so each of
# their nets joins one port and one pin whose shapes overlap on one layer,
# and the router gives it no wire.
namespace eval abutment {}

# {net {layer x0 y0 x1 y1}} in dbu for each such net: the overlap of its two shapes
proc abutment::nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} continue
    set port_box [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
    set layer [$port_box getTechLayer]
    set iterm [lindex $iterms 0]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin_box [$iterm getBBox]
    set pin_layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] {
      [[lindex [$mpin getGeometry] 0] getTechLayer] getName}]]
    if {$pin_layers ne [list [$layer getName]]} continue
    set x0 [expr {max([$pin_box xMin], [$port_box xMin])}]
    set y0 [expr {max([$pin_box yMin], [$port_box yMin])}]
    set x1 [expr {min([$pin_box xMax], [$port_box xMax])}]
    set y1 [expr {min([$pin_box yMax], [$port_box yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    dict set found $net [list $layer $x0 $y0 $x1 $y1]
  }
  return $found
}

# a wire of one segment inside each overlap, for the stock flow's check that
# every net is routed; it draws no metal that the two shapes do not hold
proc abutment::add_wires {} {
  set count 0
  dict for {net overlap} [abutment::nets] {
    if {[$net getWire] ne "NULL"} continue
    lassign $overlap layer x0 y0 x1 y1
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

# those wires taken off again: extraction stops at a wire that lies inside
# one instance pin (ODB-0420, "tilepin inside iterm")
proc abutment::remove_wires {} {
  set count 0
  dict for {net overlap} [abutment::nets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
