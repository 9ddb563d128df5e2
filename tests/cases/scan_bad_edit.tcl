read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]

# the flops of a chain in order, through any buffers on its nets
proc chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set nets [list $net]
    set found ""
    for {set depth 0} {$depth < 8 && $found eq "" && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set found [$iterm getInst]
          } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {$found eq ""} {
      return $flops
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }
}

# chain 1: one scan input moves two stages back, so the stage between drops out
set flops [chain 1]
set middle [expr {[llength $flops] / 2}]
set skipped [lindex $flops [expr {$middle - 1}]]
set moved [lindex $flops $middle]
set input [$moved findITerm SI]
$input disconnect
$input connect [[[lindex $flops [expr {$middle - 2}]] findITerm QN] getNet]
puts "scan_bad_edit: chain 1, [$moved getName] now follows [[lindex $flops [expr {$middle - 2}]] getName]"

# chain 2: one flop loses its scan enable, which the chain's structure does not show
set flops [chain 2]
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_bad_edit: chain 2, [$flop getName] has its SE tied low"

write_db $::env(BAD_ODB)
