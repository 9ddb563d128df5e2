# The grid of pdn.tcl built again on a routed database. M8 and M9 and the
# vias onto them may change, and M6, M7 and their vias in the band of the
# partitions, from 3 um below them, where the top has no signal wire on M6
# or M7 but one M7 wire of the last route, which ends 2 um inside the band
# and no nearer than 0.6 um to a supply shape. Every other supply shape must come
# out as before, but where an M7 strap ends, since pdngen trims each strap
# at the last strap above that it meets. Sign-off's routing and DRC checks
# judge the changed shapes.
source $::env(PROJECT_DIR)/flow/lib/design.tcl
read_db $::env(GRID_INPUT)

set band_bottom ""
foreach inst [design::macros] {
  if {[[$inst getMaster] getName] eq "fec_module"} {
    set bottom [expr {[[$inst getBBox] yMin] - [design::dbu 3.0]}]
    if {$band_bottom eq "" || $bottom < $band_bottom} {
      set band_bottom $bottom
    }
  }
}
if {$band_bottom eq ""} {
  error "grid_eco: no partition found"
}

proc supply_shapes {} {
  set shapes {}
  foreach net [[design::block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
          set name via:[[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
          set name $layer
        }
        if {$layer in {M8 M9 Pad}} continue
        if {$layer in {M6 M7} && [$box yMin] >= $::band_bottom} continue
        if {$name eq "M7"} {
          lappend shapes [list [$net getName] $name [$box xMin] [$box xMax]]
        } else {
          lappend shapes [list [$net getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}

set before [supply_shapes]
pdngen -ripup
source $::env(PDN_TCL)
pdngen
set after [supply_shapes]

if {$before ne $after} {
  set lost 0
  set added 0
  foreach shape $before {
    if {[lsearch -sorted $after $shape] < 0} {
      if {[incr lost] <= 20} { puts "grid_eco: lost $shape" }
    }
  }
  foreach shape $after {
    if {[lsearch -sorted $before $shape] < 0} {
      if {[incr added] <= 20} { puts "grid_eco: added $shape" }
    }
  }
  error "grid_eco: $lost supply shapes up to M7 lost and $added added"
}
puts "grid_eco: [llength $after] supply shapes up to M7 unchanged"

foreach layer {M8 M9} {
  foreach net {VDD VSS} {
    set count 0
    foreach wire [[[design::block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr count
          if {$count <= 2} {
            puts "grid_eco: $net $layer [design::um [$box xMin]] [design::um [$box yMin]] [design::um [$box xMax]] [design::um [$box yMax]]"
          }
        }
      }
    }
    puts "grid_eco: $net has $count straps on $layer"
  }
}
write_db $::env(GRID_OUTPUT)
