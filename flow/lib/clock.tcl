namespace eval clock {}

# the port that clocks a pin through buffers and inverters alone, or "" behind a clock gate
proc clock::ungated_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# The tree builder puts macro clock pins on a tree of their own and delays
# the register tree to match it, which skews the registers against each other
# and costs hold buffers. The pins are taken off before the tree is built and
# joined to the register tree near the leaf buffer nearest to them afterwards.
proc clock::detach_macros {masters} {
  set ::clock_detached {}
  foreach inst [design::macros] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [regexp {clk} [$bterm getName]]} {
          set port [$bterm getName]
        }
      }
      if {$port eq ""} continue
      lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
      puts "clock: [$inst getName]/[[$iterm getMTerm] getName] taken off $port"
    }
  }
}

# Each macro clock pin gets a buffer of its own on the nearest supply strap
# to its left, driven from the net above the leaf buffer nearest to the pin
# among those that clock the port's ungated registers, so that it sits at
# the leaf level of the tree without a long leaf wire. The leaf is chosen by
# the buffers' own positions, which later stages keep, not by a register's:
# a register can hang on a leaf far from it and be moved to a nearer one
# afterwards (the partition's timing ECO does), and on make signoff 6 all
# four decode-buffer read clocks of the partition were hung, through the
# far register u_dispatch/u_request_sync/stage1, on a node 166 um from bank
# 0, which gave 148.0 ps of core_clk skew in the partition against 100. With
# levels 2 or more the buffer is driven from that many tree levels above
# the leaf, for a macro whose pin stands so far from the registers that the
# wire to its buffer takes the time of a tree level: the top's first attempt
# at level 1 clocked the replay memories 75 to 130 ps after the registers at
# FF (hold -700 ps at ce_in). levels is one count for every port, or a list
# of port and count pairs.
proc clock::attach_macros {{levels 1}} {
  set block [design::block]
  # {port {leaf-name leaf}} over the ungated registers' leaf buffers
  set leaves {}
  foreach inst [$block getInsts] {
    if {![design::is_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set port [clock::ungated_port $clock_pin]
    if {$port eq ""} continue
    set leaf [clock::net_driver [$clock_pin getNet]]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL" || [[$leaf findITerm A] getNet] eq "NULL"} continue
    dict set leaves $port [$leaf getName] $leaf
  }
  set index 0
  foreach entry $::clock_detached {
    lassign $entry name pin port
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [clock::pin_location $iterm] x0 y0
    if {![dict exists $leaves $port]} {
      error "no leaf buffer of an ungated register on $port for $name/$pin"
    }
    set leaf ""
    set best_distance 0
    dict for {leaf_name candidate} [dict get $leaves $port] {
      lassign [clock::centre $candidate] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf $candidate
        set best_distance $distance
      }
    }
    if {[llength $levels] == 1} {
      set port_levels $levels
    } elseif {[dict exists $levels $port]} {
      set port_levels [dict get $levels $port]
    } else {
      error "no tree level given for the macro clock pins on $port"
    }
    set parent [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $port_levels} {incr level} {
      set driver [clock::net_driver $parent]
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} break
      set parent [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {[clock::strap_x [expr {$x0 - [design::dbu 2.0]}] $y0] - $width / 2}] $y0
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s, beside %s (%.1f um away) on %s" $name $pin [$buffer getName] \
      [$leaf getName] [design::um $best_distance] [$parent getName]]
    incr index
  }
}

# The centre of the nearest M5 VDD strap at or left of x that runs at least
# 5 um past y both ways. Left beside the macro's halo, where the core straps
# are cut, a macro's two BUFx24 drew their current along 3 um of M1 and M2
# rail and read 1.08% of static drop against the partition's 0.8%.
proc clock::strap_x {x y} {
  set margin [design::dbu 5.0]
  set net [[design::block] findNet VDD]
  set best ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] > $y - $margin || [$box yMax] < $y + $margin} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre > $x} continue
      if {$best eq "" || $centre > $best} {
        set best $centre
      }
    }
  }
  if {$best eq ""} {
    error "no M5 VDD strap left of [design::um $x] um at [design::um $y] um"
  }
  return $best
}

# ---------------------------------------------------------------------------
# Leaves on the far side of their tree. The tree builder hung three of the
# strip's west leaves (clkbuf_leaf_28, _30 and _47 of the register tree, at
# x 174 to 204 um) on a level-2 node of the east half (clkbuf_2_3_0 at x
# 392 um), through a repair buffer of 200 um of wire. With global-route
# parasitics at SS those leaves came 100 to 140 ps after the registers' mean,
# the replay memory of column 1, hung there too, 115 ps late, and they held
# the worst hold misses at FF and the worst setup at wd_in (holbaek_fec clock
# tree 7). Each leaf whose path from its node runs only through repair
# buffers (wire*) moves to the node of the same tree and level nearest to
# it, where that is more than 30 um nearer; repair buffers left without a
# load are removed. Leaves behind the builder's delay buffers stay.

proc clock::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock::reparent_leaves {{margin 30.0}} {
  set block [design::block]
  set nodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_((?:[0-9]+_)+)(.+)$} [$inst getName] -> level index tree]} {
      dict lappend nodes "$tree,$level" $inst
    }
  }
  set moved 0
  set touched {}
  foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf getName]]} continue
    set input [$leaf findITerm A]
    set node [clock::net_driver [$input getNet]]
    set via {}
    while {$node ne "" && [regexp {^wire[0-9]+$} [$node getName]] && [llength $via] < 8} {
      lappend via $node
      set node [clock::net_driver [[$node findITerm A] getNet]]
    }
    if {$node eq "" || ![regexp {^clkbuf_([0-9]+)_((?:[0-9]+_)+)(.+)$} [$node getName] -> level index tree]} continue
    lassign [clock::centre $leaf] x y
    lassign [clock::centre $node] node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    set best ""
    set best_distance $distance
    foreach other [dict get $nodes "$tree,$level"] {
      lassign [clock::centre $other] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "" || $best_distance > $distance - [design::dbu $margin]} continue
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    foreach buffer $via {
      lappend touched [$buffer getName]
    }
    incr moved
    puts [format "clock: %s from %s (%.0f um, %d repair buffers) to %s (%.0f um)" [$leaf getName] \
      [$node getName] [design::um $distance] [llength $via] [$best getName] [design::um $best_distance]]
  }
  # repair buffers left without a load, until none is left
  set removed 0
  set touched [lsort -unique $touched]
  for {set again 1} {$again} {} {
    set again 0
    foreach name $touched {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} continue
      set net [[$buffer findITerm Y] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  puts "clock: $moved leaves moved to a nearer node, $removed repair buffers removed"
}

# The tree builder places each node of its H-tree at the middle of the
# region that the node serves, not among the leaves that it drives. On the
# strip's register tree, whose registers crowd the west half, the last nodes
# before the leaves stood at x = 190 um and drove leaves from 57 to 203 um:
# with global-route parasitics a leaf's mean arrival grew from 625 ps at
# 38 um from its node to 723 ps at 156 um, and the west leaves held the port
# registers that sign-off 4 found 67.8 ps after their mean. Each node that
# drives only leaf buffers, or the repair buffers (wire*) that the tree
# builder put in front of some, moves to the middle of their bounding box,
# where that is more than `threshold` um from where it stands; the builder's
# dummy loads (clkload*) on its net move with it. Its wire from the node
# above then carries a single load.
proc clock::centre_nodes {tree {threshold 20.0}} {
  set block [design::block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9_]+_(.+)$} [$inst getName] -> name] || $name ne $tree} continue
    set loads {}
    set dummies {}
    set only_leaves 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } elseif {[regexp {^(clkbuf_leaf_|wire[0-9])} [$load getName]]} {
        lappend loads $load
      } else {
        set only_leaves 0
        break
      }
    }
    if {!$only_leaves || ![llength $loads]} continue
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [clock::centre $load] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [clock::centre $inst] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance <= [design::dbu $threshold]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    # the builder's dummy loads on the node's net go with it
    foreach dummy $dummies {
      lassign [$dummy getLocation] dummy_x dummy_y
      $dummy setLocation [expr {$dummy_x + $x - $old_x}] [expr {$dummy_y + $y - $old_y}]
      $dummy setPlacementStatus PLACED
    }
    incr moved
    puts [format "clock: %s moved %.0f um to (%.1f, %.1f), amid its %d leaves" [$inst getName] \
      [design::um $distance] [design::um $x] [design::um $y] [llength $loads]]
  }
  puts "clock: $moved nodes of $tree moved amid their leaves"
  return $moved
}

# A register that the tree builder clustered far from its leaf buffer: in
# holbaek_fec sign-off 4, g_column[3].u_logic/u_link/event_uncorrectable sat
# 92.8 um from the BUFx24 of its leaf, whose sinks spread over 104 um, and its
# clock pin had 86.9 ps of slew at TT against the 60 ps limit; no other
# register sink lay more than 51 um from its leaf. A register more than
# `limit` um from its leaf buffer moves to the nearest leaf buffer of the same
# tree (the same name after the leaf's number), where that lies at most half
# as far and drives fewer than `max_sinks` pins. A register that the builder
# hung on a node above the leaves of its tree moves to the nearest leaf: on
# global route 13, g_column[0].u_logic/u_rx_deliver/adp_rx_data[4] was
# clocked from a node of its gate's tree 63 ps before the mean of the port
# registers, and port skew allows 50. Clock gates and macros stay.
proc clock::reparent_far_sinks {{limit 60.0} {max_sinks 32}} {
  set block [design::block]
  set trees {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      dict lappend trees $tree $inst
    }
  }
  set moved 0
  dict for {tree leaves} $trees {
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      lassign [clock::centre $leaf] x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
        lassign [clock::pin_location $iterm] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance <= [design::dbu $limit]} continue
        set best ""
        set best_distance [expr {$distance / 2}]
        foreach other $leaves {
          if {$other eq $leaf} continue
          set other_net [[$other findITerm Y] getNet]
          if {[llength [$other_net getITerms]] > $max_sinks} continue
          lassign [clock::centre $other] other_x other_y
          set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          puts [format "clock: %s stays %.0f um from %s, no nearer leaf" [$sink getName] [design::um $distance] [$leaf getName]]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        puts [format "clock: %s from %s (%.0f um) to %s (%.0f um)" [$sink getName] \
          [$leaf getName] [design::um $distance] [$best getName] [design::um $best_distance]]
      }
    }
  }
  # registers that the builder hung on a node above the leaves of their tree
  foreach node [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9]+(?:_[0-9]+)*_(?:_f_)?(.+)$} [$node getName] -> tree]} continue
    if {![dict exists $trees $tree]} continue
    foreach iterm [[[$node findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
      lassign [clock::pin_location $iterm] sink_x sink_y
      set best ""
      foreach other [dict get $trees $tree] {
        if {[llength [[[$other findITerm Y] getNet] getITerms]] > $max_sinks} continue
        lassign [clock::centre $other] other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "clock: %s from node %s to leaf %s (%.0f um)" [$sink getName] \
        [$node getName] [$best getName] [design::um $best_distance]]
    }
  }
  puts "clock: $moved registers moved to a nearer leaf"
  return $moved
}

proc clock::pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# The top's clock: one trunk from the core_clk port to four taps in the
# channel, one under each partition's clock pin, in few long stages on the
# upper layers. Each tap drives its partition's pin and the two roots of its
# strip column: one for the column's clock gates, one for its ungated
# registers. The tree builder then builds only the column trees below those
# roots (and the trees behind the gates), so the strip and the partitions
# share every buffer down to the taps. The earlier side at each tap, the
# column or its partition (pin plus the mean arrival inside it from the
# partition's views), is delayed afterwards.

proc clock::detach_blocks {master pin} {
  set ::clock_blocks {}
  foreach inst [design::macros] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no net"
    }
    lappend ::clock_blocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    puts "clock: [$inst getName]/$pin taken off [$net getName]"
  }
  if {![llength $::clock_blocks]} {
    error "no $master instance to take off the tree"
  }
}

proc clock::new_buffer {master name x y input} {
  set block [design::block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [design::dbu $x] [design::dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk_nets $net
  return $net
}

# buffers from (x0, y0) to (x1, y1), at most spacing um apart; the net of the last
proc clock::segment {master stem input x0 y0 x1 y1 spacing} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [clock::new_buffer $master "${stem}_$i" $x $y $net]
  }
  return $net
}

# the trunk and its four taps; the taps' nets, west to east
proc clock::build_taps {port master spacing} {
  set block [design::block]
  set ::clock_trunk_nets {}
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_y [design::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [design::core] core_x0 core_y0 core_x1 core_y1
  set master [[ord::get_db] findMaster $master]

  # the partitions' pins, west to east, and the channel below them
  set pins {}
  set bottom {}
  foreach entry $::clock_blocks {
    lassign $entry name pin_name
    set inst [$block findInst $name]
    lassign [clock::pin_location [$inst findITerm $pin_name]] x y
    lappend pins [list [design::um $x] [design::um $y] $name $pin_name]
    lappend bottom [design::um [[$inst getBBox] yMin]]
  }
  set pins [lsort -real -index 0 $pins]
  if {[llength $pins] != 4} {
    error "the trunk serves four partitions, found [llength $pins]"
  }
  set channel_y [expr {[tcl::mathfunc::min {*}$bottom] - $::env(PARTITION_CHANNEL) / 2.0}]
  set xs [lmap entry $pins {lindex $entry 0}]
  set middle [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
  set west [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  set east [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]

  # the root beside the port, which drives it alone once the strip's sinks
  # move to the columns
  set edge_x [expr {$core_x0 + 3.0}]
  set net [clock::new_buffer $master trunk_root $edge_x $port_y $root]

  # up the west edge into the channel, along it to the middle, then branches
  # of equal length to each half's middle and on to each pin's tap
  set net [clock::segment $master trunk_middle $net $edge_x $port_y $middle $channel_y $spacing]
  set taps {}
  foreach half [list [list $west 0 1] [list $east 2 3]] side {west east} {
    lassign $half half_x first second
    set half_net [clock::segment $master trunk_$side $net $middle $channel_y $half_x $channel_y $spacing]
    foreach index [list $first $second] {
      lassign [lindex $pins $index] x y name pin_name
      set tap [clock::segment $master trunk_tap$index $half_net $half_x $channel_y $x $channel_y $spacing]
      [[$block findInst $name] findITerm $pin_name] connect $tap
      lappend taps $tap
      puts "clock: $name/$pin_name on tap $index at [format %.1f $x] [format %.1f $channel_y]"
    }
  }
  set ::clock_taps $taps
  set ::clock_tap_x $xs
  puts "clock: trunk of [llength $::clock_trunk_nets] buffers from $port to four taps in the channel at [format %.1f $channel_y] um"
  return $taps
}

# The strip's core_clk sinks go to the tap nearest them along x, on the
# column's gate root (clock gates) or register root (everything else). The
# nets that the tree builder must build, the column roots' and every gate's,
# are returned.
proc clock::split_columns {port master} {
  set block [design::block]
  set root [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster $master]
  set ::clock_columns {}
  for {set index 0} {$index < 4} {incr index} {
    set tap_net [lindex $::clock_taps $index]
    set tap [clock::net_driver $tap_net]
    lassign [$tap getLocation] x y
    set tap_x [design::um $x]
    set tap_y [design::um $y]
    set gates [clock::new_buffer $master column_gates$index [expr {$tap_x - 2.0}] [expr {$tap_y - 3.0}] $tap_net]
    set registers [clock::new_buffer $master column_registers$index [expr {$tap_x + 2.0}] [expr {$tap_y - 3.0}] $tap_net]
    lappend ::clock_columns [list $gates $registers]
  }
  # the trunk's nets end at the taps: the column roots' nets are the tree builder's
  set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-8]

  set moved [dict create]
  set sinks [lmap iterm [$root getITerms] {set iterm}]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getName] eq "trunk_root"} continue
    lassign [clock::pin_location $iterm] x y
    set x [design::um $x]
    set best 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x - [lindex $::clock_tap_x $index]) < abs($x - [lindex $::clock_tap_x $best])} {
        set best $index
      }
    }
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? 0 : 1}]
    set net [lindex $::clock_columns $best $kind]
    $iterm disconnect
    $iterm connect $net
    dict incr moved "$best,$kind"
  }
  if {[llength [$root getITerms]] != 1} {
    error "$port drives [llength [$root getITerms]] pins after the split, expected the trunk's root alone"
  }
  for {set index 0} {$index < 4} {incr index} {
    puts [format "clock: column %d: %d clock gates, %d other sinks" $index \
      [expr {[dict exists $moved $index,0] ? [dict get $moved $index,0] : 0}] \
      [expr {[dict exists $moved $index,1] ? [dict get $moved $index,1] : 0}]]
  }

  # the trees to build: column roots, every gate's output, and the other clock ports
  set nets {}
  foreach column $::clock_columns {
    lappend nets {*}[lmap net $column {$net getName}]
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      lappend nets [$gclk getName]
    }
  }
  return $nets
}

# Wider spacing on the trunk's nets, up to the taps. With the next width of
# the M6 and M7 width tables (0.16 um) as well, global route stopped at
# once with GRT-0228 (an edge usage of 65,444 against 3,300, an underflow,
# beside tap 1); with the spacing alone it left no overflow (holbaek_fec
# clock tree 8).
proc clock::trunk_rule {} {
  create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.072 M7 0.072}
  foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock: rule clock_trunk on [llength $::clock_trunk_nets] trunk nets"
}

# the mean arrival at a corner, in ps, of a rising clock edge at a pin
proc clock::pin_arrival {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no arrival of $clock at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# one more delay buffer ahead of an instance's clock input
proc clock::delay_input {iterm master name} {
  set block [design::block]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [clock::pin_location $iterm] x y
  set buffer [odb::dbInst_create $block $master $name]
  set new [odb::dbNet_create $block "${name}_net"]
  $new setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  $iterm connect $new
  $buffer setLocation [expr {$x + [design::dbu 1.0]}] [expr {$y - [design::dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  return [list $iterm $buffer]
}

# take a delay buffer of delay_input out again
proc clock::undo_delay {delay} {
  lassign $delay iterm buffer
  set net [[$buffer findITerm A] getNet]
  set inner [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $iterm connect $net
}

# Delay buffers ahead of the earlier of two sides until they meet within
# tolerance ps at the slow corner. measure returns the later side's lead
# (positive when the first side is later), delay_first and delay_second add
# a buffer ahead of either side and return what undo_delay takes. When a
# buffer makes the other side the earlier one, it stays only if it brought
# the two closer.
proc clock::balance_sides {label measure delay_first delay_second tolerance limit} {
  set gap [{*}$measure]
  for {set round 0} {$round < $limit} {incr round} {
    puts [format "clock: %s %d: gap %+.1f ps" $label $round $gap]
    if {abs($gap) <= $tolerance} {
      return $gap
    }
    set delays [expr {$gap > 0 ? [{*}$delay_second $round] : [{*}$delay_first $round]}]
    set next [{*}$measure]
    if {($next > 0) != ($gap > 0)} {
      if {abs($next) >= abs($gap)} {
        foreach delay $delays {
          clock::undo_delay $delay
        }
        puts [format "clock: %s: the last delay would leave %+.1f ps, taken out again" $label $next]
        return $gap
      }
      puts [format "clock: %s %d: gap %+.1f ps, the earlier side changed" $label [expr {$round + 1}] $next]
      return $next
    }
    set gap $next
  }
  puts [format "clock: %s: still %+.1f ps apart after %d delay buffers" $label $gap $limit]
  return $gap
}

# Registers of a column root's tree, by clock gate: the ungated column
# registers and every gate's registers. The mean of each side is taken over
# its registers, so that the gate root serves the gated ones.
proc clock::column_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[design::is_flop $inst]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Each column's gated and ungated registers are brought within tolerance ps
# of each other at the slow corner, then the column within tolerance of its
# partition's registers, each step by delay buffers ahead of the earlier
# side, at most limit buffers a step.
proc clock::balance_columns {clock master tolerance limit} {
  set ::clock_balance_master [[ord::get_db] findMaster $master]
  set ::clock_balance_clock $clock
  foreach column $::clock_columns index {0 1 2 3} {
    lassign $column gates registers
    set gate_root [clock::net_driver $gates]
    set register_root [clock::net_driver $registers]
    # the partition on the same tap
    set pin ""
    foreach iterm [[[$gate_root findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "column $index: no partition on its tap"
    }
    set ::clock_balance_column [list $index $gate_root $register_root $pin \
      [clock::column_registers $gates] [clock::column_registers $registers]]
    clock::balance_sides "column $index, gated against ungated" clock::gated_gap \
      clock::delay_gated clock::delay_ungated $tolerance $limit
    clock::balance_sides "column $index against [[$pin getInst] getName]" clock::column_gap \
      clock::delay_column clock::delay_partition $tolerance $limit
  }
}

proc clock::gated_gap {} {
  lassign $::clock_balance_column index gate_root register_root pin gated ungated
  estimate_parasitics -placement
  return [expr {[clock::group_arrival $gated $::clock_balance_clock slow] - [clock::group_arrival $ungated $::clock_balance_clock slow]}]
}

proc clock::delay_gated {round} {
  lassign $::clock_balance_column index gate_root
  return [list [clock::delay_input [$gate_root findITerm A] $::clock_balance_master column${index}_gated_delay$round]]
}

proc clock::delay_ungated {round} {
  lassign $::clock_balance_column index gate_root register_root
  return [list [clock::delay_input [$register_root findITerm A] $::clock_balance_master column${index}_ungated_delay$round]]
}

# the column's registers against its partition's (pin plus inner mean)
proc clock::column_gap {} {
  lassign $::clock_balance_column index gate_root register_root pin gated ungated
  estimate_parasitics -placement
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  # the registers first, which brings the arrivals up to date for the pin
  set strip [clock::group_arrival [concat $gated $ungated] $::clock_balance_clock slow]
  set partition [expr {[clock::pin_arrival $name $::clock_balance_clock slow] + $::partition_inner(slow,[[$pin getMTerm] getName])}]
  return [expr {$strip - $partition}]
}

proc clock::delay_column {round} {
  lassign $::clock_balance_column index gate_root register_root
  return [list \
    [clock::delay_input [$gate_root findITerm A] $::clock_balance_master column${index}_delay${round}_gated] \
    [clock::delay_input [$register_root findITerm A] $::clock_balance_master column${index}_delay${round}_ungated]]
}

proc clock::delay_partition {round} {
  lassign $::clock_balance_column index gate_root register_root pin
  return [list [clock::delay_input $pin $::clock_balance_master column${index}_pin_delay$round]]
}

# ---------------------------------------------------------------------------
# Registers grouped by the clock gate above them, for the reports. On the
# top's tree 3 (placement parasitics) the strip's 1,066 ungated core_clk
# registers came at 690.5 ps at SS, and the means of the 90 gates' groups
# 3.9 to 93.8 ps before them: the tree builder leaves the ungated registers
# late, not the gated ones.

# the driver instance of a net, or ""
proc clock::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# {gate {register clock pins}} for the registers of a clock port's tree; the
# gate "" holds the ungated ones. A register belongs to the nearest gate above it.
proc clock::register_groups {port} {
  set groups {}
  foreach inst [[design::block] getInsts] {
    if {![design::is_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {[design::clock_port $clock_pin] ne $port} continue
    set iterm $clock_pin
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      set driver [clock::net_driver $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match "ICG*" $master]} {
        set gate [$driver getName]
        break
      }
      set iterm [$driver findITerm A]
    }
    dict lappend groups $gate "[$inst getName]/CLK"
  }
  return $groups
}

# the mean arrival in ps of a clock at a list of register clock pins; pins
# that the clock does not reach in the timing graph are left out (OpenSTA
# passes no edge through a clock gate whose enable is tied), "" if none is left
proc clock::group_arrival {pins clock corner} {
  # the clock arrivals are searched with the timing, not before
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[catch {clock::pin_arrival $pin $clock $corner} arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# the spread of the gates' means against the ungated registers' mean, for reports
proc clock::report_groups {port clock corner} {
  estimate_parasitics -placement
  set groups [clock::register_groups $port]
  set target [clock::group_arrival [dict get $groups ""] $clock $corner]
  set gaps {}
  dict for {gate pins} $groups {
    if {$gate eq ""} continue
    set mean [clock::group_arrival $pins $clock $corner]
    if {$mean eq ""} {
      puts "clock:   $gate: $clock reaches none of its [llength $pins] registers in the timing graph"
      continue
    }
    lappend gaps [list [expr {$mean - $target}] $gate [llength $pins]]
  }
  set gaps [lsort -real -index 0 $gaps]
  puts [format "clock: %s at %s: %d ungated registers at %.1f ps, %d gates from %+.1f to %+.1f ps" \
    $port $corner [llength [dict get $groups ""]] $target [llength $gaps] [lindex $gaps 0 0] [lindex $gaps end 0]]
  foreach entry [lrange $gaps end-4 end] {
    lassign $entry gap gate count
    puts [format "clock:   %+.1f ps  %s (%d registers)" $gap $gate $count]
  }
}

# ---------------------------------------------------------------------------
# The partition's scripted gate level (PARTITION_TREE = gate in
# flow/fec_module/config.mk; fec_module clock tree 10 to 17). The stock tree
# reached the partition's 89 clock gates through four levels and its latest
# register at 355.9 ps at SS after the tree step; these procedures build the
# levels above the gates themselves and leave the tree builder only the
# trees below each gate and below one root for the ungated registers.

# groups of points {x y item} by k-means in the Manhattan metric, seeded
# evenly along x so that the result repeats; {centres members}
proc clock::kmeans {points count rounds} {
  set sorted [lsort -real -index 0 $points]
  set n [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set p [lindex $sorted [expr {int(($k + 0.5) * $n / $count)}]]
    lappend centres [lrange $p 0 1]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set members [lrepeat $count {}]
    foreach p $points {
      lassign $p x y
      set best 0
      set best_d Inf
      set k 0
      foreach c $centres {
        lassign $c cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} { set best_d $d; set best $k }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $p]]
    }
    set next {}
    foreach group $members c $centres {
      if {![llength $group]} { lappend next $c; continue }
      set sx 0.0; set sy 0.0
      foreach p $group { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
      lappend next [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set centres $next
  }
  return [list $centres $members]
}

# A gate root and a register root beside the clock pin; the gate root
# drives one buffer at the centre of each group of clock gates (k-means on
# their clock pins), which drives the gates of its group directly. Gates of
# direct_size registers or more get a root of their own beside the pin
# instead. The nets that the tree builder must build are returned: the
# register root's and every gate's output.
proc clock::gate_level {port master groups {direct_size 1000000}} {
  set ::clock_direct_gate $direct_size
  set block [design::block]
  set ::clock_trunk_nets {}
  set db_master [[ord::get_db] findMaster $master]
  set bterm [$block findBTerm $port]
  set root_net [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [design::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [design::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [design::core] cx0 cy0 cx1 cy1
  set rx [expr {min(max($px, $cx0 + 3.0), $cx1 - 6.0)}]
  set ry [expr {min(max($py, $cy0 + 2.0), $cy1 - 3.0)}]
  set gates {}
  set others {}
  set direct {}
  set all_gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [clock::pin_location $iterm] x y
      set registers 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        incr registers [$load isInputSignal]
      }
      if {$registers >= $::clock_direct_gate} {
        lappend direct $iterm
      } else {
        lappend gates [list [design::um $x] [design::um $y] $iterm]
      }
      lappend all_gates $iterm
    } else {
      lappend others $iterm
    }
  }
  set gate_root [clock::new_buffer $db_master ${port}_gate_root [expr {$rx - 2.0}] $ry $root_net]
  set register_root [clock::new_buffer $db_master ${port}_register_root [expr {$rx + 2.0}] $ry $root_net]
  set count [expr {min($groups, [llength $gates])}]
  lassign [clock::kmeans $gates $count 30] centres members
  set index 0
  foreach centre $centres group $members {
    if {![llength $group]} continue
    lassign $centre x y
    set net [clock::new_buffer $db_master ${port}_gates_$index $x $y $gate_root]
    foreach p $group {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "clock: %s gate group %d: %d gates around %.1f %.1f" $port $index [llength $group] $x $y]
    incr index
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $register_root
  }
  set gate_nets [list $gate_root]
  if {[llength $direct]} {
    set big_root [clock::new_buffer $db_master ${port}_big_gate_root $rx [expr {$ry + 1.0}] $root_net]
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $big_root
    }
    lappend gate_nets $big_root
  }
  puts "clock: $port: [llength $direct] gates of $::clock_direct_gate registers or more on a root of their own"
  puts "clock: $port: [llength $gates] gates in $index groups, [llength $others] other sinks on the register root"
  set nets [list [$register_root getName]]
  foreach iterm $all_gates {
    set gclk [[$iterm getInst] findITerm GCLK]
    set net [$gclk getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  set ::clock_roots($port) [list $gate_nets $register_root]
  return $nets
}

# gated against ungated registers of a port, by delay buffers ahead of the earlier root
proc clock::balance_roots {port clock master tolerance limit} {
  set ::clock_balance_master [[ord::get_db] findMaster $master]
  set ::clock_balance_clock $clock
  lassign $::clock_roots($port) gate_nets register_net
  set gated {}
  foreach net $gate_nets {
    lappend gated {*}[clock::column_registers $net]
  }
  set ::clock_balance_roots [list $port [lmap net $gate_nets {clock::net_driver $net}] [clock::net_driver $register_net] \
    $gated [clock::column_registers $register_net]]
  clock::balance_sides "$port, gated against ungated" clock::root_gap \
    clock::delay_gate_root clock::delay_register_root $tolerance $limit
}
proc clock::root_gap {} {
  lassign $::clock_balance_roots port gate_root register_root gated ungated
  estimate_parasitics -placement
  return [expr {[clock::group_arrival $gated $::clock_balance_clock slow] - [clock::group_arrival $ungated $::clock_balance_clock slow]}]
}
proc clock::delay_gate_root {round} {
  lassign $::clock_balance_roots port gate_roots
  set delays {}
  set index 0
  foreach root $gate_roots {
    lappend delays [clock::delay_input [$root findITerm A] $::clock_balance_master ${port}_gated_delay${round}_$index]
    incr index
  }
  return $delays
}
proc clock::delay_register_root {round} {
  lassign $::clock_balance_roots port gate_root register_root
  return [list [clock::delay_input [$register_root findITerm A] $::clock_balance_master ${port}_ungated_delay$round]]
}

# Each clock gate of a port with min_registers registers or more gets a copy
# with the same clock and enables, which takes the half of its registers on
# the far side of the gate's longer spread: the tree below a gate of 256
# registers took 140 to 150 ps, one of 117 about 115 ps (fec_module clock
# tree 11).
proc clock::split_gates {port min_registers} {
  set block [design::block]
  set root [[$block findBTerm $port] getNet]
  set split 0
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gclk getITerms] {
      if {![$load isInputSignal]} continue
      lassign [clock::pin_location $load] x y
      lappend loads [list [design::um $x] [design::um $y] $load]
    }
    if {[llength $loads] < $min_registers} continue
    set xs [lmap l $loads {lindex $l 0}]
    set ys [lmap l $loads {lindex $l 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set far [lrange $sorted $half end]
    set name "[$gate getName]_split"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sx 0.0; set sy 0.0
    foreach l $far {
      set load [lindex $l 2]
      $load disconnect
      $load connect $net
      set sx [expr {$sx + [lindex $l 0]}]; set sy [expr {$sy + [lindex $l 1]}]
    }
    $copy setLocation [design::dbu [expr {$sx / [llength $far]}]] [design::dbu [expr {$sy / [llength $far]}]]
    $copy setPlacementStatus PLACED
    incr split
    puts "clock: [$gate getName] split, [llength $far] of [llength $loads] registers on $name"
  }
  puts "clock: $port: $split gates split"
}
