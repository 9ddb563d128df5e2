source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/partition.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

report::open $::env(CHECK_REPORT) {inputs utilization routing_layers supply_layers macro_orientation keep_outs pin_sides chains}

set missing {}
foreach input [list $::env(CHECK_TARGETS) $::env(CHECK_ODB) $::env(CHECK_SETTINGS)] {
  if {![file exists $input]} {
    lappend missing $input
  }
}
if {[llength $missing]} {
  report::item inputs 0 "missing [join $missing {, }]"
  report::close
  exit 1
}
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)
set block [design::block]

# flow settings, from the level's make file
set channel [open $::env(CHECK_SETTINGS) r]
set settings {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
proc setting {key} {
  global settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}
set unset {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $key]} {
    lappend unset $key
  }
}
if {[llength $unset]} {
  report::item inputs 0 "[file tail $::env(CHECK_SETTINGS)] does not set [join $unset {, }]"
} else {
  report::item inputs 1 "[file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SETTINGS)], [file tail $::env(CHECK_TARGETS)]"
}

# utilization
lassign [design::core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
  set used [expr {$used + [design::um [$master getWidth]] * [design::um [$master getHeight]]}]
}
set ratio [expr {$used / $core_area}]
lassign $utilization low high
report::item utilization [expr {$ratio >= $low && $ratio <= $high}] \
  "[format %.1f [expr {100 * $ratio}]]% of [format %.0f $core_area] um2, target [expr {100 * $low}] to [expr {100 * $high}]%"

# routing layers, in the settings and on the pins
set layers_ok [expr {[setting MIN_ROUTING_LAYER] eq [lindex $routing_layers 0] && [setting MAX_ROUTING_LAYER] eq [lindex $routing_layers 1]}]
report::item routing_layers $layers_ok "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target [join $routing_layers { to }]"
set top_level [[[[ord::get_db] getTech] findLayer [lindex $routing_layers 1]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
report::item routing_layers [expr {!$high_pins}] "$high_pins signal pins above [lindex $routing_layers 1]"

# supply pins on M6 and nothing above it
set wrong 0
set highest 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    report::item supply_layers 0 "$name has no block pin"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          incr wrong
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
}
set limit [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel]
report::item supply_layers [expr {!$wrong && $highest <= $limit && $highest > 0}] "$wrong supply pin shapes off $supply_pin_layer, grid reaches level $highest, limit $top_supply_layer"

# macros: count, orientation, pins on one edge facing a channel where required
set macros [design::macros]
set pin_edge {}
dict for {master rule} $macro_targets {
  set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  report::item macro_orientation [expr {[llength $found] == [dict get $rule count]}] "[llength $found] $master, target [dict get $rule count]"
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_targets $master]} {
    report::item macro_orientation 0 "[$inst getName] ($master) has no target"
    continue
  }
  set rule [dict get $macro_targets $master]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pin_x [lindex [$iterm getAvgXY] 1]
  }
  set low [tcl::mathfunc::min {*}$pin_x]
  set high [tcl::mathfunc::max {*}$pin_x]
  set near [design::dbu 0.1]
  if {abs($low - [$box xMin]) < $near && abs($high - [$box xMin]) < $near} {
    set side west
  } elseif {abs($low - [$box xMax]) < $near && abs($high - [$box xMax]) < $near} {
    set side east
  } else {
    set side none
  }
  dict set pin_edge $inst $side
  set ok [expr {$orient in [dict get $rule orientations]}]
  if {[dict get $rule pin_edge] ne "any" && $side ne [dict get $rule pin_edge]} {
    set ok 0
  }
  report::item macro_orientation $ok "[$inst getName] $orient, pins on the $side edge, target [join [dict get $rule orientations] { or }] with pins [dict get $rule pin_edge]"
}

# keep-outs: no rows within the channel on the pin edge and within the halo
# elsewhere, and once cells sit on rows, none over a macro or in its halo
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell [design::std_cells] {
  if {([lindex [$cell getLocation] 1] - [design::dbu $core_y0]) % $row_height} {
    set legal 0
    break
  }
}
foreach inst $macros {
  if {![dict exists $macro_targets [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set rule [dict get $macro_targets [[$inst getMaster] getName]]
  set halo [design::dbu [dict get $rule halo]]
  set channel [design::dbu [dict get $rule channel]]
  set west [expr {[dict get $pin_edge $inst] eq "west" ? $channel : $halo}]
  set east [expr {[dict get $pin_edge $inst] eq "east" ? $channel : $halo}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $east && [$box xMin] - $west < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr rows
    }
  }
  set inside 0
  set near 0
  foreach cell [design::std_cells] {
    lassign [$cell getLocation] x y
    set master [$cell getMaster]
    set center_x [expr {$x + [$master getWidth] / 2}]
    set center_y [expr {$y + [$master getHeight] / 2}]
    if {$center_x > [$box xMin] && $center_x < [$box xMax] && $center_y > [$box yMin] && $center_y < [$box yMax]} {
      incr inside
    } elseif {$center_x > [$box xMin] - $west && $center_x < [$box xMax] + $east && $center_y > [$box yMin] - $halo && $center_y < [$box yMax] + $halo} {
      incr near
    }
  }
  set cells_ok [expr {!$legal || (!$inside && !$near)}]
  report::item keep_outs [expr {!$rows && $cells_ok}] \
    "[$inst getName]: $rows rows within [dict get $rule channel] um on the pin edge or [dict get $rule halo] um elsewhere, [expr {$legal ? "legalized" : "not yet legalized"}], $inside cells over the macro, $near in the halo"
}

# pin sides
lassign [design::die] die_x0 die_y0 die_x1 die_y1
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {pattern edge part} $pin_sides {
    if {[string match $pattern $name]} {
      set rule [list $edge $part]
      break
    }
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {$rule eq "" || !$placed} {
    incr misplaced
    report::item pin_sides 0 "$name: [expr {$rule eq "" ? "no target" : "not placed"}]"
    continue
  }
  lassign $rule edge part
  set x [design::um $x]
  set y [design::um $y]
  switch $edge {
    top {set on_edge [expr {abs($y - $die_y1) < 0.5}]}
    bottom {set on_edge [expr {abs($y - $die_y0) < 0.5}]}
    left {set on_edge [expr {abs($x - $die_x0) < 0.5}]}
    right {set on_edge [expr {abs($x - $die_x1) < 0.5}]}
  }
  set in_part [in_part $part $name $x $y]
  incr counted
  if {!$on_edge || !$in_part} {
    incr misplaced
    if {$misplaced <= 20} {
      report::item pin_sides 0 "$name at [format {%.3f %.3f} $x $y], target $edge edge, $part part"
    }
  }
}
report::item pin_sides [expr {!$misplaced}] "$counted pins checked, $misplaced off their side"

# the net behind port buffers and chain buffers
proc through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set load [lindex $loads 0]
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# whether a net drives a port net through buffers alone
proc reaches {net port_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach net $nets {
      if {[$net getName] eq [$port_net getName]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# the block pin of a scan port's net, behind buffers: {instance pin}
proc block_pin {net prefix} {
  set nets [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [string match "$prefix*" [[$iterm getMTerm] getName]]} {
          return [list [$inst getName] [[$iterm getMTerm] getName]]
        }
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
          lappend next [[$inst findITerm $other] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# the scan flop whose SI a net reaches, directly or behind buffers
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

report::item chains [expr {[setting SCAN_CHAINS] eq $chains}] "SCAN_CHAINS [setting SCAN_CHAINS], target $chains"

# chains: each from its scan_in to its scan_out, one clock, all scan flops once,
# every synchronizer first stage followed by its own second stage
set seen {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set clock [lindex $chains $index]
  set in [$block findBTerm "scan_in\[$index\]"]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    report::item chains 0 "chain $index has no scan ports"
    continue
  }
  if {$clock eq "-"} {
    set block_in [block_pin [through_buffers [$in getNet]] scan_in]
    set block_out [block_pin [$out getNet] scan_out]
    report::item chains [expr {$block_in ne "" && $block_out ne "" && [lindex $block_in 0] eq [lindex $block_out 0]}] \
      "chain $index runs through [expr {$block_in eq "" ? "no block" : [join $block_in /]}] to [expr {$block_out eq "" ? "no block" : [join $block_out /]}]"
    continue
  }
  set net [through_buffers [$in getNet]]
  set length 0
  set problems {}
  set previous ""
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} {
      lappend problems "[$next getName] is reached twice"
      break
    }
    dict set seen [$next getName] $index
    if {[design::clock_port [$next findITerm CLK]] ne $clock} {
      lappend problems "[$next getName] is not on $clock"
    }
    if {$previous ne "" && [regexp {/stage1[^/]*$} [$previous getName]] && [lsearch -exact [design::flop_after $previous] $next] < 0} {
      lappend problems "[$previous getName] is followed by [$next getName], not by its second stage"
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} break
  }
  if {$previous eq ""} {
    lappend problems "no flop on the chain"
  } else {
    if {[regexp {/stage1[^/]*$} [$previous getName]]} {
      lappend problems "ends on synchronizer stage [$previous getName]"
    }
    if {![reaches $net [$out getNet]]} {
      lappend problems "does not reach scan_out\[$index\]"
    }
  }
  report::item chains [expr {![llength $problems]}] "chain $index on $clock, $length flops [join [lrange $problems 0 4] {, }]"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
report::item chains [expr {!$unchained}] "$unchained scan flops on no chain"

report::close
