# Drivers of pins near the slew limit on the routed top, swapped for their
# LVT twins, which have the same footprint and pins, so that no wire moves.
# The timing ECO's whole route lengthened two nets of u_tx_frame that it had
# left under the limit, and sign-off read 0.323 ns against 0.32 at SS
# (make signoff 6).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/design.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LEVEL_DIR)/setup.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 10000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc driver_of {name} {
  if {[catch {sta::sta_to_db_pin [sta::get_port_pin_error pin $name]} iterm] || $iterm eq "NULL"} {
    return ""
  }
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# this extraction and sign-off's differ by a few ps of slew, hence the margin
set limit 320.0
set margin 20.0
set_max_transition [expr {$limit - $margin}] [current_design]
set block [design::block]
set swapped {}
foreach name [slew_violators] {
  set driver [driver_of $name]
  if {$driver eq ""} {
    puts "slew_eco: $name has no driving cell, left as it is"
    continue
  }
  set inst [$driver getInst]
  if {[$inst getName] in $swapped} continue
  set master [$inst getMaster]
  if {![regsub {_R$} [$master getName] {_L} twin_name]} {
    puts "slew_eco: $name, its driver [$inst getName] is [$master getName], with no LVT twin"
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    puts "slew_eco: $name, no LVT twin of [$master getName] with its footprint"
    continue
  }
  replace_cell [$inst getName] $twin_name
  lappend swapped [$inst getName]
  puts "slew_eco: $name, its driver [$inst getName] from [$master getName] to $twin_name"
}

# Pins that a swap cannot mend are reported and left to sign-off. In make
# signoff 6 three partition inputs behind long wires read 384 to 400 ps in
# this extraction, where sign-off's found no pin over the limit but two of
# u_tx_frame.
set_max_transition $limit [current_design]
set left [slew_violators]
puts "slew_eco: [llength $swapped] drivers swapped to LVT, [llength $left] pins left over the limit"
report_check_types -max_slew -violators -max_count 20
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUTPUT)
