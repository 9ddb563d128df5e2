# Setup on the routed partition, mended without new wires. The hold buffers
# that delay the PHY inputs by the partition's own insertion took up to 17
# BUFx2 on a path, and with routed parasitics four paths missed setup at SS
# (fec_module sign-off 3: -24.9 ps at u_rx_syndrome/beat_data[61]). On each
# path below the margin, hold buffers are swapped for their LVT twins, which
# have the same footprint and pins, one at a time from the input side until
# the path meets the margin, with the flow's own extraction. Only the slow
# corner is loaded, and sign-off judges hold at the fast one.
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
foreach library $::env(ADDITIONAL_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)

# the SDC as sign-off reads it at SS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

set margin 10.0
# hold cells and their LVT twins
set twins {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
}
set swapped {}
set mended 0
# endpoints by name, since a swap invalidates the paths found before it
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]]
}
foreach name $ends {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  set start [sta::time_sta_ui [[lindex [find_timing_paths -to $end -path_delay max] 0] slack]]
  set slack $start
  while {$slack < $margin} {
    set candidate ""
    foreach pin [[[lindex [find_timing_paths -to $end -path_delay max] 0] path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set master [[$inst liberty_cell] name]
      if {[string match hold* [get_full_name $inst]] && [dict exists $twins $master]} {
        set candidate [get_full_name $inst]
        set fast [dict get $twins $master]
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    replace_cell $candidate $fast
    lappend swapped $candidate
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -to $end -path_delay max] 0] slack]]
  }
  puts [format "eco: %s %.1f -> %.1f ps" $name $start $slack]
  if {$slack < $margin} {
    error "eco: $name stays at [format %.1f $slack] ps with no RVT hold cell left on its path"
  }
  incr mended
}
puts "eco: $mended endpoints mended with [llength $swapped] swaps to LVT"
report_worst_slack -max -digits 1
write_db $::env(ECO_OUTPUT)
