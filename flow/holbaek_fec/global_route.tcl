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
# - The electrical repair again after hold repair, and both with a margin of
#   20% on slew and capacitance: on global route 12 the first found 28 slew
#   misses and mended them, but 20 pins read over the 0.32 ns limit at SS
#   once setup and hold repair had loaded their nets (up to 350.5 ps, in the
#   columns' u_tx_frame and in u_apb); sign-off 4 read up to 408.5 ps at
#   such pins with its own extraction.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 20 -verbose
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ports that repair has left meeting logic without a buffer (flow/lib/ports.tcl)
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/ports.tcl
set bare [ports::bare]
puts "ports: [llength $bare] without a buffer after global route: $bare"
