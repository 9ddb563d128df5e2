# the replay memories' clock pins go back on the register tree
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source /opt/signoff/sdc.tcl
# each column's last register nodes move amid their leaves; registers
# clustered far from their leaf buffer move to a nearer leaf;
# leaves that the tree builder hung on the far half move to their nearest
# node, so that the memories' clock buffers find them there
for {set index 0} {$index < 4} {incr index} {
  clock::centre_nodes column_registers${index}_net
}
clock::reparent_far_sinks
clock::reparent_leaves
clock::attach_macros $::env(MACRO_CLOCK_LEVELS)

# each column against its partition, with the partition's inner arrival
foreach corner {slow fast} {
  set arrivals [apply {{file} { source $file; array get partition_arrival }} \
    $::env(PARTITION_VIEWS)/fec_module_$corner.arrival.tcl]
  foreach clock {core_clk rx_clk} {
    set ::partition_inner($corner,$clock) [dict get $arrivals $clock]
  }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
clock::balance_columns core_clk BUFx4_ASAP7_75t_L 10.0 12

# the gated registers' groups against the ungated ones, for the run record
foreach corner {slow fast} {
  clock::report_groups core_clk core_clk $corner
}

# the port budgets follow the built tree, so the SDC is read again before repair
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup is repaired first, then hold, with up to 15% of the instances in
# buffers. At 12% the repair of tree 3 stopped at the limit (RSZ-0060, 7,873
# buffers, -55 ps at the adapter inputs). At 15% tree 4 stopped there too,
# after 9,841 buffers, at -28.5 ps with the 10 ps margin and 3.2 ns of total
# negative slack, still on the adapter's transmit inputs. The allowance is
# 20% since then: the final top of holbaek_fec sign-off 2 held 6.80% of its
# cell area in hold buffers, against the 10% limit, and missed hold by
# 78.0 ps at FF in u_registers, which the repair had not reached.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 20} message]} {
  puts "clock: hold repair stopped: $message"
}
detailed_placement -max_displacement {200 40}
check_placement -verbose
global_connect
