source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

set level $::env(CHECK_LEVEL)
report::open $::env(CHECK_REPORT) {inputs slvt_share}

if {![file exists $::env(CHECK_ODB)]} {
  report::item inputs 0 "missing $::env(CHECK_ODB)"
  report::close
  exit 1
}
read_db $::env(CHECK_ODB)
set block [design::block]
report::item inputs [expr {[$block getName] eq $level}] "[file tail $::env(CHECK_ODB)] holds [$block getName], level $level"

# slvt masters end in _SL; fillers, decaps, taps and macros are not counted
set limit 25.0
set cells 0
set slvt 0
set threshold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[regexp {_SL$} $name]} {
    incr slvt
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
    dict incr threshold $suffix
  } else {
    dict incr threshold other
  }
}
set percent [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set counts [join [lmap {suffix count} [lsort -stride 2 $threshold] {format "%s %d" $suffix $count}] {, }]
report::item slvt_share [expr {$cells > 0 && $percent <= $limit}] \
  "$slvt of $cells standard cells are SLVT, [format %.2f $percent]% (by suffix: $counts), limit $limit%"

report::close
exit [expr {$report::failed > 0}]
