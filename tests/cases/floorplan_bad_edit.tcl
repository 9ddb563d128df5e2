source $::env(PROJECT_DIR)/flow/lib/design.tcl

read_db $::env(BAD_SOURCE_ODB)
set block [design::block]
lassign [design::macros] first second

# a macro mirrored top to bottom, and another moved off its channel onto rows
$first setPlacementStatus PLACED
$first setOrient MX
$first setPlacementStatus FIRM
lassign [$second getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x [expr {$y - [design::dbu 20.0]}]
$second setPlacementStatus FIRM

# a transmit PHY pin over the receive part
lassign [design::die] die_x0 die_y0 die_x1 die_y1
place_pin -pin_name {phy_tx_data[0]} -layer M5 -location [list 10.0 $die_y1] -pin_size {0.024 0.4}

# a chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    puts "floorplan_bad_edit: [$inst getName] SI cut"
    break
  }
}
write_db $::env(BAD_ODB)
