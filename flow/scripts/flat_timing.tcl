source $::env(PROJECT_DIR)/flow/lib/report.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the platform's Liberty at one corner for the threshold voltages in use, and the macros
proc corner_libraries {netlists corner folder} {
  global library_dir
  set tags {}
  foreach netlist $netlists {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach tag {R L SL SRAM} {
      if {[regexp "_ASAP7_75t_$tag\\s" $text]} {
        dict set tags $tag 1
      }
    }
  }
  set files {}
  foreach {tag vt} {R RVT L LVT SL SLVT SRAM SRAM} {
    if {![dict exists $tags $tag]} continue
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
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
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

set report_path $::env(FLAT_REPORT)
set folder [file dirname $report_path]
file mkdir $folder
report::open $report_path {inputs parasitics clocked setup hold}

# the top's final netlist with the partition's inside, and each level's parasitics
set netlists [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)]
set spefs {}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  set spefs [list $::env(FLAT_TOP_SPEF) "" $::env(FLAT_PARTITION_SPEF) {u_module0 u_module1 u_module2 u_module3}]
}
set missing {}
foreach path [concat $netlists [lmap {path copies} $spefs {set path}]] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  report::item inputs 0 "missing [join $missing {, }]"
  report::close
  exit 1
}
report::item inputs 1 "$mode at $corner: [join $netlists { and }]"

foreach path [corner_libraries $netlists $corner $folder/liberty] {
  read_liberty $path
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design holbaek_fec

# the top's parasitics first: read after a partition's, they drop its loads inside the partition
proc read_parasitics {spefs} {
  foreach {path copies} $spefs {
    if {$copies eq ""} {
      read_spef $path
    } else {
      foreach copy $copies {
        read_spef -path $copy $path
      }
    }
  }
}
read_parasitics $spefs

# constraints as sign-off reads them, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/holbaek_fec_$mode.sdc
set_propagated_clock [all_clocks]

# The partition's own exceptions for its crossings between rx_clk and
# core_clk, as its SDC of each mode has them, on each copy. The top's SDC
# has none inside a partition, so without these the first flat run timed
# every synchronizer input and the holding register's capture (hold -543.7 ps).
set core_period [get_property [get_clocks core_clk] period]
foreach m {0 1 2 3} {
  set sync_inputs [get_pins -quiet [list u_module$m/u_dispatch/*/stage1*/D u_module$m/u_rx_slots/*/stage1*/D]]
  set holding [get_cells -quiet u_module$m/u_rx_syndrome/holding_*]
  if {![llength $sync_inputs] || ![llength $holding]} {
    report::item inputs 0 "u_module$m: [llength $sync_inputs] synchronizer inputs and [llength $holding] holding registers found"
    report::close
    exit 1
  }
  set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
  set_false_path -hold -to $sync_inputs
  set_max_delay $core_period -ignore_clock_latency -from $holding -to [get_clocks core_clk]
  set_false_path -hold -from $holding -to [get_clocks core_clk]
  report::item inputs 1 "u_module$m: the partition's crossing exceptions on [llength $sync_inputs] synchronizer inputs and [llength $holding] holding registers"
}

# the SDC's port loads are timed only once the parasitics are read again
read_parasitics $spefs

# every driver with a load must carry parasitics, or a SPEF was read at the wrong place
if {![llength $spefs]} {
  report::item parasitics 0 "none read, so every wire is ideal"
} else {
  set listing $folder/unannotated.txt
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
    report::item parasitics 0 "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  }
  if {[llength $partial]} {
    report::item parasitics 0 "[llength $partial] drivers whose parasitics miss some loads, first [lindex $partial 0]"
  }
  if {![llength $loaded] && ![llength $partial]} {
    report::item parasitics 1 "[join [lmap {path copies} $spefs {set path}] { and }] annotate every loaded driver ($bare drivers without a load are bare)"
  }
}

# a register without a clock is left untimed, as behind a held clock gate
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  report::item clocked 0 "$mode $corner: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
} else {
  report::item clocked 1 "$mode $corner: every register clock pin has a clock"
}

# slack
foreach {section side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    report::item $section 0 "$mode $corner: no constrained path"
  } else {
    report::item $section [expr {$worst >= 0}] [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" \
      $mode $corner $worst $total $count]
  }
}

# every endpoint below zero
set listing [open $folder/violations.txt w]
foreach {section side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
      puts $listing [format "%s %.1f %s" $section $slack [get_full_name [$end pin]]]
    }
  }
}
close $listing

set paths $folder/paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $paths
puts "worst paths: $paths, endpoints below zero: $folder/violations.txt"

report::close
exit [expr {$report::failed > 0}]
