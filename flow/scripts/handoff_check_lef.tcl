source $::env(PROJECT_DIR)/flow/lib/report.tcl

set level $::env(CHECK_LEVEL)
report::open $::env(CHECK_REPORT) {inputs supply_pins signal_pins obstructions}

set missing [lmap path [list $::env(CHECK_LEF) $::env(CHECK_NETLIST)] {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing]} {
  report::item inputs 0 "missing [join $missing {, }]"
  report::close
  exit 1
}

# pins and obstructions of the level's macro, with their layers and shapes
set channel [open $::env(CHECK_LEF)]
set lines [split [read $channel] "\n"]
close $channel
set macro ""
set pin ""
set in_obs 0
set layer ""
set uses {}
set shapes {}
set obstructions {}
set size ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      if {$macro eq $level} {
        set size "[lindex $words 1] by [lindex $words 3] um"
      }
    }
    PIN {
      set pin [lindex $words 1]
      dict set uses $pin SIGNAL
      dict set shapes $pin {}
    }
    USE {
      if {$pin ne ""} {
        dict set uses $pin [string trimright [lindex $words 1] ";"]
      }
    }
    OBS {
      set in_obs 1
    }
    LAYER {
      set layer [string trimright [lindex $words 1] ";"]
    }
    RECT - POLYGON {
      if {$in_obs} {
        dict incr obstructions $layer
      } elseif {$pin ne ""} {
        dict lappend shapes $pin $layer
      }
    }
    END {
      if {[lindex $words 1] eq $pin && $pin ne ""} {
        set pin ""
      } elseif {[llength $words] == 1 && $in_obs} {
        set in_obs 0
      }
    }
  }
}
report::item inputs [expr {$macro eq $level && $size ne ""}] "[file tail $::env(CHECK_LEF)]: macro $macro, $size, [dict size $uses] pins"

# supply pins, each with shapes
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $uses $supply]} {
    report::item supply_pins 0 "no pin $supply"
  } elseif {[dict get $uses $supply] ne $use} {
    report::item supply_pins 0 "$supply has USE [dict get $uses $supply], not $use"
  } elseif {![llength [dict get $shapes $supply]]} {
    report::item supply_pins 0 "$supply has no shape"
  } else {
    set counts {}
    foreach shape_layer [dict get $shapes $supply] {
      dict incr counts $shape_layer
    }
    report::item supply_pins 1 "$supply ($use): [join [lmap {shape_layer count} $counts {format "%d on %s" $count $shape_layer}] {, }]"
  }
}

# signal pins against the ports of the netlist, bit by bit
set channel [open $::env(CHECK_NETLIST)]
set inside 0
set found 0
set ports {}
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp "^module\\s+$level\\M" $line]
    incr found $inside
    continue
  }
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction range high low name]} continue
  if {$range eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $channel
if {!$found} {
  report::item signal_pins 0 "[file tail $::env(CHECK_NETLIST)] has no module $level"
}
set signals [lmap {name use} $uses {expr {$use in {POWER GROUND} ? [continue] : $name}}]
set absent [lmap name [dict keys $ports] {expr {$name in $signals ? [continue] : $name}}]
set extra [lmap name $signals {expr {[dict exists $ports $name] ? [continue] : $name}}]
set bare [lmap name $signals {expr {[llength [dict get $shapes $name]] ? [continue] : $name}}]
if {![dict size $ports]} {
  report::item signal_pins 0 "no port declaration read from [file tail $::env(CHECK_NETLIST)]"
}
if {[llength $absent]} {
  report::item signal_pins 0 "[llength $absent] ports of the netlist without a pin, first [lrange $absent 0 4]"
}
if {[llength $extra]} {
  report::item signal_pins 0 "[llength $extra] pins that the netlist does not have, first [lrange $extra 0 4]"
}
if {[llength $bare]} {
  report::item signal_pins 0 "[llength $bare] pins without a shape, first [lrange $bare 0 4]"
}
if {[dict size $ports] && ![llength $absent] && ![llength $extra] && ![llength $bare]} {
  set counts {}
  foreach name $signals {
    foreach shape_layer [lsort -unique [dict get $shapes $name]] {
      dict incr counts $shape_layer
    }
  }
  report::item signal_pins 1 "[llength $signals] pins, one for each port bit, on [join [lmap {shape_layer count} [lsort -stride 2 $counts] {format "%s (%d)" $shape_layer $count}] {, }]"
}

# obstructions, by layer
if {![dict size $obstructions]} {
  report::item obstructions 0 "no obstruction"
} else {
  report::item obstructions 1 "on [join [lsort [dict keys $obstructions]] {, }]"
}

report::close
exit [expr {$report::failed > 0}]
