# the replay memories' clock pins go back on the register tree
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
clock::attach_macros

# the port budgets follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree builder clocks the strip's registers about 130 ps after the
# partitions' mean (fec_module's views carry their insertion delay), so the
# partitions' outputs into the strip need about 200 ps of hold delay each.
# Unbounded, hold repair met the buffer limit (RSZ-0060) and its buffers then
# could not be legalized in the channels (DPL-0036). Setup is repaired first,
# hold only up to 8% of the instances, and the rest is left to the reports.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 8} message]} {
  puts "clock: hold repair stopped: $message"
}
detailed_placement -max_displacement {200 40}
check_placement -verbose
global_connect
