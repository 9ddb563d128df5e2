source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/partition.tcl
source $::env(LEVEL_DIR)/setup.tcl

# The 258 transmit input pins enter the transmit column's south end in 18 um,
# and the first global route overflowed there (600 of its 689 overflows, all
# horizontal). A soft blockage keeps the global placer's cells out of that
# band, which leaves the pins' horizontal fan-out its tracks.
set block [design::block]
lassign [design::core] core_x0 core_y0 core_x1 core_y1
set split [partition::recall transmit_x]
set band_top [expr {$core_y0 + $::env(TX_PIN_BAND)}]
set exists 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set exists 1
  }
}
if {!$exists} {
  set blockage [odb::dbBlockage_create $block [design::dbu [expr {$split - 6.0}]] [design::dbu $core_y0] \
    [design::dbu $core_x1] [design::dbu $band_top]]
  $blockage setSoft
  puts "global place: soft blockage [expr {$split - 6.0}] $core_y0 to $core_x1 $band_top"
}
