source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

set level $::env(CHECK_LEVEL)
switch $level {
  fec_module {set sections {inputs utilization}}
  holbaek_fec {set sections {inputs channels}}
  default {error "CHECK_LEVEL is $level, not fec_module or holbaek_fec"}
}
report::open $::env(CHECK_REPORT) $sections

if {![file exists $::env(CHECK_ODB)]} {
  report::item inputs 0 "missing $::env(CHECK_ODB)"
  report::close
  exit 1
}
read_db $::env(CHECK_ODB)
set block [design::block]
report::item inputs [expr {[$block getName] eq $level}] "[file tail $::env(CHECK_ODB)] holds [$block getName], level $level"

# partition: cells, taps and macros over the core, with filler and decap cells left out
if {$level eq "fec_module"} {
  # the specification's limit: 54% at most, for die cost
  set limit 54.0
  lassign [design::core] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[design::um [$master getWidth]] * [design::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} {
      incr left_out
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set used [expr {$cells + $taps + $macros}]
  set percent [expr {$core_area > 0.0 ? 100.0 * $used / $core_area : 0.0}]
  report::item utilization [expr {$core_area > 0.0 && $cells > 0.0 && $percent <= $limit}] \
    "[format %.2f $percent]% ([format %.1f $cells] um2 cells, [format %.1f $taps] um2 taps, [format %.1f $macros] um2 macros over [format %.1f $core_area] um2 of core, $left_out filler and decap cells left out), limit $limit% at most"
}

# top: gaps between neighbouring partitions, west to east
if {$level eq "holbaek_fec"} {
  set limit 12.0
  set partitions {}
  foreach inst [design::macros] {
    if {[[$inst getMaster] getName] eq "fec_module"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
  report::item channels [expr {[llength $partitions] == 4}] "[llength $partitions] fec_module instances, target 4"
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [lindex $partitions [expr {$index - 1}]]
    set east [lindex $partitions $index]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [design::um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set facing [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    set ok [expr {$gap >= 0.0 && $gap <= $limit && $facing > 0}]
    report::item channels $ok \
      "[$west getName] to [$east getName]: [format %.3f $gap] um, [format %.3f [design::um $facing]] um facing, limit $limit um"
  }
}

report::close
exit [expr {$report::failed > 0}]
