source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl
# the replay memories go back on the register tree after it is built
clock::detach_macros fakeram7_256x256

# The trunk to the four taps, with the partitions' core_clk pins on them and
# the strip's sinks on each column's roots, before the tree builder runs
# (flow/lib/clock.tcl). Stages of at most 170 um: the trunk of 120 um stages
# along the channel reached the partitions' pins about 400 ps after the
# edge at SS (holbaek_fec sign-off 5).
clock::detach_blocks fec_module core_clk
clock::build_taps core_clk BUFx24_ASAP7_75t_L 170.0
set tree_nets [clock::split_columns core_clk BUFx24_ASAP7_75t_L]
clock::trunk_rule

# The tree builder builds the listed nets only: the column roots, the trees
# behind every clock gate, and apb_clk. Without the list it would buffer
# the trunk again. It finds each net by its exact name.
lappend tree_nets [[[[design::block] findBTerm apb_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -clk_nets [join $tree_nets " "]]
puts "clock: [llength $tree_nets] nets for the tree builder"
