# A buffer on each of the top's ports that the PHY band does not buffer:
# the adapter, register, reset and scan ports. The flow's stock port
# buffering stays off, since it would buffer the PHY ports again and its
# buffers went down into the strip (config.mk). Without these, nine ports met
# logic or a partition's pin directly in holbaek_fec sign-off 4 (adp_rx1_ready
# to adp_rx3_ready, rx_rst0_n, scan_in[3], scan_out[0] to scan_out[3]): the
# repair steps had buffered the others only where a load needed it.
#
# Called after global placement. Before it, the placer's buffer removal took
# them out again, and marked do-not-touch they stopped its timing-driven
# repair (RSZ-3006, a load pin that is do-not-touch). Each buffer stands at
# its port, just inside the core; the placement step's repair and the
# detailed placer then size and legalise them with the rest. An input's
# buffer takes every load of the port; an output's buffer is driven by the
# port's former net, whose other loads stay on it.

namespace eval ports {}

# ports left alone: the clocks (each has a tree of its own), and ports whose
# net is already buffered (one load, a buffer) or has no load
proc ports::skip {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return 1 }
  if {[regexp {^(core_clk|apb_clk|rx_clk[0-9]+)$} [$bterm getName]]} { return 1 }
  set iterms [$net getITerms]
  if {![llength $iterms]} { return 1 }
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} { return 1 }
  }
  return 0
}

proc ports::buffer {master {inset 1.0}} {
  set block [design::block]
  set core [$block getCoreArea]
  set margin [design::dbu $inset]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[ports::skip $bterm]} continue
    set net [$bterm getNet]
    set stem "portbuf_[string map {[ _ ] _} [$bterm getName]]"
    if {[$block findInst $stem] ne "NULL"} {
      error "ports: $stem exists already"
    }
    set buffer [odb::dbInst_create $block $master $stem]
    set inner [odb::dbNet_create $block "${stem}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      error "ports: [$bterm getName] is [$bterm getIoType]"
    }
    # at the port, inside the core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count port buffers ([$master getName])"
  return $count
}

# the ports that still meet something other than a buffer: the check after
# each stage of the flow
proc ports::bare {} {
  set block [design::block]
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^(core_clk|apb_clk|rx_clk[0-9]+)$} [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}
