# the partition's netlist with twelve delay cells in front of the register
# behind phy_rx_valid (a setup miss) and sixteen in front of the clock pin of
# the register behind phy_rx_start (a hold miss)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_verilog $::env(BAD_NETLIST)
link_design fec_module
sta::worst_slack_cmd max

proc delay_chain {pin count name} {
  set inst [$pin instance]
  set port [get_property $pin lib_pin_name]
  set from [$pin net]
  disconnect_pin $from $pin
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell [make_instance ${name}_$stage HB4xp67_ASAP7_75t_R]
    set net [make_net ${name}_net_$stage]
    if {![connect_pin $from [$cell find_pin A]] || ![connect_pin $net [$cell find_pin Y]]} {
      error "could not connect ${name}_$stage"
    }
    set from $net
  }
  if {![connect_pin $from [$inst find_pin $port]]} {
    error "could not reconnect [get_full_name $pin]"
  }
}

# the first register pin that a port reaches through buffers
set sequential {}
foreach cell [get_lib_cells */*] {
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_clock]} {
      dict set sequential [get_name $cell] 1
    }
  }
}
proc port_register_pin {name} {
  global sequential
  set front [[sta::get_port_pin_error port [get_ports $name]] vertices]
  while {[llength $front]} {
    set next {}
    foreach vertex $front {
      set pin [$vertex pin]
      if {[dict exists $sequential [[[$pin instance] cell] name]]} {
        return $pin
      }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend next {*}[[$edge to_pin] vertices]
        }
      }
      $edges finish
    }
    set front $next
  }
  error "$name reaches no register"
}

# both on rx_clk, whose tree lies wholly inside the partition
set slow [port_register_pin phy_rx_valid]
delay_chain $slow 12 bad_data_delay
puts "slowed [get_full_name $slow]"

set late [port_register_pin phy_rx_start]
delay_chain [[$late instance] find_pin CLK] 16 bad_clock_delay
puts "delayed the clock at [get_full_name $late]"

write_verilog $::env(BAD_OUTPUT)
