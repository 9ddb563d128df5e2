# one corner a session, since several loaded give every view the slow clock-to-output
set libraries [concat $::env($::env(VIEW_LIBRARIES)) $::env(ADDITIONAL_LIBS)]
if {$::env(VIEW_KIND) in {lib arrival}} {
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(VIEW_ODB)

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
} else {
  # VIEW_SDC leaves the clock ports without a driver, which the model would count into every arc
  set ::env(VIEW_SDC) 1
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  if {$::env(VIEW_KIND) eq "lib"} {
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_OUTPUT)
  } else {
    # The mean clock arrival at the partition's registers, from its clock
    # pin, at this corner. The top's flow counts the ports that meet the
    # partition from it, and balances its tree against it, since a block's
    # registers are no sinks of the top's own arrival.
    source /opt/signoff/sdc.tcl
    set out [open $::env(VIEW_OUTPUT) w]
    puts $out "# written by flow/scripts/write_views.tcl from $::env(VIEW_ODB)"
    foreach clock {core_clk rx_clk} {
      set mean [mean_clock_arrival $clock]
      if {$mean <= 0.0} {
        error "write_views: no clock arrival at the registers of $clock"
      }
      puts $out [format "set partition_arrival(%s) %.1f" $clock $mean]
    }
    close $out
  }
}
