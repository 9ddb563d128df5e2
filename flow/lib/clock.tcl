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
# joined to the leaf net of the nearest ungated register afterwards.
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

# each macro clock pin gets a buffer of its own on the nearest supply strap to
# its left, driven from the net above the leaf buffer of the nearest ungated
# register, so that it sits at the leaf level of the tree without a long leaf
# wire. With levels 2 or more it is
# driven from that many tree levels above the register, for a macro whose pin
# stands so far from the registers that the wire to its buffer takes the time
# of a tree level: the top's first attempt at level 1 clocked the replay
# memories 75 to 130 ps after the registers at FF (hold -700 ps at ce_in).
proc clock::attach_macros {{levels 1}} {
  set block [design::block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![design::is_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set port [clock::ungated_port $clock_pin]
    if {$port eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend sinks $port [list $x $y [$clock_pin getNet]]
  }
  set index 0
  foreach entry $::clock_detached {
    lassign $entry name pin port
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [clock::pin_location $iterm] x0 y0
    if {![dict exists $sinks $port]} {
      error "no ungated register on $port for $name/$pin"
    }
    set best ""
    set best_distance 0
    foreach sink [dict get $sinks $port] {
      lassign $sink x y net
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf ""
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set leaf [$other getInst]
      }
    }
    if {$leaf eq "" || [[$leaf findITerm A] getNet] eq "NULL"} {
      error "no leaf buffer drives [$best getName]"
    }
    set parent [[$leaf findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set driver ""
      foreach other [$parent getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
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
    puts "clock: $name/$pin on [$buffer getName], beside [$leaf getName] on [$parent getName]"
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
# A trunk of the top's own for the partitions' clock pins. The tree builder
# balances a partition's pin, with its insertion delay, against the strip's
# clock gates, not against the registers behind them: the first top tree
# clocked the strip's registers 130 ps after the partitions' and up to 950 ps
# from the port. The pins are taken off before the tree builder runs, which
# then clocks the strip alone, and are hung afterwards on an H-tree of their
# own from the port: a trunk along the west edge and the channel between the
# strip and the partitions to the middle of the die, and branches of equal
# length to the four pins. The side that is clocked earlier, the strip's
# registers or the partitions' (their pins plus the mean arrival inside them
# that the partition's views give), then gets delay at its root.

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
  incr ::clock_trunk_count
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

proc clock::build_trunk {port master spacing} {
  set block [design::block]
  set ::clock_trunk_count 0
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set port_x [design::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [design::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [design::core] core_x0 core_y0 core_x1 core_y1
  set master [[ord::get_db] findMaster $master]

  # the pins, west to east, and the channel below the partitions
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
  set leaf_y [expr {[tcl::mathfunc::min {*}$bottom] - 2.6}]
  set xs [lmap entry $pins {lindex $entry 0}]
  set middle [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
  set west [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  set east [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]

  # trunk: beside the port, up the west edge to the channel, along it to the middle
  set edge_x [expr {$core_x0 + 3.0}]
  set net [clock::new_buffer $master trunk_root $edge_x $port_y $root]
  set ::clock_trunk_root [$block findInst trunk_root]
  # The port's other loads (the tree builder's root of the strip) go on a
  # buffer of their own beside the trunk's root, so that the port drives two
  # inputs beside it. Before, it drove the trunk's root and, 135 um away, the
  # strip's root, and reached the trunk's root 90 ps after the edge at SS
  # (holbaek_fec global route 9).
  set tap_net [clock::new_buffer $master trunk_tap $edge_x [expr {$port_y - 0.27}] $root]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in {trunk_root trunk_tap}} continue
    $iterm disconnect
    $iterm connect $tap_net
    puts "clock: [$inst getName]/[[$iterm getMTerm] getName] moved from $port to trunk_tap"
  }
  set net [clock::segment $master trunk_up $net $edge_x $port_y $edge_x $channel_y $spacing]
  set net [clock::segment $master trunk_east $net $edge_x $channel_y $middle $channel_y $spacing]
  # branches of equal length: middle to each half's middle, then to each pin
  set halves [list [list $west 0 1] [list $east 2 3]]
  foreach half $halves side {w e} {
    lassign $half half_x first second
    set half_net [clock::segment $master trunk_$side $net $middle $channel_y $half_x $channel_y $spacing]
    foreach index [list $first $second] {
      lassign [lindex $pins $index] x y name pin_name
      set leg [clock::segment $master trunk_p$index $half_net $half_x $channel_y $x $channel_y $spacing]
      set leaf [clock::new_buffer $master trunk_leaf$index $x $leaf_y $leg]
      [[$block findInst $name] findITerm $pin_name] connect $leaf
      puts "clock: $name/$pin_name on trunk_leaf$index at [format %.1f $x] [format %.1f $leaf_y]"
    }
  }
  puts "clock: trunk of $::clock_trunk_count buffers from $port ([format %.1f $port_x] [format %.1f $port_y]) through the channel at [format %.1f $channel_y]"
}

# the mean arrival at a corner, in ps, of a rising clock edge at a pin
proc clock::pin_arrival {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no arrival of $clock at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# one more delay buffer ahead of a root instance's clock input
proc clock::delay_root {inst master index} {
  set block [design::block]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $master "clkdelay_$index"]
  set new [odb::dbNet_create $block "clkdelay_${index}_net"]
  $new setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  $input connect $new
  $buffer setLocation [expr {$x + [design::dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
}

# delay the earlier side until the partitions' registers and the strip's meet
# at the slow corner within tolerance ps, or until the side that is earlier
# changes (one buffer is then the step), at most limit buffers
proc clock::balance_trunk {clock strip_root master tolerance limit} {
  set block [design::block]
  set master [[ord::get_db] findMaster $master]
  set previous ""
  for {set round 0} {$round <= $limit} {incr round} {
    estimate_parasitics -placement
    set strip [mean_clock_arrival $clock slow]
    set partitions {}
    foreach entry $::clock_blocks {
      lassign $entry name pin_name
      set arrival [clock::pin_arrival $name/$pin_name $clock slow]
      lappend partitions [expr {$arrival + $::partition_inner(slow,$pin_name)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
    set gap [expr {$mean - $strip}]
    puts [format "clock: balance %d: strip registers %.1f ps, partition registers %s ps, gap %.1f ps" \
      $round $strip [join [lmap value $partitions {format %.1f $value}] " "] $gap]
    if {abs($gap) <= $tolerance} {
      return
    }
    if {$previous ne "" && ($gap > 0) != ($previous > 0)} {
      puts "clock: the earlier side changed, which ends the balance"
      return
    }
    set previous $gap
    if {$round == $limit} break
    if {$gap > 0} {
      clock::delay_root [$block findInst $strip_root] $master strip_$round
    } else {
      clock::delay_root $::clock_trunk_root $master trunk_$round
    }
  }
  puts "clock: the strip and the partitions are still [format %.1f $gap] ps apart after $limit delay buffers"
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
