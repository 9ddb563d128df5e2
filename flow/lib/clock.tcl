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

# each macro clock pin gets a buffer of its own beside it, driven from the net
# above the leaf buffer of the nearest ungated register, so that it sits at the
# leaf level of the tree without a long leaf wire
proc clock::attach_macros {} {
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
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x0 - [design::dbu 2.0]}] $y0
    $buffer setPlacementStatus PLACED
    puts "clock: $name/$pin on [$buffer getName], beside [$leaf getName] on [$parent getName]"
    incr index
  }
}

proc clock::pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
