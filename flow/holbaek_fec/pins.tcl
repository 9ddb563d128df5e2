source $::env(PROJECT_DIR)/flow/lib/design.tcl

set block [design::block]
lassign [design::die] die_x0 die_y0 die_x1 die_y1

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# phy pins and rx_clk<m> on the north edge, on the partitions' own pins
set placed 0
foreach m {0 1 2 3} {
  set partition [$block findInst u_module$m]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(phy_rx|phy_tx)_(.*)$} $pin -> interface rest] && $pin ne "rx_clk"} continue
    set port [expr {$pin eq "rx_clk" ? "rx_clk$m" : "${interface}${m}_$rest"}]
    # The port takes the partition pin's own layer and shape. Under the
    # partition's obstructions a port on another layer can only be reached
    # from above, and the first global route of the top overflowed over the
    # partitions' north edge with those stubs.
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [design::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [design::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [design::um [expr {[$box xMax] - [$box xMin]}]]
    set height [design::um [expr {[$box yMax] - [$box yMin]}]]
    # with the partitions set back from the edge, the port stands at the edge above its pin
    set setback [expr {[design::um [$box yMax]] < $die_y1}]
    if {$setback} {
      set y [expr {$die_y1 - $height / 2.0}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    # a pin of an odd height in dbu, centred half its height below the edge,
    # rounded 1 nm past the die (GRT-0036): it goes down by that much
    set bterm_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    if {$setback && [$bterm_box yMax] > [design::dbu $die_y1]} {
      place_pin -pin_name $port -layer $layer -location [list $x [expr {$y - 0.001}]] -pin_size [list $width $height]
      set bterm_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    }
    if {[$bterm_box yMax] > [design::dbu $die_y1]} {
      error "pins: $port reaches [design::um [$bterm_box yMax]] um, past the die's north edge"
    }
    incr placed
  }
}
if {$placed != 4 * 517} {
  error "placed $placed PHY pins over the partitions, expected [expr {4 * 517}]"
}

# adapter pins on the south edge under their module's column, clear of its replay memory
set memories [lsort -command design::by_name [lmap inst [design::macros] {expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]}}]]
foreach m {0 1 2 3} {
  set memory [[lindex $memories $m] getBBox]
  set from [expr {[design::um [$memory xMax]] + 2.0}]
  set to [expr {$m < 3 ? [design::um [[[lindex $memories [expr {$m + 1}]] getBBox] xMin]] - 2.0 : $die_x1 - 2.0}]
  set adapter [concat [bus adp_tx${m}_data 0 255] adp_tx${m}_valid adp_tx${m}_ready [bus adp_rx${m}_data 0 255] adp_rx${m}_valid adp_rx${m}_ready]
  set_io_pin_constraint -pin_names $adapter -region bottom:$from-$to
}

# core_clk, APB, resets and scan at the south-west corner, on the west edge
set corner [concat core_clk apb_clk core_rst_n apb_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n \
  apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31] apb_pready apb_pslverr \
  scan_en scan_mode [bus scan_in 0 19] [bus scan_out 0 19]]
set_io_pin_constraint -pin_names $corner -region left:[expr {$die_y0 + 2.0}]-[expr {$die_y0 + 80.0}]
