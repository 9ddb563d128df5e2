# Closure ECO on the routed partition, run by the stock flow's fill step
# (POST_DENSITY_FILL_TCL) on 5_route.odb, whose result it writes as
# 6_1_fill.odb for the final report.
#
# Static IR drop. In fec_module sign-off 2 the VDD drop peaked at 1.08%
# against the partition's 0.8% share, at the two BUFx24 clock buffers of each
# decode buffer macro (clkbuf_macro_0 to _7, 0.85% to 1.08% for the four
# pairs, flow/lib/clock.tcl places them 2 um left of the macro's clock pins).
# They stand at the end of their rows beside the macro's halo, where the core
# grid's M5 straps are cut, 2.3 to 3.3 um from the nearest strap, and draw
# about 36 uA each along the M1 and M2 rails, which are 18 nm wide. Each buffer
# that stands farther than half the strap pitch from a full-height VDD strap is
# moved onto the nearest one; the cells that it then overlaps are legalized
# around it, and the nets of every moved cell are routed again.

source $::env(PROJECT_DIR)/flow/lib/design.tcl
namespace eval eco {}

# x centres in dbu of the M5 VDD straps that span the core's height
proc eco::full_straps {} {
  set block [design::block]
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set centres {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMax] - [$box yMin] < 0.9 * $height} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

set block [design::block]
set straps [eco::full_straps]
if {[llength $straps] < 10} {
  error "eco: found [llength $straps] full-height M5 VDD straps"
}
set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [lindex [[lindex [$block getRows] 0] getOrigin] 0]

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [lindex $straps 0]
  foreach strap $straps {
    if {abs($strap - $centre) < abs($nearest - $centre)} {
      set nearest $strap
    }
  }
  set distance [expr {abs($nearest - $centre)}]
  if {2 * $distance <= $pitch} {
    puts "eco: [$inst getName] stands [design::um $distance] um from a strap, left"
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {$row_x0 + round(($nearest - $width / 2.0 - $row_x0) / double($site)) * $site}]
  puts "eco: [$inst getName] moved from [design::um [$box xMin]] to [design::um $x] um, onto the strap at [design::um $nearest] um"
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend buffers $inst
}
if {![llength $buffers]} {
  error "eco: no macro clock buffer to move"
}
detailed_placement
foreach inst $buffers {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net of a cell that moved is routed again
set nets {}
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets of moved cells routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 20 -verbose 1
if {[file exists $::env(REPORTS_DIR)/6_1_eco_drc.rpt] && [file size $::env(REPORTS_DIR)/6_1_eco_drc.rpt] > 0} {
  error "eco: the detailed route left violations, see 6_1_eco_drc.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
