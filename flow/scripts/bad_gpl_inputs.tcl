source $::env(PROJECT_DIR)/flow/lib/design.tcl

# an SDC that names a missing pin, leaves the top inputs without a delay and the holding register unbounded
set channel [open $::env(BAD_SOURCE_SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_input_delay \{\*\}\$core -m(ax|in) [0-9]+ \$top_in$} $line] || [string match {set_max_delay $period -ignore_clock_latency -from $holding*} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 3} {
  error "bad_gpl_inputs: expected to drop 3 lines of the SDC, dropped $dropped"
}
lappend kept "# a pin that the design does not have" "set_false_path -hold -to \[get_pins u_missing/stage1/D\]"
set channel [open $::env(BAD_SDC) w]
puts $channel [join $kept "\n"]
close $channel

# a database with one macro moved onto another, left unfixed, and one cell off its supply
read_db $::env(BAD_SOURCE_ODB)
lassign [design::macros] first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
foreach inst [[design::block] getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "bad_gpl_inputs: [$inst getName] off VDD, [$second getName] onto [$first getName]"
    break
  }
}
write_db $::env(BAD_ODB)
