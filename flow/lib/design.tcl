namespace eval design {}

proc design::block {} {
  return [ord::get_db_block]
}

proc design::um {dbu} {
  return [expr {double($dbu) / [[design::block] getDbUnitsPerMicron]}]
}

proc design::dbu {um} {
  return [expr {round($um * [[design::block] getDbUnitsPerMicron])}]
}

# snap a length in um down onto a grid in um
proc design::snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc design::core {} {
  set box [[design::block] getCoreArea]
  return [list [design::um [$box xMin]] [design::um [$box yMin]] [design::um [$box xMax]] [design::um [$box yMax]]]
}

proc design::die {} {
  set box [[design::block] getDieArea]
  return [list [design::um [$box xMin]] [design::um [$box yMin]] [design::um [$box xMax]] [design::um [$box yMax]]]
}

proc design::macros {} {
  set found {}
  foreach inst [[design::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command design::by_name $found]
}

proc design::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# standard cells whose names start with one of the prefixes
proc design::cells_under {prefixes} {
  set found {}
  foreach inst [[design::block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc design::area {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [design::um [$master getWidth]] * [design::um [$master getHeight]]}]
  }
  return $total
}

proc design::std_cells {} {
  set found {}
  foreach inst [[design::block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match "TAPCELL*" [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc design::is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^(DFF|SDF)} $name]
}

# the port that clocks a pin, traced back through buffers, inverters and clock gates
proc design::clock_port {iterm} {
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
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# the flop whose D a flop drives, directly or through one inverter or buffer
proc design::flop_after {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[design::is_flop $load] && $name eq "D"} {
          lappend found $load
        } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && $name eq "A"} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc design::overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
