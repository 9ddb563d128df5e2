source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/partition.tcl

lassign [design::die] die_x0 die_y0 die_x1 die_y1
set split [partition::recall transmit_x]
set corner 6.0
set middle [design::snap [expr {($die_x0 + $die_x1) / 2.0}] 0.048]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# each 64-bit slice of a receive bus on the edge segment of its macro
proc slices {name edge x0 x1} {
  set width [expr {($x1 - $x0) / 4.0}]
  for {set slice 0} {$slice < 4} {incr slice} {
    set from [expr {$x0 + $slice * $width + 0.5}]
    set to [expr {$x0 + ($slice + 1) * $width - 0.5}]
    set_io_pin_constraint -pin_names [bus $name [expr {64 * $slice}] [expr {64 * $slice + 63}]] -region $edge:$from-$to
  }
}

# north edge: receive PHY over the syndrome logic, transmit PHY over the transmit column
slices phy_rx_data top $die_x0 $split
set_io_pin_constraint -pin_names {rx_clk phy_rx_valid phy_rx_start} -region top:[expr {$die_x0 + 1.0}]-[expr {$split - 1.0}]
set_io_pin_constraint -pin_names [concat [bus phy_tx_data 0 255] phy_tx_valid phy_tx_start] -region top:[expr {$split + 0.5}]-[expr {$die_x1 - 0.5}]

# south edge: transmit beats under the transmit column, decoded flits under the correction stage
set_io_pin_constraint -pin_names [concat [bus tx_data 0 255] tx_valid tx_start] -region bottom:[expr {$split + 0.5}]-[expr {$die_x1 - 0.5}]
slices dec_data bottom $die_x0 $split
set control [concat [bus hdr_data 0 15] hdr_valid [bus hdr_status 0 5] dec_valid dec_start [bus dec_status 0 5] dec_ready]
set_io_pin_constraint -pin_names $control -region bottom:[expr {$die_x0 + 1.0}]-[expr {$split - 1.0}]

# core_clk in the middle of the south edge, centred on an M5 track (the
# tracks start 12 nm from the die edge), which the router needs to reach it.
# the location is the pin's centre, so it stands half its length above the edge
set clock_x [expr {[design::snap [expr {$middle - 0.012}] 0.048] + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_y0 + 0.2}]] -pin_size {0.024 0.4}

# resets and scan at the south-west corner, on the west edge
set test [concat core_srst_n rx_rst_n scan_en scan_mode [bus scan_in 0 3] [bus scan_out 0 3]]
set_io_pin_constraint -pin_names $test -region left:[expr {$die_y0 + 1.0}]-[expr {$die_y0 + $corner}]
