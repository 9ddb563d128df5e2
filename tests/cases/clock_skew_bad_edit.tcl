# sourced by the export of clock_skew.tcl on the partition's database: one
# register of each clock gets eight delay cells in front of its clock pin, and
# a third register loses its clock
read_sdc $::env(PROJECT_DIR)/flow/sdc/fec_module_func.sdc
set_propagated_clock [all_clocks]
proc clock_pins {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
}

set edited {}
foreach clock {core_clk rx_clk} {
  set pins [clock_pins $clock]
  set pin [lindex $pins [expr {[llength $pins] / 2}]]
  set term [sta::sta_to_db_pin $pin]
  lassign [[$term getInst] getLocation] x y
  for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name bad_delay_${clock}_$stage
  }
  lappend edited [get_full_name $pin]
}
set pin [lindex [clock_pins core_clk] end]
[sta::sta_to_db_pin $pin] disconnect
puts "delayed [join $edited { and }], unclocked [get_full_name $pin]"
