set mode $::env(SKEW_TABLE_MODE)
set corner $::env(SKEW_TABLE_CORNER)
set output $::env(SKEW_TABLE_OUTPUT)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir [file dirname $output]

# the top's final netlist with the partition's inside, and each level's parasitics at this corner
set parts [list $::env(SKEW_TABLE_TOP_NETLIST) $::env(SKEW_TABLE_TOP_SPEF) "" \
  $::env(SKEW_TABLE_PARTITION_NETLIST) $::env(SKEW_TABLE_PARTITION_SPEF) {u_module0 u_module1 u_module2 u_module3}]
foreach {netlist spef copies} $parts {
  foreach path [list $netlist $spef] {
    if {![file exists $path]} {
      error "skew table: missing $path"
    }
  }
}

# the platform's Liberty at this corner for the threshold voltages in use, and the macros
set tags {}
foreach {netlist spef copies} $parts {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach tag {R L SL} {
    if {[regexp "_ASAP7_75t_$tag\\s" $text]} {
      dict set tags $tag 1
    }
  }
}
unset text
set files {}
foreach {tag vt} {R RVT L LVT SL SLVT} {
  if {![dict exists $tags $tag]} continue
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend files $library_dir/fakeram7_256x256.lib $library_dir/fakeregfile_64x64.lib

# a clock gate whose enable is held passes no rising edge in OpenSTA, so
# its falling arc loses the condition in a copy, as sign-off does
set folder [file rootname $output]_liberty
file mkdir $folder
foreach path $files {
  if {![file exists $path]} {
    error "skew table: missing Liberty $path"
  }
  if {[string match *_SEQ_* $path]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set path $folder/[file tail $path]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $path
}
foreach {netlist spef copies} $parts {
  read_verilog $netlist
}
link_design holbaek_fec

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

# clocks as sign-off reads them, propagated through the built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/holbaek_fec_$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# sinks: every clock input of a Liberty cell; clock gates are left out, as in the clock check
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
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $clock_ports $cell] || [string match ICG* $cell]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in [dict get $clock_ports $cell]} {
      lappend sinks $pin
      if {![string match *_ASAP7_75t_* $cell]} {
        dict set macros [get_full_name $pin] $cell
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

# planned offsets: the top's, and the partition's in each copy
set schedule {}
foreach {path prefix} [list $::env(SKEW_TABLE_TOP_SCHEDULE) "" $::env(SKEW_TABLE_PARTITION_SCHEDULE) u_module*/] {
  if {![file exists $path]} {
    error "skew table: missing $path"
  }
  unset -nocomplain skew_schedule
  source $path
  if {![info exists skew_schedule]} {
    error "skew table: $path does not set skew_schedule"
  }
  foreach entry $skew_schedule {
    if {[llength $entry] != 3 || ![string is double -strict [lindex $entry 1]]} {
      error "skew table: entry {$entry} of $path is not {pin-pattern offset_ps reason}"
    }
    lappend schedule [list [file tail [file dirname $path]] $prefix[lindex $entry 0] {*}[lrange $entry 1 2]]
  }
}

set arrivals {}
foreach pin $sinks {
  dict for {clock time} [latencies $pin] {
    dict lappend arrivals $clock [list [get_full_name $pin] $time]
  }
}
if {![dict size $arrivals]} {
  error "skew table: no sink is reached by a clock"
}

# each entry's sinks, and each clock's mean over the sinks without an offset
set scheduled {}
set channel [open $output w]
puts $channel [list session mode $mode corner $corner sinks [llength $sinks] macro_pins [dict size $macros]]
foreach entry $schedule {
  lassign $entry level pattern offset reason
  set match [string map {[ \\[ ] \\]} $pattern]
  set times {}
  set entry_clock ""
  dict for {clock items} $arrivals {
    foreach item $items {
      lassign $item name time
      if {[string match $match $name]} {
        lappend times $time
        set entry_clock $clock
        dict set scheduled $name 1
      }
    }
  }
  set line [list entry $level $pattern offset $offset reason $reason clock $entry_clock sinks [llength $times]]
  if {[llength $times]} {
    lappend line mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      earliest [format %.1f [tcl::mathfunc::min {*}$times]] latest [format %.1f [tcl::mathfunc::max {*}$times]]
  }
  puts $channel $line
}
dict for {clock items} $arrivals {
  set times [lmap item $items {expr {[dict exists $scheduled [lindex $item 0]] ? [continue] : [lindex $item 1]}}]
  puts $channel [list clock $clock sinks [llength $items] mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    earliest [format %.1f [tcl::mathfunc::min {*}$times]] latest [format %.1f [tcl::mathfunc::max {*}$times]]]
  foreach item [lsort -index 0 -dictionary $items] {
    lassign $item name time
    if {[dict exists $macros $name]} {
      puts $channel [list macro $name cell [dict get $macros $name] clock $clock arrival [format %.1f $time]]
    }
  }
}
close $channel
puts "skew table: $output"
