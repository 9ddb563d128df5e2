# after global placement: a buffer on each port that the PHY band leaves
# (flow/lib/ports.tcl), then the supplies of all new cells
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/ports.tcl
ports::buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The last stage of each partition's reset pipeline goes beside the
# partition's core_srst_n pin, in the channel. Left to the placer, one
# register served all four partitions across the die, and its 240 um wire
# missed setup by 12 to 14 ps at global route (holbaek_fec global route 15).
set moved 0
foreach inst [design::macros] {
  set pin [$inst findITerm core_srst_n]
  if {$pin eq "NULL"} continue
  # the register and the inverters or buffers between it and the pin
  set chain {}
  set register ""
  set net [$pin getNet]
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend chain $driver
    if {[design::is_flop $driver]} {
      set register $driver
    } elseif {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    error "placed: [$inst getName]/core_srst_n is not driven by a register through inverters or buffers"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - [design::dbu 4.0]}]
  foreach cell $chain {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [design::dbu 2.0]}]
  }
  incr moved
  puts "placed: [join [lmap cell $chain {$cell getName}] ", "] beside [$inst getName]/core_srst_n"
}
if {$moved != 4} {
  error "placed: $moved partition reset registers placed, expected 4"
}

source $::env(LEVEL_DIR)/place.tcl
