source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

set level $::env(CHECK_LEVEL)
switch $level {
  fec_module {set limit 8.0}
  holbaek_fec {set limit 10.0}
  default {error "CHECK_LEVEL is $level, not fec_module or holbaek_fec"}
}
report::open $::env(CHECK_REPORT) {inputs hold_buffers}

if {![file exists $::env(CHECK_ODB)]} {
  report::item inputs 0 "missing $::env(CHECK_ODB)"
  report::close
  exit 1
}
read_db $::env(CHECK_ODB)
set block [design::block]
report::item inputs [expr {[$block getName] eq $level}] "[file tail $::env(CHECK_ODB)] holds [$block getName], level $level"

# repair_timing -hold names its buffers hold<n>, with the instance path in
# front in a hierarchical design. its RSZ-0032 line gave fewer buffers than
# the partition's database holds, so the database is counted. the name counts
# only on a buffer or delay cell, and any other cell with such a name fails
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} $name]} continue
  set area [expr {[design::um [$master getWidth]] * [design::um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  if {[regexp {^(BUF|HB)} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters $name
  } else {
    lappend odd "[$inst getName] ($name)"
  }
}
set percent [expr {$cell_area > 0.0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set used [join [lmap {name count} [lsort -stride 2 $masters] {format "%d %s" $count $name}] {, }]
report::item hold_buffers [expr {$cell_area > 0.0 && $percent < $limit}] \
  "$hold_count hold buffers, [format %.2f $hold_area] um2 of [format %.1f $cell_area] um2 standard-cell area without fillers, decaps and taps, [format %.3f $percent]%, limit under $limit% ([expr {$used eq "" ? "none" : $used}])"
report::item hold_buffers [expr {![llength $odd]}] "[llength $odd] instances named like hold buffers on other cells [join [lrange $odd 0 9] {, }]"

report::close
exit [expr {$report::failed > 0}]
