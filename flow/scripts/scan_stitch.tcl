source $::env(PROJECT_DIR)/flow/lib/design.tcl

set block [design::block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band 5.4

proc port_net {name} {
  set block [design::block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [design::block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# scan flops by the clock port that reaches them
set domains {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock [design::clock_port [$inst findITerm CLK]]
  if {$clock ni $chains} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# a synchronizer's second stage follows its first, so no chain ends on a first stage
# and the first stage feeds nothing but the second
set second {}
set seconds {}
foreach clock [dict keys $domains] {
  foreach inst [dict get $domains $clock] {
    if {![regexp {/stage1[^/]*$} [$inst getName]]} continue
    set after [design::flop_after $inst]
    if {[llength $after] != 1} {
      error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $after] flops"
    }
    dict set second [$inst getName] [lindex $after 0]
    dict set seconds [[lindex $after 0] getName] 1
  }
}

# serpentine order over horizontal bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([design::um $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate share a subtree, so their clock arrivals are
# close. A chain runs through each gate's flops in turn: only the hops between
# groups then see the skew between subtrees, which would otherwise cost a hold
# buffer chain on most shift paths.
proc by_clock_net {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {int([design::um $y] / (4 * $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
  }
  return $order
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
# chains named '-' are stitched inside the partitions
foreach clock [lsort -unique $chains] {
  if {$clock eq "-"} continue
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set order {}
  foreach inst [by_clock_net [dict get $domains $clock] $band] {
    if {[dict exists $seconds [$inst getName]]} continue
    lappend order $inst
    if {[dict exists $second [$inst getName]]} {
      lappend order [dict get $second [$inst getName]]
    }
  }

  # equal shares for the chains of this clock
  set indices [lsearch -all -exact $chains $clock]
  set count [llength $indices]
  set size [expr {int(ceil(double([llength $order]) / $count))}]
  set part 0
  foreach index $indices {
    set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $members]} {
      error "scan_stitch: chain $index on $clock is empty"
    }
    incr part

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [output_net $inst]
    }

    # the RTL ties scan_out low; the chain's last flop drives it through a buffer
    set out [port_net "scan_out\[$index\]"]
    foreach iterm [$out getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match "TIE*" [[$tie getMaster] getName]] && [unused $tie]} {
        odb::dbInst_destroy $tie
      }
    }
    set last [lindex $members end]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
    puts "scan_stitch: chain $index on $clock, [llength $members] flops, [[lindex $members 0] getName] to [$last getName]"
  }
}

global_connect
