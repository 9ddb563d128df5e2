# placement utilization (cells, taps and macros over the core) ahead of the
# tree and repair, which add about 15% of cell area to reach 54%
set utilization {0.45 0.53}

set routing_layers {M2 M5}
set supply_pin_layer M6
set top_supply_layer M6

# decode buffer macros with their pins on one edge, facing a channel
set macro_targets {
  fakeregfile_64x64 {count 4 orientations {R0 MY} pin_edge west halo 2.0 channel 3.0}
}

# edge and part of it for each port
set pin_sides {
  rx_clk         top    receive
  phy_rx_*       top    receive
  phy_tx_*       top    transmit
  tx_*           bottom transmit
  hdr_*          bottom receive
  dec_*          bottom receive
  core_clk       bottom middle
  core_srst_n    left   south
  rx_rst_n       left   south
  scan_*         left   south
}

# receive: west of the transmit column; transmit: the column; middle: within
# 2 um of the edge's middle; south: the lowest 8 um of the west edge
proc in_part {part name x y} {
  lassign [design::die] die_x0 die_y0 die_x1 die_y1
  set split [partition::recall transmit_x]
  switch $part {
    receive {return [expr {$x < $split}]}
    transmit {return [expr {$x > $split}]}
    middle {return [expr {abs($x - ($die_x0 + $die_x1) / 2.0) <= 2.0}]}
    south {return [expr {$y <= $die_y0 + 8.0}]}
  }
  error "unknown part $part"
}

set chains {core_clk core_clk core_clk rx_clk}
