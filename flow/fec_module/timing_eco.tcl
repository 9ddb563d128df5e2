# Clock sinks far from the buffer of their leaf net move to the nearest leaf
# buffer of the same tree. The tree builder hung u_dispatch/u_request_sync's
# first stage, placed at x 40 um, on a leaf whose buffer is 109 um away and
# whose other sinks sit beside its buffer, and sign-off read 76.8 ps of
# clock slew there at TT against 60 (make signoff 4). Leaves of one tree are
# balanced against each other, so the sink keeps about its arrival.
set sink_limit 40.0
proc sink_distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {!$found} {
    set x $cx
    set y $cy
  }
  return [list $x $y]
}
set block [design::block]
set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "timing_eco: [$net getName] has no driver"
  }
  dict lappend leaves $tree [list $net [sink_distance $driver [$driver getInst]]]
}
if {![dict size $leaves]} {
  error "timing_eco: no leaf net of a clock tree"
}
set moved 0
dict for {tree nets} $leaves {
  foreach entry $nets {
    lassign $entry net driver_xy
    lassign $driver_xy dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      lassign [sink_distance $iterm $inst] sx sy
      set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / 1000.0}]
      if {$distance <= $sink_limit} continue
      set best ""
      set best_distance $distance
      foreach other $nets {
        lassign $other candidate candidate_xy
        lassign $candidate_xy cx cy
        set candidate_distance [expr {(abs($sx - $cx) + abs($sy - $cy)) / 1000.0}]
        if {$candidate_distance < $best_distance} {
          set best $candidate
          set best_distance $candidate_distance
        }
      }
      if {$best eq ""} {
        puts "timing_eco: [$inst getName] stays on [$net getName], [format %.1f $distance] um from its buffer, with no nearer leaf of $tree"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts "timing_eco: [$inst getName] from [$net getName] ([format %.1f $distance] um) to [$best getName] ([format %.1f $best_distance] um)"
    }
  }
}
puts "timing_eco: $moved sinks moved to a nearer leaf"

# the moved pins leave the extraction out of step with the nets, so it is read again
if {$moved} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# The clock pin's net loses the tree's double spacing. The pin placer may
# put a data pin on the next M5 track, 0.024 um away, which the technology
# allows and the rule does not, and the router then keeps one marker there
# through all its passes. The net runs only from the pin to the tree's
# first buffer.
set clock_pin_net [[$block findBTerm core_clk] getNet]
if {[$clock_pin_net getNonDefaultRule] ne "NULL"} {
  $clock_pin_net setNonDefaultRule NULL
  puts "timing_eco: [$clock_pin_net getName] routed without the tree's spacing rule"
}
