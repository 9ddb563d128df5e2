source $::env(PROJECT_DIR)/flow/lib/design.tcl

read_db $::env(BAD_SOURCE_ODB)
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(BAD_SLVT_LEF)
}
set block [design::block]
set level [$block getName]
if {$level ne $::env(BAD_LEVEL)} {
  error "$::env(BAD_SOURCE_ODB) holds $level, not $::env(BAD_LEVEL)"
}

proc logic_cells {} {
  set found {}
  foreach inst [[design::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} continue
    lappend found $inst
  }
  return $found
}

proc add_cells {master prefix area} {
  set cell_area [expr {[design::um [$master getWidth]] * [design::um [$master getHeight]]}]
  set count [expr {int(ceil($area / $cell_area))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create [design::block] $master "$prefix[expr {900000 + $index}]"
  }
  return $count
}

# partition: cells enough for 55% utilization, above the 54% limit
if {$level eq "fec_module"} {
  lassign [design::core] x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} continue
    set used [expr {$used + [design::um [$master getWidth]] * [design::um [$master getHeight]]}]
  }
  set missing [expr {0.55 * ($x1 - $x0) * ($y1 - $y0) - $used}]
  if {$missing > 0.0} {
    set count [add_cells [$db findMaster BUFx4_ASAP7_75t_R] layout_bad_buffer $missing]
    puts "layout_bad_edit: $count buffers added for utilization"
  }
}

# top: the easternmost partition moved to leave a 14 um channel
if {$level eq "holbaek_fec"} {
  set partitions {}
  foreach inst [design::macros] {
    if {[[$inst getMaster] getName] eq "fec_module"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
  set west [lindex $partitions end-1]
  set east [lindex $partitions end]
  lassign [$east getLocation] x y
  $east setPlacementStatus PLACED
  $east setLocation [expr {[[$west getBBox] xMax] + [design::dbu 14.0]}] $y
  $east setPlacementStatus FIRM
  puts "layout_bad_edit: [$east getName] moved 14 um east of [$west getName]"
}

# two cells in five swapped to their slvt masters, 40% against the 25% limit
set swapped 0
set index 0
foreach inst [logic_cells] {
  if {[incr index] % 5 >= 2} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} continue
  set slvt [$db findMaster $slvt_name]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "layout_bad_edit: $swapped cells swapped to slvt"

# hold buffers of 15% of the cell area, with the names that repair_timing gives
set cell_area [design::area [logic_cells]]
set count [add_cells [$db findMaster HB4xp67_ASAP7_75t_R] hold [expr {0.15 * $cell_area}]]
puts "layout_bad_edit: $count hold buffers added"

# and an inverter that only looks like one
odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] hold800000

write_db $::env(BAD_ODB)
