source $::env(PROJECT_DIR)/flow/lib/design.tcl

read_db $::env(UNIT_ODB)

# units are the partition's own instances, generate blocks included
set cells {}
set area {}
foreach inst [[design::block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macros
  } elseif {[regexp {^([^/]+)/} [$inst getName] -> unit]} {
    regsub {^(g_[a-z_]+)\\?\[[0-9]+\\?\]\.} $unit {\1.} unit
  } else {
    set unit top
  }
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set area $unit 0.0
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + [design::um [$master getWidth]] * [design::um [$master getHeight]]}]
}

set total 0
puts [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-28s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
  incr total [dict get $cells $unit]
}
puts [format "%-28s %8d" total $total]
