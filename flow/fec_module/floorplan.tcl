source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/partition.tcl

lassign [design::core] core_x0 core_y0 core_x1 core_y1
set macros [design::macros]
if {[llength $macros] != 4} {
  error "expected four decode buffer macros, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [design::um [$master getWidth]]
set macro_height [design::um [$master getHeight]]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# transmit column on the east, sized by cell area
set footprint [expr {4 * ($macro_width + $channel + $halo) * ($macro_height + 2 * $halo)}]
set transmit_width [partition::transmit_width $footprint]
set split [expr {$core_x1 - [design::snap $transmit_width 0.216]}]
partition::remember transmit_x $split
puts "floorplan: receive part [format %.2f [expr {$split - $core_x0}]] um, transmit column [format %.2f [expr {$core_x1 - $split}]] um"

# macros in a row across the receive part, one per 64-bit slice, pins (west edge, M4) facing their slice;
# the tap step cuts the rows MACRO_ROWS_HALO_X to each side, which leaves the pin edge its channel
set slice [expr {($split - $core_x0) / 4.0}]
set free [expr {$core_y1 - $core_y0 - $macro_height}]
set north [partition::north_share]
set macro_y [design::snap [expr {$core_y0 + $free * (1.0 - $north)}] 2.16]
set index 0
foreach inst $macros {
  set macro_x [design::snap [expr {$core_x0 + $index * $slice + ($slice - $macro_width + $channel) / 2.0}] 0.216]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $macro_x $macro_y R0"
  incr index
}
