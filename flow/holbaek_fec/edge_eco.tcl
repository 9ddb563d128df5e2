# Supply shapes cut back at the router's markers along the die's north edge,
# on a routed top, as the variant edge (make holbaek_fec-edge-eco).
#
# With the partitions set back from the edge, the core grid's M5 straps run
# through the band above them up to the edge rail, where each has an M2 to
# M5 via stack. Detailed route 3 of the top ended with 8 markers there, each
# between a PHY port's fixed pin or its wire and such a strap or stack
# (spacing and a short on M5, end-of-line keep-out on M4), which no pass
# could mend. Each strap within reach of a marker is cut back to its next
# via below the edge rail, and the via stack on the edge rail above it goes;
# the edge rail keeps the stacks of the other straps. No signal wire moves;
# sign-off's routing, DRC, grid and IR checks judge the result.
source $::env(PROJECT_DIR)/flow/lib/design.tcl
read_db $::env(EDGE_INPUT)
set block [design::block]
lassign [design::die] die_x0 die_y0 die_x1 die_y1

# markers: {layer x0 y0 x1 y1} in dbu, from the router's report
set markers {}
set in [open $::env(EDGE_DRC) r]
set sources ""
while {[gets $in line] >= 0} {
  if {[regexp {srcs: (.*)} $line -> sources]} continue
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {![regexp {net:(VSS|VDD)} $sources]} {
      error "edge_eco: a marker that involves no supply net: $sources at $x0 $y0"
    }
    if {$y0 < $die_y1 - 0.5} {
      error "edge_eco: a marker away from the north edge: $sources at $x0 $y0"
    }
    lappend markers [list $layer [design::dbu $x0] [design::dbu $y0] [design::dbu $x1] [design::dbu $y1]]
  }
}
close $in
if {[info exists ::env(EDGE_MARKERS)] && $::env(EDGE_MARKERS) ne "" && [llength $markers] != $::env(EDGE_MARKERS)} {
  error "edge_eco: [llength $markers] markers in $::env(EDGE_DRC), expected $::env(EDGE_MARKERS)"
}
puts "edge_eco: [llength $markers] markers in [file tail $::env(EDGE_DRC)]"
if {![llength $markers]} {
  # A route without markers at the edge passes through unchanged. The script
  # runs at the top level of the session, where return is an error: the
  # first run of make signoff from a clean checkout stopped here.
  write_db $::env(EDGE_OUTPUT)
  exit 0
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set reach [design::dbu 0.2]
set edge_rail_low [expr {[design::dbu $die_y1] - [design::dbu 0.1]}]
set cut 0
set removed 0
foreach marker $markers {
  lassign $marker layer mx0 my0 mx1 my1
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      # the straps on M5 near the marker that reach the edge rail
      set straps {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box yMax] < $edge_rail_low} continue
        if {[$box xMax] < $mx0 - $reach || [$box xMin] > $mx1 + $reach} continue
        lappend straps $box
      }
      foreach strap $straps {
        set sx0 [$strap xMin]
        set sx1 [$strap xMax]
        # the highest via of this net on the strap below the edge rail
        set top ""
        set stack {}
        # vias that lie on the strap alone: the rails' own M1 to M2 arrays
        # run along the whole band and stay
        set slack [design::dbu 0.05]
        foreach box [$wire getWires] {
          if {![$box isVia]} continue
          if {[$box xMin] < $sx0 - $slack || [$box xMax] > $sx1 + $slack} continue
          if {[$box yMin] >= $edge_rail_low - [design::dbu 0.1]} {
            lappend stack $box
          } elseif {[lindex [via_layers $box] 1] eq "M5" && [$box yMin] >= [$strap yMin]} {
            if {$top eq "" || [$box yMax] > $top} {
              set top [$box yMax]
            }
          }
        }
        if {$top eq ""} {
          error "edge_eco: the $name strap at [design::um $sx0] um has no via below the edge rail"
        }
        set y0 [$strap yMin]
        set type [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $wire [[$block getTech] findLayer M5] $sx0 $y0 $sx1 $top $type
        incr cut
        # the stack's M3 pads are plain shapes of the net as well
        foreach box [$wire getWires] {
          if {[$box isVia]} continue
          if {[[$box getTechLayer] getName] ni {M3 M4}} continue
          if {[$box yMin] < $edge_rail_low - [design::dbu 0.1]} continue
          if {[$box xMin] < $sx0 - $slack || [$box xMax] > $sx1 + $slack} continue
          lappend stack $box
        }
        foreach box $stack {
          odb::dbSBox_destroy $box
          incr removed
        }
        puts "edge_eco: $name strap at [format %.3f [design::um $sx0]] um ends at [format %.3f [design::um $top]] um, [llength $stack] shapes of its edge stack removed"
      }
    }
  }
}
if {$cut == 0} {
  error "edge_eco: no strap found near the markers"
}
puts "edge_eco: $cut straps cut back, $removed shapes removed"
write_db $::env(EDGE_OUTPUT)
