source $::env(PROJECT_DIR)/flow/lib/design.tcl

set level $::env(HOLD_LEVEL)
set odb $::env(HOLD_ODB)
if {![file exists $odb]} {
  error "hold table: missing $odb"
}
read_db $odb
set block [design::block]
if {[$block getName] ne $level} {
  error "hold table: $odb holds [$block getName], not $level"
}

# hold buffers as repair names them, on buffers and delay cells only (as the
# project's hold buffer check counts them), and the standard-cell area
proc is_hold {inst} {
  return [expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[design::um [$master getWidth]] * [design::um [$master getHeight]]}]
}
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}

proc signal_terms {inst io} {
  return [lmap term [$inst getITerms] {expr {[$term getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq $io ? $term : [continue]}}]
}

# the end of a chain of buffers above a hold buffer: a port, or the pin that drives it
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [lindex [signal_terms $inst INPUT] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set above [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$above getMaster] getName]]} {
      return "pin [$above getName]/[[$driver getMTerm] getName] [[$above getMaster] getName]"
    }
    set inst $above
  }
  return "none"
}

# the loads below a chain of buffers under a hold buffer: ports, and pins with their masters
proc loads_of {inst} {
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach output [signal_terms $current OUTPUT] {
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          lappend found "port [$bterm getName]"
        }
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} continue
          set below [$term getInst]
          if {[regexp {^(BUF|HB)} [[$below getMaster] getName]]} {
            lappend next $below
          } else {
            lappend found "pin [$below getName]/[[$term getMTerm] getName] [[$below getMaster] getName]"
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Where each buffer sits, by the first rule that its chain meets. A
# crossing is one that the SDC names: a synchronizer's first stage, or the
# syndrome holding register and the APB request and response registers.
set categories {phy_inputs partition_ports adapter_apb_ports crossings scan_paths other}
foreach category $categories {
  dict set count $category 0
  dict set area $category 0.0
}
set masters {}
foreach inst $holds {
  set source [source_of $inst]
  set loads [loads_of $inst]
  set ends [concat [list $source] $loads]
  if {[regexp {^port phy_rx} $source]} {
    set category phy_inputs
  } elseif {[lsearch -regexp $ends {^port scan_|/SI |^pin u_module[0-9]+/scan_}] >= 0} {
    set category scan_paths
  } elseif {[lsearch -regexp $loads {/stage1[^/ ]*/D }] >= 0 || [regexp {holding_|access_w|response_data} $source]} {
    set category crossings
  } elseif {[lsearch -regexp $ends {^pin u_module[0-9]+/}] >= 0 || ($level eq "fec_module" && [lsearch -regexp $ends {^port }] >= 0)} {
    set category partition_ports
  } elseif {[lsearch -regexp $ends {^port (adp|apb)_}] >= 0} {
    set category adapter_apb_ports
  } else {
    set category other
  }
  dict incr count $category
  dict set area $category [expr {[dict get $area $category] + [area $inst]}]
  dict incr masters [[$inst getMaster] getName]
}

set channel [open $::env(HOLD_OUTPUT) w]
puts $channel [list level $level odb $odb cell_area [format %.2f $cell_area] masters $masters]
foreach category $categories {
  puts $channel [list category $category count [dict get $count $category] area [format %.2f [dict get $area $category]]]
}
close $channel
puts "hold table: [llength $holds] hold buffers in $level, $::env(HOLD_OUTPUT)"
