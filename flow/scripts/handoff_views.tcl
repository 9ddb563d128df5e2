set level $::env(HANDOFF_LEVEL)
set kind $::env(HANDOFF_KIND)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

foreach path [list $::env(HANDOFF_ODB) {*}[expr {$kind eq "timing" ? [list $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] : {}}]] {
  if {![file exists $path]} {
    error "handoff: missing $path"
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff: $::env(HANDOFF_ODB) holds [$block getName], not $level"
}

# cells without signal pins (taps, fill, decaps) have no timing view
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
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

# abstract and netlists
if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
  exit 0
}

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name ${level}_${mode}_$corner

# the platform's Liberty at this corner for the threshold voltages in use, and the macros
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach {tag vt} {R RVT L LVT SL SLVT} {
  if {[lsearch -regexp [dict keys $masters] "_ASAP7_75t_$tag\$"] < 0} continue
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend files $library_dir/fakeram7_256x256.lib $library_dir/fakeregfile_64x64.lib
if {$level eq "holbaek_fec"} {
  lappend files $::env(HANDOFF_PARTITION_LIB)
}

# A clock gate whose enable is held passes no rising edge in OpenSTA, so its
# falling arc loses the condition in a copy, as sign-off does.
foreach path $files {
  if {![file exists $path]} {
    error "handoff: missing Liberty $path"
  }
  if {[string match *_SEQ_* $path]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set path $work/[file tail $path]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $path
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# The model counts a clock port's driving cell into every arc, so the SDC
# is read without one: the partition's skips it under VIEW_SDC, and the
# top's line for all inputs is narrowed to the data inputs in a copy.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(\s*set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text
set sdc $work/$name.model.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# constraints as sign-off reads them, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set references [array get ::clock_arrival::chosen]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
write_sdc -no_timestamp $work/$name.read.sdc
set channel [open $work/$name.read.sdc]
set written [regsub -all {\\\n\s*} [read $channel] " "]
close $channel
set driven 0
foreach line [split $written "\n"] {
  if {![regexp {^set_driving_cell .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> ports]} continue
  incr driven [llength $ports]
  foreach port $ports {
    if {$port in $clock_ports} {
      error "handoff: $port keeps a driving cell in $sdc"
    }
  }
}
if {!$driven} {
  error "handoff: no driving cell read back from $work/$name.read.sdc"
}

# timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name $level $out/$name.lib
unset_clock_latency -source [all_clocks]

# the clock drivers back, as the block is timed
regexp -line {^\s*set_driving_cell (.*) \[(?:all_inputs|get_ports)} $text -> driver
if {![info exists driver]} {
  error "handoff: $::env(HANDOFF_SDC) sets no driving cell"
}
set_driving_cell {*}$driver [get_ports $clock_ports]
write_sdc -no_timestamp $out/$name.sdc

# Insertion delays at the registers, midway between early and late, from
# the clock's edge at its port; the port budgets count from the register
# that the SDC took as nearest the mean (at_mean_arrival).
set channel [open $out/$name.clocks w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $pins]} {
    puts $channel [list clock $clock registers 0]
    continue
  }
  set times [lmap {pin corners} $pins {sta::time_sta_ui [lindex $corners 1]}]
  set line [list clock $clock registers [llength $times] \
    mean [format %.1f [sta::time_sta_ui [lindex $means 1]]] \
    earliest [format %.1f [tcl::mathfunc::min {*}$times]] latest [format %.1f [tcl::mathfunc::max {*}$times]]]
  foreach {key pin} $references {
    if {![string match "$clock,*" $key]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend line reference [get_full_name $pin] at [format %.1f [sta::time_sta_ui [lindex [dict get $found $clock] 1]]]
  }
  puts $channel $line
}

# at the top, each partition's clock pins, where the partition's own mean adds on
if {$level eq "holbaek_fec"} {
  foreach pin [get_pins -quiet u_module*/*clk] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
      puts $channel [list pin [get_full_name $pin] clock $clock arrival [format %.1f [sta::time_sta_ui [lindex $corners 1]]]]
    }
  }
}
close $channel
