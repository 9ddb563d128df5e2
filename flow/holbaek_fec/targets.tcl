# the partitions and replay memories fill most of the core, so placement
# utilization (cells, taps and macros over the core) stays high at any strip density
set utilization {0.60 0.80}

set routing_layers {M2 M7}
set supply_pin_layer M9
set top_supply_layer M9

# partitions along the north edge, and replay memories with their pin edge toward the column's logic
set macro_targets {
  fec_module {count 4 orientations {R0} pin_edge any halo 2.0 channel 2.0}
  fakeram7_256x256 {count 4 orientations {R0 MY} pin_edge east halo 2.0 channel 2.0}
}

set pin_sides {
  rx_clk*        top    partition
  phy_*          top    partition
  adp_*          bottom column
  *              left   south
}

proc module_of {name} {
  if {![regexp {^(?:rx_clk|phy_rx|phy_tx|adp_tx|adp_rx)([0-3])} $name -> m]} {
    error "no module number in $name"
  }
  return $m
}

# partition: over partition m; column: under partition m and clear of its
# replay memory; south: the lowest 80 um of the west edge
proc in_part {part name x y} {
  lassign [design::die] die_x0 die_y0 die_x1 die_y1
  switch $part {
    partition {
      set box [[[design::block] findInst u_module[module_of $name]] getBBox]
      return [expr {$x > [design::um [$box xMin]] && $x < [design::um [$box xMax]]}]
    }
    column {
      set m [module_of $name]
      set box [[[design::block] findInst u_module$m] getBBox]
      foreach inst [design::macros] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp "^g_column\\W+$m\\W" [$inst getName]]} {
          set memory [$inst getBBox]
        }
      }
      return [expr {$x > [design::um [$memory xMax]] && $x < [design::um [$box xMax]] + 10.0}]
    }
    south {return [expr {$y <= $die_y0 + 80.0}]}
  }
  error "unknown part $part"
}

set chains {- - - - - - - - - - - - - - - - core_clk core_clk core_clk apb_clk}
