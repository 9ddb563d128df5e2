source $::env(PROJECT_DIR)/flow/lib/design.tcl

lassign [design::die] die_x0 die_y0 die_x1 die_y1
lassign [design::core] core_x0 core_y0 core_x1 core_y1
set channel $::env(PARTITION_CHANNEL)
set halo $::env(MACRO_HALO)

set partitions {}
set memories {}
foreach inst [design::macros] {
  switch [[$inst getMaster] getName] {
    fec_module {lappend partitions $inst}
    fakeram7_256x256 {lappend memories $inst}
    default {error "unexpected macro [$inst getName]"}
  }
}
if {[llength $partitions] != 4 || [llength $memories] != 4} {
  error "expected four partitions and four replay memories, found [llength $partitions] and [llength $memories]"
}

# partitions u_module0 to u_module3 from west to east, against the north edge;
# their origins lie on a 0.432 um grid, which holds both the sites and the M4
# and M5 tracks, so that the partitions' pins stay on the top's tracks
set master [[lindex $partitions 0] getMaster]
set partition_width [design::um [$master getWidth]]
set partition_height [design::um [$master getHeight]]
set pitch [expr {$partition_width + $channel}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set west [expr {($die_x0 + $die_x1 - $row_width) / 2.0}]
# PARTITION_SETBACK leaves rows between the north edge and the partitions for
# the PHY ports' buffers; 0 puts the ports on the partitions' own pins
set setback [expr {[info exists ::env(PARTITION_SETBACK)] ? $::env(PARTITION_SETBACK) : 0.0}]
set partition_y [design::snap [expr {$die_y1 - $partition_height - $setback}] 0.048]
set index 0
foreach inst $partitions {
  set x [design::snap [expr {$west + $index * $pitch}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $partition_y"
  incr index
}

# each module's replay memory at the west side of its column, mirrored so that
# its pin edge (M4) faces the column's logic to the east
set master [[lindex $memories 0] getMaster]
set memory_height [design::um [$master getHeight]]
set strip_top [expr {$partition_y - $channel}]
set memory_y [design::snap [expr {$core_y0 + ($strip_top - $core_y0 - $memory_height) / 2.0}] 2.16]
set index 0
foreach inst $memories {
  set x [design::snap [expr {$west + $index * $pitch}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation MY
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $memory_y MY"
  incr index
}
