# The band between the die's north edge and the partitions, which stand
# PARTITION_SETBACK um below it (flow/holbaek_fec/floorplan.tcl), for a
# buffer on each PHY port. The stock row cut leaves no row there, since the
# band is narrower than the macros' row halo; this file gives it rows of its
# own, with taps, and puts each PHY port's buffer in them near its port.
# Of the band's eight row heights, the six inner ones get rows.
#
# With the ports on the partitions' pins, shape on shape, the 2,068 PHY nets
# had no wire and no buffer, and sign-off found them without parasitics and
# meeting logic at a port (holbaek_fec sign-off 1 and 2). A trial with stock
# port buffers scattered three quarters of them across the partitions and
# did not route (holbaek_fec set-back 1).
namespace eval band {}

proc band::setback {} {
  if {![info exists ::env(PARTITION_SETBACK)] || $::env(PARTITION_SETBACK) eq ""} {
    return 0.0
  }
  return $::env(PARTITION_SETBACK)
}

proc band::partitions {} {
  set found {}
  foreach inst [design::macros] {
    if {[[$inst getMaster] getName] eq "fec_module"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "band: expected four partitions, found [llength $found]"
  }
  return $found
}

# rows over each partition's width from its north edge to the core's, with
# the orientation of the stock rows at the same height, and taps at both
# ends and at most 25 um apart (sign-off wants a tap within 30 um)
proc band::add_rows {} {
  set block [design::block]
  set core [$block getCoreArea]
  set orient {}
  set site ""
  foreach row [$block getRows] {
    dict set orient [[$row getBBox] yMin] [$row getOrient]
    set site [$row getSite]
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  if {$tap eq "NULL"} {
    error "band: no tap cell $::env(TAP_CELL_NAME)"
  }
  set tap_width [$tap getWidth]
  set spacing [design::dbu 25.0]
  set rows 0
  set taps 0
  foreach inst [band::partitions] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set sites [expr {($x1 - $x0) / $site_width}]
    set m [string range [$inst getName] end end]
    # The rows leave one row free at each end of the band. On the partition's
    # edge a row's supply rail lies 9 nm over the partition's obstruction,
    # and the grid's straps do not reach it; on the die's edge the straps'
    # via stacks meet the PHY ports' pins. The first top with rows at both
    # edges (holbaek_fec sign-off 3) had 42 shorts of VSS to the partitions'
    # obstructions and to PHY ports at the edge, and 13.9% of VSS drop at a
    # buffer in the first row.
    for {set y [expr {[$box yMax] + $row_height}]} {$y + 2 * $row_height <= [$core yMax]} {incr y $row_height} {
      if {![dict exists $orient $y]} {
        error "band: no stock row at y [design::um $y] to take the orientation from"
      }
      set name "BAND_${m}_$rows"
      odb::dbRow_create $block $name $site $x0 $y [dict get $orient $y] HORIZONTAL $sites $site_width
      set places [list $x0]
      for {set x [expr {$x0 + $spacing}]} {$x < $x1 - $tap_width - $spacing / 2} {incr x $spacing} {
        lappend places [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      }
      lappend places [expr {$x0 + ($sites - $tap_width / $site_width) * $site_width}]
      foreach x $places {
        set cell [odb::dbInst_create $block $tap "TAP_${name}_$taps"]
        $cell setOrient [dict get $orient $y]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        incr taps
      }
      incr rows
    }
  }
  if {$rows == 0} {
    error "band: no room for a row above the partitions (set-back [band::setback] um)"
  }
  puts "band: $rows rows and $taps taps above the partitions"
}

# {bterm iterm} of each PHY port of partition inst: the port's net meets that
# partition pin and nothing else
proc band::ports {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(phy_rx|phy_tx)_} $pin] && $pin ne "rx_clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "band: [$inst getName]/$pin has no net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
      error "band: the net of [$inst getName]/$pin is not a port's alone"
    }
    lappend found [list [lindex $bterms 0] $iterm]
  }
  return $found
}

proc band::safe {name} {
  return [string map {[ _ ] _} $name]
}

# a buffer on each PHY port, in the band rows above its partition, as near
# its port as the row allows; fixed, and kept from the flow's buffer removal
proc band::buffer_ports {data_master clock_master} {
  set block [design::block]
  set site_width 0
  set inserted 0
  set farthest 0
  foreach inst [band::partitions] {
    set m [string range [$inst getName] end end]
    # the band's rows, lowest first, and the places that taps hold in each
    set rows {}
    foreach row [$block getRows] {
      if {[string match "BAND_${m}_*" [$row getName]]} {
        lappend rows $row
        set site_width [[$row getSite] getWidth]
      }
    }
    if {![llength $rows]} {
      error "band: no band rows above [$inst getName]"
    }
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
    set free {}
    set blocked {}
    foreach row $rows {
      set box [$row getBBox]
      dict set free [$row getName] [$box xMin]
      set spans {}
      foreach cell [$block getInsts] {
        if {![string match "TAP_[$row getName]_*" [$cell getName]]} continue
        set cbox [$cell getBBox]
        lappend spans [list [$cbox xMin] [$cbox xMax]]
      }
      dict set blocked [$row getName] [lsort -integer -index 0 $spans]
    }
    set ports [band::ports $inst]
    set ports [lsort -integer -index 0 [lmap entry $ports {
      lassign $entry bterm iterm
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $iterm
    }]]
    foreach entry $ports {
      lassign $entry pin_x bterm iterm
      set port [$bterm getName]
      set master [expr {[string match "rx_clk*" $port] ? $clock_master : $data_master}]
      set width [$master getWidth]
      set want [expr {$pin_x - $width / 2}]
      # the row whose first legal place at or after want lies nearest to it
      set best ""
      set best_x 0
      foreach row $rows {
        set name [$row getName]
        set box [$row getBBox]
        set x [expr {max($want, [dict get $free $name])}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        foreach span [dict get $blocked $name] {
          lassign $span s0 s1
          if {$x < $s1 && $x + $width > $s0} {
            set x $s1
          }
        }
        if {$x + $width > [$box xMax]} continue
        if {$best eq "" || $x < $best_x} {
          set best $row
          set best_x $x
        }
      }
      if {$best eq ""} {
        error "band: no room left in the band above [$inst getName] for $port"
      }
      set net [$bterm getNet]
      set stem "phybuf_[band::safe $port]"
      set buffer [odb::dbInst_create $block $master $stem]
      set inner [odb::dbNet_create $block "${stem}_net"]
      if {[$net getSigType] eq "CLOCK"} {
        $inner setSigType CLOCK
      }
      $iterm disconnect
      if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
      }
      $iterm connect $inner
      $buffer setOrient [$best getOrient]
      $buffer setLocation $best_x [[$best getBBox] yMin]
      $buffer setPlacementStatus FIRM
      # supplies by hand: global_connect leaves a do-not-touch cell alone
      foreach {pin supply} {VDD VDD VSS VSS} {
        [$buffer findITerm $pin] connect [$block findNet $supply]
      }
      $buffer setDoNotTouch 1
      dict set free [$best getName] [expr {$best_x + $width}]
      set farthest [expr {max($farthest, abs($best_x + $width / 2 - $pin_x))}]
      incr inserted
    }
  }
  puts [format "band: %d PHY port buffers, at most %.3f um beside their pins" $inserted [design::um $farthest]]
  return $inserted
}
