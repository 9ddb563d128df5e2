source $::env(PROJECT_DIR)/flow/lib/report.tcl

set level $::env(SKEW_LEVEL)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the platform's Liberty at one corner for the threshold voltages in use, and the macros
proc corner_libraries {cells corner folder} {
  global library_dir
  set files {}
  foreach {tag vt} {R RVT L LVT SL SLVT SRAM SRAM} {
    if {[lsearch -regexp $cells "_ASAP7_75t_$tag\$"] < 0} continue
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
  }
  lappend files $library_dir/fakeram7_256x256.lib $library_dir/fakeregfile_64x64.lib

  # a clock gate whose enable is held passes no rising edge in OpenSTA, so
  # its falling arc loses the condition in a copy, as sign-off does
  file mkdir $folder
  set read {}
  foreach path $files {
    if {![file exists $path]} {
      error "no Liberty file $path"
    }
    if {[string match *_SEQ_* $path]} {
      set channel [open $path]
      set text [read $channel]
      close $channel
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended} {
        set path $folder/[file tail $path]
        set channel [open $path w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    lappend read $path
  }
  return $read
}

# cts stage: the database's netlist and placement parasitics, written in openroad for the check in sta
if {[info exists ::env(SKEW_EXPORT_ODB)]} {
  read_db $::env(SKEW_EXPORT_ODB)
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  foreach path [corner_libraries [dict keys $masters] SS [file dirname $::env(SKEW_NETLIST)]/liberty] {
    read_liberty $path
  }
  if {[info exists ::env(SKEW_EXPORT_EDIT)]} {
    source $::env(SKEW_EXPORT_EDIT)
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(PROJECT_DIR)/flow/$level/setup.tcl
  estimate_parasitics -placement -spef_file $::env(SKEW_SPEF)

  # cells without signal pins (taps, fill) have no timing view
  set physical {}
  dict for {name master} $masters {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $::env(SKEW_NETLIST)
  exit 0
}

set report_path $::env(SKEW_REPORT)
set details_path [file rootname $report_path]_sinks.rpt
file mkdir [file dirname $report_path]
report::open $report_path {inputs schedule sinks insertion skew}
set details [open $details_path w]

# inputs: the level's netlist and SPEF, and at the top the partition's in each copy
set parts [list $::env(SKEW_NETLIST) $::env(SKEW_SPEF) ""]
if {$level eq "holbaek_fec"} {
  lappend parts $::env(SKEW_PARTITION_NETLIST) $::env(SKEW_PARTITION_SPEF) {u_module0 u_module1 u_module2 u_module3}
}
set missing {}
foreach {netlist spef copies} $parts {
  foreach path [list $netlist $spef] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  report::item inputs 0 "missing [join $missing {, }]"
  report::close
  exit 1
}

set cells {}
foreach {netlist spef copies} $parts {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach tag {R L SL SRAM} {
    if {[regexp "_ASAP7_75t_$tag\\s" $text]} {
      lappend cells x_ASAP7_75t_$tag
    }
  }
}
unset text
foreach path [corner_libraries $cells SS [file dirname $report_path]/liberty] {
  read_liberty $path
}
foreach {netlist spef copies} $parts {
  read_verilog $netlist
}
link_design $level

# the top's parasitics first: read after a partition's, they drop its loads inside the partition
foreach {netlist spef copies} $parts {
  if {$copies eq ""} {
    read_spef $spef
  } else {
    foreach copy $copies {
      read_spef -path $copy $spef
    }
  }
}

# every driver with a load must carry parasitics, or a SPEF was read at the wrong place
set listing [file dirname $report_path]/unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set section ""
set bare 0
set loaded {}
set partial {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> part]} {
    set section [expr {$part eq "" ? "bare" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq "partial"} {
    if {[string index $line 1] ne " "} {
      lappend partial $name
    }
    continue
  }
  if {$section ne "bare"} {
    lappend loaded "$name (unparsed)"
    continue
  }
  incr bare
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {![llength $pin]} {
    lappend loaded "$name (not found)"
  } elseif {[$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]]} {
    lappend loaded $name
  }
}
close $channel
if {[llength $loaded]} {
  report::item inputs 0 "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}
if {[llength $partial]} {
  report::item inputs 0 "[llength $partial] drivers whose parasitics miss some loads, first [lindex $partial 0]"
}
if {![llength $loaded] && ![llength $partial]} {
  report::item inputs 1 "[join [lmap {netlist spef copies} $parts {set spef}] { and }] annotate every loaded driver ($bare drivers without a load are bare)"
}

# clocks as in functional sign-off, propagated through the built tree at SS with the SDC's derates
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# sinks: every clock input of a Liberty cell (flops, latches, clock gates, macros);
# insertion is judged at all of them, skew at all but the clock gates
set clock_ports {}
foreach cell [get_lib_cells */*] {
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
      dict lappend clock_ports [get_name $cell] [get_name $port]
    }
  }
}
set sinks {}
set macros {}
set gates {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $clock_ports $cell]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in [dict get $clock_ports $cell]} {
      lappend sinks $pin
      if {![string match *_ASAP7_75t_* $cell]} {
        dict set macros [get_full_name $pin] 1
      } elseif {[string match ICG* $cell]} {
        dict set gates [get_full_name $pin] 1
      }
    }
  }
}

# the latest arrival of the active edge at a sink, for each clock, in ps from the clock's edge at its port
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator [active_edge $vertex] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set unclocked {}
set by_clock {}
foreach pin $sinks {
  set found [latencies $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock time} $found {
    dict lappend by_clock $clock [list [get_full_name $pin] $time]
  }
}
foreach name [lrange $unclocked 0 19] {
  report::item sinks 0 "$name is reached by no clock"
}
if {[llength $unclocked] > 20} {
  report::item sinks 0 "[expr {[llength $unclocked] - 20}] more sinks are reached by no clock"
}
set idle [lmap clock [all_clocks] {expr {[dict exists $by_clock [get_name $clock]] ? [continue] : [get_name $clock]}}]
foreach clock $idle {
  report::item sinks 0 "$clock reaches no sink"
}
if {![llength $unclocked] && ![llength $idle]} {
  report::item sinks 1 "[llength $sinks] sinks ([dict size $macros] macro clock pins), each reached by [join [lsort [dict keys $by_clock]] {, }]"
}

# registers that face a port through buffers or logic, where no offset is allowed;
# scan and reset ports reach nearly every register and are left out
proc port_registers {} {
  global clock_ports
  set found {}
  set seen {}
  set front {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match scan_* $name] || [string match *rst* $name] || [llength [get_clocks -quiet $name]]} continue
    foreach vertex [[sta::get_port_pin_error port $port] vertices] {
      lappend front [list $vertex [get_property $port direction]]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item vertex direction
      if {[dict exists $seen $vertex]} continue
      dict set seen $vertex 1
      if {$direction eq "input"} {
        set edges [$vertex out_edge_iterator]
      } else {
        set edges [$vertex in_edge_iterator]
      }
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {wire combinational tristate_enable tristate_disable}} {
          set pin [expr {$direction eq "input" ? [$edge to_pin] : [$edge from_pin]}]
          set inst [$pin instance]
          if {$direction eq "input" && [dict exists $clock_ports [[$inst cell] name]]} {
            dict set found [get_full_name $inst] 1
            continue
          }
          foreach other [$pin vertices] {
            lappend next [list $other $direction]
          }
        } elseif {$role in {"Reg Clk to Q" "Latch En to Q" "Latch D to Q"}} {
          dict set found [get_full_name [[$edge to_pin] instance]] 1
        }
      }
      $edges finish
    }
    set front $next
  }
  return $found
}

# planned offsets: {pin-pattern offset_ps reason}, at SRAM clock pins and solver loop registers only,
# never at a port register, at most 120 ps; the partition's apply in each copy at the top
proc read_schedule {path prefix} {
  if {![file exists $path]} {
    error "no skew schedule $path"
  }
  source $path
  if {![info exists skew_schedule]} {
    error "$path does not set skew_schedule"
  }
  set entries {}
  foreach entry $skew_schedule {
    lassign $entry pattern offset reason
    lappend entries [list $prefix$pattern $offset $reason]
  }
  return $entries
}

set schedule [read_schedule $::env(SKEW_SCHEDULE) ""]
if {$level eq "holbaek_fec"} {
  set schedule [concat $schedule [read_schedule $::env(SKEW_PARTITION_SCHEDULE) u_module*/]]
}
set offsets {}
set faults 0
if {[llength $schedule]} {
  set facing [port_registers]
}
foreach entry $schedule {
  lassign $entry pattern offset reason
  if {[llength $entry] != 3 || ![string is double -strict $offset] || [string trim $reason] eq ""} {
    report::item schedule 0 "entry {$entry} is not {pin-pattern offset_ps reason}"
    incr faults
    continue
  }
  if {abs($offset) > 120} {
    report::item schedule 0 "$pattern: offset $offset ps is over 120 ps"
    incr faults
  }
  set matched 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![string match [string map {[ \\[ ] \\]} $pattern] $name]} continue
    incr matched
    set register [get_full_name [$pin instance]]
    if {[dict exists $offsets $name]} {
      report::item schedule 0 "$name matches two entries"
      incr faults
    } elseif {[dict exists $facing $register]} {
      report::item schedule 0 "$pattern: $name is a port register"
      incr faults
    } elseif {![dict exists $macros $name] && ![string match *.u_solver/* $name]} {
      report::item schedule 0 "$pattern: $name is neither an SRAM clock pin nor a solver register"
      incr faults
    }
    dict set offsets $name $offset
  }
  if {!$matched} {
    report::item schedule 0 "$pattern matches no sink"
    incr faults
  }
}
if {!$faults} {
  report::item schedule 1 "[llength $schedule] planned offsets at [dict size $offsets] sinks"
}

# limits in ps: insertion and skew; apb_clk is reported only
set limits {
  core_clk {600 100}
  rx_clk* {350 80}
  apb_clk {}
}
puts $details "clock latency at SS with the late derate, in ps from the clock's edge at its port"
foreach clock [lsort [dict keys $by_clock]] {
  set rows {}
  foreach item [dict get $by_clock $clock] {
    lassign $item name time
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0}]
    lappend rows [list $name $time $offset [expr {$time - $offset}]]
  }
  set by_latency [lsort -real -decreasing -index 1 $rows]
  lassign [lindex $by_latency 0] latest_name latest
  lassign [lindex $by_latency end] earliest_name earliest

  # A clock gate's clock pin stands above its own subtree, so it is no end
  # point of the tree: skew is judged at registers and macro pins, and the
  # gates' spread is shown beside it.
  set ends {}
  set gate_rows {}
  foreach row $rows {
    if {[dict exists $gates [lindex $row 0]]} {
      lappend gate_rows $row
    } else {
      lappend ends $row
    }
  }
  if {![llength $ends]} {
    report::item sinks 0 "$clock reaches clock gate pins only"
    continue
  }
  set by_adjusted [lsort -real -index 3 $ends]
  set skew [expr {[lindex $by_adjusted end 3] - [lindex $by_adjusted 0 3]}]
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 1]}]
  }
  set summary [format "%s: %d sinks, latency %.1f to %.1f ps (mean %.1f), skew after offsets %.1f ps at %d registers and macro pins" \
    $clock [llength $rows] $earliest $latest [expr {$total / [llength $rows]}] $skew [llength $ends]]
  if {[llength $gate_rows]} {
    set by_gate [lsort -real -index 1 $gate_rows]
    append summary [format ", %d clock gate pins at %.1f to %.1f ps" \
      [llength $gate_rows] [lindex $by_gate 0 1] [lindex $by_gate end 1]]
  }

  set limit ""
  set known 0
  foreach {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      set known 1
      break
    }
  }
  if {!$known} {
    report::item insertion 0 "$clock has no limit here"
  } elseif {[llength $limit]} {
    lassign $limit insertion_limit skew_limit
    report::item insertion [expr {$latest <= $insertion_limit}] \
      [format "%s latest sink %.1f ps (%s), limit %d ps" $clock $latest $latest_name $insertion_limit]
    report::item skew [expr {$skew <= $skew_limit}] \
      [format "%s %.1f ps after offsets, from %s to %s, limit %d ps" $clock $skew \
        [lindex $by_adjusted 0 0] [lindex $by_adjusted end 0] $skew_limit]
  }
  puts "$summary[expr {$known && ![llength $limit] ? " (no limit)" : ""}]"

  puts $details "\n$summary"
  puts $details "latest sinks\n  latency   offset  pin"
  foreach row [lrange $by_latency 0 9] {
    lassign $row name time offset
    puts $details [format "%9.1f %8.1f  %s" $time $offset $name]
  }
  puts $details "earliest sinks after offsets\n  latency   offset  pin"
  foreach row [lrange $by_adjusted 0 9] {
    lassign $row name time offset
    puts $details [format "%9.1f %8.1f  %s" $time $offset $name]
  }
}
close $details
puts "sinks by clock: $details_path"

report::close
exit [expr {$report::failed > 0}]
