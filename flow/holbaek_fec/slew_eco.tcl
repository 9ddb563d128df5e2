# Two sets of drivers on the routed top swapped for their LVT twins, which
# have the same footprint and pins, so that no wire moves.
#
# The PHY receive inputs' port buffers in the band above each partition:
# the partition's late budget at its pins (350 ps from the rx_clk edge)
# leaves out the top's port buffer, and flat across the hierarchy the
# receive registers behind it missed setup at SS by about the buffer's
# delay (make signoff 7: -25.5 ps at 480 beat_data registers, the
# BUFx2_ASAP7_75t_R 35.6 ps of it). The flat check on make signoff 7's
# netlists with these buffers in LVT read -16.0 ps at 232 of them, and hold
# at FF unchanged at +4.3 ps (not on these paths).
#
# Drivers of pins near the slew limit: the timing ECO's whole route
# lengthened two nets of u_tx_frame that it had left under the limit, and
# sign-off read 0.323 ns against 0.32 at SS (make signoff 6).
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

proc receive_pin_slacks {} {
  set pins [get_pins -quiet {u_module*/phy_rx_data* u_module*/phy_rx_valid u_module*/phy_rx_start}]
  if {[llength $pins] != 4 * 258} {
    error "slew_eco: [llength $pins] PHY receive pins at the partitions, 1032 expected"
  }
  foreach kind {max min} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
      if {![string is double -strict $slack]} {
        error "slew_eco: [get_full_name $pin] has no $kind slack ($slack)"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    # in the library's unit, ps
    puts [format "slew_eco: PHY receive pins, worst %s slack %.1f ps" \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
  }
}

set block [design::block]
receive_pin_slacks
set receive 0
foreach inst [$block getInsts] {
  if {![string match phybuf_phy_rx* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regsub {_R$} [$master getName] {_L} twin_name]} {
    puts "slew_eco: port buffer [$inst getName] is [$master getName], left as it is"
    continue
  }
  # the band places its buffers do-not-touch, which a swap would refuse
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $twin_name
  $inst setDoNotTouch 1
  incr receive
}
if {$receive != 4 * 258} {
  error "slew_eco: $receive PHY receive port buffers swapped, 1032 expected"
}
puts "slew_eco: $receive PHY receive port buffers swapped to LVT"
receive_pin_slacks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# this extraction and sign-off's differ by a few ps of slew, hence the margin
set limit 320.0
set margin 20.0
set_max_transition [expr {$limit - $margin}] [current_design]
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
