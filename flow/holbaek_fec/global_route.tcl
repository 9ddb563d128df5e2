# After global route, before its database is written: repair with
# global-route parasitics, then the changed nets routed again.
# - The electrical repair (slew, capacitance, fanout): holbaek_fec sign-off 3
#   found 35 pins over the slew limit at SS; on global route 10 it mended 32
#   nets with 10 buffers.
# - Setup, then hold, each to a margin of 0. The tree step repaired against
#   placement parasitics with the clock wires estimated on M7; with
#   global-route parasitics global route 10 read setup -79.4 ps (the
#   partitions' core_srst_n) and hold -32.8 ps at FF on 2,588 endpoints.
#   The stock repair after global route (SKIP_INCREMENTAL_REPAIR), with the
#   tree step's 10 ps hold margin, had 5,330 endpoints and took 7 minutes for
#   its first 260 iterations (holbaek_fec clock tree 7, v3r); this one took
#   23 minutes on 5 threads (holbaek_fec global route 11).
# - A buffer at the pin of each signal port that meets logic or a partition
#   pin without one (the stock port buffering is off, DONT_BUFFER_PORTS, and
#   the band buffers the PHY ports alone): holbaek_fec sign-off 3 found 10
#   (electrical, port_buffers), global route 11 had 14 (adp_rx<m>_ready,
#   adp_tx<m>_ready, rx_rst0_n, scan_en, scan_mode, scan_in[3], scan_out[0]
#   to [3]). The port keeps its net with the buffer alone, and the rest of
#   the net moves to a new one; the clock ports are left to the trees.
source $::env(PROJECT_DIR)/flow/lib/design.tcl
set block [design::block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  if {[regexp {^(core_clk|apb_clk|rx_clk[0-9])$} $port]} continue
  set others [$net getITerms]
  if {![llength $others]} continue
  set buffered 1
  foreach iterm $others {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  # the port keeps its net with the buffer alone; the rest moves to a new one
  set name portbuf_[regsub -all {[][]} $port _]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType SIGNAL
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr bare
}
puts "ports: $bare ports without a buffer got one at their pin"
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 20 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
