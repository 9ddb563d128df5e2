# Setup, hold and electrical repair on the routed top, with the parasitics
# that the final report extracted from it, then an incremental detailed
# route (make holbaek_fec-timing-eco, variant timing).
#
# The repair after global route met hold at FF to -0.4 ps with global-route
# parasitics, but sign-off read -29.6 ps on the routed layout (holbaek_fec
# sign-off 5), so only the extracted wires can drive the last repair.
# Existing cells are locked while the new and resized ones are legalized,
# and only the nets whose pins changed or moved lose their wires.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/design.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
# the flow's cell bars, which each stock step sets for itself: without
# them the hold repair took HB4xp67 (holbaek_fec timing ECO 2)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LEVEL_DIR)/setup.tcl

# the repair estimates the nets that it changes from placement; one
# extraction rule set serves both corners
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The SDC is read after the parasitics, as sign-off reads it, since its
# port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which is chosen from the arrivals as the SDC is read.
# Read before them, it chose a register about 12 ps later at FF: this
# stage saw +11.3 ps of hold at adp_tx0_valid where sign-off read -0.8 ps
# (holbaek_fec sign-off 8, on the layout of timing ECO 3).
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "timing_eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
eco_report before

# pins and places before the repair
set block [design::block]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

remove_fillers

# a level's own repairs ahead of the common ones (ECO_PRE_REPAIR)
if {[info exists ::env(ECO_PRE_REPAIR)] && $::env(ECO_PRE_REPAIR) ne ""} {
  source $::env(ECO_PRE_REPAIR)
}

# Hold first with a margin for what this extraction and sign-off's differ
# by, then setup. Pin swaps would move a routed pin without a new cell, so
# they are left out. repair_design is not run here: on this database it
# asked the guides stored with the layout for the net of a buffer that it
# had just inserted and stopped (RSZ-0074), also with placement estimates
# set and outside the router's incremental mode (holbaek_fec timing ECO 1).
# The margin is 10 ps: with 5, this stage read +1.4 ps after the route at
# adp_tx0_valid, and sign-off read -2.0 ps there at FF (holbaek_fec
# sign-off 7). Most of that gap was the reference register of the port
# budgets, which this stage chose before it had read the parasitics
# (above); the rest is between the two extractions.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -skip_pin_swap -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose

# Each pin over the slew limit gets its driver one size up, within its
# cell's family, in place of repair_design; a driver that is already the
# largest of its family gets a buffer beside it that takes the net's loads
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# larger sizes outside the flow's dont-use list (*xp*, *x1p*)
set sizes {x1 x2 x3 x4 x5 x6 x8 x10 x12 x16 x24}
set upsized 0
set buffered 0
set slew_buffer BUFx4_ASAP7_75t_R
# A load pin over the limit stands for its net's driver. make signoff 4's
# partition had 13 scan enable pins of u_correct over the limit, and this
# stage had upsized the loads' own flops, which left the slew as it was.
set drivers [dict create]
foreach name [slew_violators] {
  if {[catch {sta::sta_to_db_pin [sta::get_port_pin_error pin $name]} iterm] || $iterm eq "NULL"} {
    puts "timing_eco: $name over the slew limit is a port, left as it is"
    continue
  }
  if {![$iterm isOutputSignal]} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      puts "timing_eco: $name over the slew limit, its net has no driving cell, left as it is"
      continue
    }
    set iterm $driver
  }
  dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
}
dict for {driver name} $drivers {
  set pin [sta::get_port_pin_error pin $driver]
  set inst [$pin instance]
  set cell [[$inst liberty_cell] name]
  if {![regexp {^(.+?)(xp[0-9]+|x[0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_75t_[A-Z]+)$} $cell -> base size flag tail]} {
    puts "timing_eco: $driver (for $name): no size in $cell"
    continue
  }
  set bigger ""
  set larger [lmap candidate $sizes {expr {[scan [string map {xp 0. x "" p .} $candidate] %f] > [scan [string map {xp 0. x "" p .} $size] %f] ? $candidate : [continue]}}]
  foreach candidate $larger {
    if {[llength [get_lib_cells -quiet */$base$candidate$flag$tail]]} {
      set bigger $base$candidate$flag$tail
      break
    }
  }
  if {$bigger eq ""} {
    set location [[sta::sta_to_db_inst $inst] getLocation]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $slew_buffer -net $net \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
    incr buffered
    puts "timing_eco: $name over the slew limit, $cell the largest of its family: a $slew_buffer beside it drives $net"
    continue
  }
  replace_cell [get_full_name $inst] $bigger
  incr upsized
  puts "timing_eco: $name over the slew limit, its driver [get_full_name $inst] from $cell to $bigger"
}
puts "timing_eco: $upsized drivers upsized and $buffered buffered for slew, [llength [slew_violators]] pins left over the limit"
eco_report repaired

# new and resized cells are legalized around the locked rest
global_route -start_incremental
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_insts [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets whose pins changed or moved give up their wires
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Pins that the router found without an access point in an earlier try of
# this ECO (DRT-1231), on nets that the repair did not touch: their nets
# give up their wires too. The first try of timing ECO 2 stopped so at an
# SE and a D pin of column 1's u_rx_deliver registers, 6 um and more from
# any new cell, whose stored access points the layout had kept.
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set channel [open $::env(ECO_REROUTE_PINS)]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::get_port_pin_error pin $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      error "timing_eco: $name has no net"
    }
    dict set touched [$net getName] 1
    puts "timing_eco: [$net getName] of $name rerouted, since the router found $name without an access point"
  }
  close $channel
}
# Each touched net is taken off one pin and put back, which marks it for
# the router's incremental pass: the router was not in that mode while the
# repair changed it. The other nets keep the guides stored with the layout.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "timing_eco: $added cells added, $changed resized or moved, $locked held in place;\
  [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# With ECO_ROUTE_ALL (the make stage's default), every signal net gives up
# its wires and the router routes the whole top again from its guides, as
# the top's stock route did. The incremental route of timing ECO 2, with
# the other wires kept, stopped twice on pins without an access point
# (DRT-1231) on nets that the repair had not touched, and then kept 530
# markers (M1 and M2 spacing) through three passes of 20 minutes each.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "timing_eco: every signal net routed again from its guides ($cleared wires removed)"
}

# the stock route's settings
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "timing_eco: $violations violations after detailed route"
if {$violations > 0} {
  error "timing_eco: detailed route left $violations violations ($::env(REPORTS_DIR)/5_route_drc.rpt)"
}
if {![design_is_routed -verbose]} {
  error "timing_eco: nets without wires after detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# written before the extraction below, which drops the router's patches:
# holbaek_fec sign-off 6, on a layout written after it, found 6,300 corner
# spacing and end-of-line markers that the router had patched
write_db $::env(ECO_OUTPUT)

# the flow's own extraction of the patched layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
set patched $::env(RESULTS_DIR)/timing_eco.spef
write_spef $patched
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $patched
}
eco_report routed
