# Sourced by the top's SDCs of both modes, after /opt/signoff/sdc.tcl.

# Ports that meet a partition's registers. Sign-off judges the budgets as
# written, from at_mean_arrival. In the flow the partition is a block, whose
# registers are no sinks of at_mean_arrival: rx_clk<m> then has no register
# at all, and its inputs would count from the ideal edge at the port, while
# the partition clocks its capture registers after its own insertion delay;
# every phy_rx net then took hold buffers in the channels, and the top's
# third global route overflowed over the partitions' north edge. The flow
# therefore counts these budgets from the partition's clock pin plus the mean
# arrival from that pin to its registers, which the partition's views give
# for each corner (flow/scripts/write_views.tcl): the slow one for the late
# (-max) side, the fast one for the early (-min) side. Sign-off, which counts
# the PHY inputs from the ideal rx clock edge, sees what that leaves out.
set partition_block [expr {![info exists ::env(SIGNOFF_MODE)] && [llength [get_lib_cells -quiet */fec_module]] > 0}]
set inner {}
if {$partition_block} {
  set views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/fec_module/views"}]
  foreach corner {slow fast} {
    set file $views/fec_module_$corner.arrival.tcl
    if {![file readable $file]} {
      error "the partition's clock arrivals are missing: $file"
    }
    set arrivals [apply {{file} { source $file; array get partition_arrival }} $file]
    foreach clock {core_clk rx_clk} {
      dict set inner $corner,$clock [dict get $arrivals $clock]
    }
  }
}
# budget the inputs or outputs of partition m that its clock pin (core_clk or
# rx_clk) times, max and min, from clock
proc partition_budget {block inner direction m pin clock max min ports} {
  if {!$block} {
    set reference [at_mean_arrival $clock]
    if {$direction eq "in"} {
      set_input_delay {*}$reference -max $max $ports
      set_input_delay {*}$reference -min $min $ports
    } else {
      set_output_delay {*}$reference -max $max $ports
      set_output_delay {*}$reference -min $min $ports
    }
    return
  }
  set reference [list -clock $clock -reference_pin [get_pins u_module$m/$pin]]
  set slow [dict get $inner slow,$pin]
  set fast [dict get $inner fast,$pin]
  if {$direction eq "in"} {
    set_input_delay {*}$reference -max [expr {$max + $slow}] $ports
    set_input_delay {*}$reference -min [expr {$min + $fast}] $ports
  } else {
    set_output_delay {*}$reference -max [expr {$max - $slow}] $ports
    set_output_delay {*}$reference -min [expr {$min - $fast}] $ports
  }
}
