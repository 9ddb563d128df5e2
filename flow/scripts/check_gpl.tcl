source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

report::open $::env(CHECK_REPORT) {database sdc_matches unconstrained crossings_bounded macros_legal supply_connected}

foreach input [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file exists $input]} {
    report::item database 0 "missing $input"
    report::close
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
report::item database 1 "[file tail $::env(CHECK_ODB)], [llength [[design::block] getInsts]] instances"

# every name in the SDC must match; the tool's messages while reading are kept and judged line by line
utl::redirectStringBegin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set messages [utl::redirectStringEnd]
if {$failed} {
  report::item sdc_matches 0 "read_sdc stopped: $message"
}
set unmatched 0
foreach line [split $messages "\n"] {
  if {[string trim $line] eq ""} continue
  report::item sdc_matches 0 $line
  incr unmatched
}
if {!$failed && !$unmatched} {
  report::item sdc_matches 1 "[file tail $::env(CHECK_SDC)] read without a message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints and registers without a constraint
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set findings [utl::redirectStringEnd]
set count 0
foreach line [split $findings "\n"] {
  if {[string trim $line] eq ""} continue
  report::item unconstrained 0 $line
  incr count
}
if {!$count} {
  report::item unconstrained 1 "check_setup reports nothing"
}

# every path from one clock to another ends on a maximum delay
set clocks [lmap clock [all_clocks] {get_name $clock}]
set crossing_paths 0
set unbounded 0
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      incr crossing_paths
      if {![$end is_path_delay]} {
        incr unbounded
        if {$unbounded <= 20} {
          report::item crossings_bounded 0 "$from to $to at [get_full_name [$end pin]] has no maximum delay"
        }
      }
    }
  }
}
if {$unbounded > 20} {
  report::item crossings_bounded 0 "[expr {$unbounded - 20}] more endpoints between clocks have no maximum delay"
}
if {!$unbounded} {
  report::item crossings_bounded 1 "$crossing_paths endpoints between clocks, each under a maximum delay"
}

# macros: placed and fixed, inside the core, on the grid, apart from each other and from the rows
lassign [design::core] core_x0 core_y0 core_x1 core_y1
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [design::macros]
if {![llength $macros]} {
  report::item macros_legal 0 "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  lassign [list [design::um [$box xMin]] [design::um [$box yMin]] [design::um [$box xMax]] [design::um [$box yMax]]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    if {[design::overlap $box [$other getBBox]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  foreach row [[design::block] getRows] {
    if {[design::overlap [$row getBBox] $box]} {
      lappend problems "row [$row getName] runs under it"
      break
    }
  }
  report::item macros_legal [expr {![llength $problems]}] "$name [$inst getOrient] at [format {%.3f %.3f} $x0 $y0] [join $problems {, }]"
}

# supplies: every supply pin on its net, and the grid with its macros connected
# (cells reach their rails only once legalized, so the grid check runs as for a floorplan)
set floating 0
foreach inst [[design::block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 20} {
        report::item supply_connected 0 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 20} {
  report::item supply_connected 0 "[expr {$floating - 20}] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  set net [[design::block] findNet $net_name]
  if {$net eq "NULL"} {
    report::item supply_connected 0 "no net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    report::item supply_connected 0 "$net_name has no block pin"
  }
  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net_name -floorplanning} message]
  set output [utl::redirectStringEnd]
  if {$failed || [regexp {WARNING|ERROR|nconnected} $output]} {
    report::item supply_connected 0 "check_power_grid $net_name: [string range [string trim "$message $output"] 0 400]"
  } else {
    report::item supply_connected 1 "$net_name passes check_power_grid"
  }
}
if {!$floating} {
  report::item supply_connected 1 "every supply pin is on its net"
}

report::close
