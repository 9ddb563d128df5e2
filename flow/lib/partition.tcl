namespace eval partition {}

# the floorplan keeps its derived edges as block properties for the later steps and the check
proc partition::remember {name value} {
  set block [design::block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

proc partition::recall {name} {
  set property [odb::dbDoubleProperty_find [design::block] $name]
  if {$property eq "NULL"} {
    error "the floorplan has not set $name"
  }
  return [$property getValue]
}

proc partition::transmit_cells {} {
  return [design::cells_under $::env(TX_UNITS)]
}

# width of the transmit column, so that both parts get the same cell density
proc partition::transmit_width {macro_footprint} {
  lassign [design::core] x0 y0 x1 y1
  set transmit [design::area [partition::transmit_cells]]
  set all [design::area [design::std_cells]]
  set receive [expr {$all - $transmit + $macro_footprint}]
  if {$transmit <= 0.0} {
    error "no cells under TX_UNITS ($::env(TX_UNITS))"
  }
  return [expr {($x1 - $x0) * $transmit / ($transmit + $receive)}]
}

# share of the receive logic that runs on rx_clk, by flop count
proc partition::north_share {} {
  set transmit {}
  foreach inst [partition::transmit_cells] {
    dict set transmit [$inst getName] 1
  }
  set rx 0
  set core 0
  foreach inst [design::std_cells] {
    if {![design::is_flop $inst] || [dict exists $transmit [$inst getName]]} continue
    set clock [design::clock_port [$inst findITerm CLK]]
    if {$clock eq "rx_clk"} {
      incr rx
    } elseif {$clock eq "core_clk"} {
      incr core
    }
  }
  if {$rx + $core == 0} {
    error "no receive flops found"
  }
  return [expr {double($rx) / ($rx + $core)}]
}
