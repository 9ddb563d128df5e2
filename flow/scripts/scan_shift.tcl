source $::env(PROJECT_DIR)/flow/lib/design.tcl

read_db $::env(SCAN_ODB)
set block [design::block]
write_verilog $::env(SCAN_VERILOG)

# chains of the partition, as traced in its own database: index {length inversions}
set inner {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set channel [open $::env(SCAN_PARTITION_CHAINS) r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\d+) (\d+) } $line -> index length inversions]} {
      dict set inner $index [list $length $inversions]
    }
  }
  close $channel
}

# the next scan stages that a net feeds through buffers and inverters:
# {kind object inversions}, kind flop, block or port. Up to 64 buffers deep:
# at 8, the check took a chain of the top for broken where the hold repair
# had put 8 buffers between two flops (holbaek_fec sign-off 3, chain 17)
proc next_stages {net} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth <= 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach {net inversions} $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match "SDFH*" $master] && $pin eq "SI"} {
          lappend found [list flop $iterm $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
          lappend found [list block $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet] $inversions
        } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
        }
      }
    }
    set nets $next
  }
  return $found
}

set output [open $::env(SCAN_CHAINS_OUT) w]
set flops [lmap inst [$block getInsts] {expr {[string match "SDFH*" [[$inst getMaster] getName]] ? $inst : [continue]}}]
set visited {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last "scan_in\[$index\]"
  set error ""
  while {$error eq ""} {
    if {$net eq "NULL"} {
      set error "$last drives no net"
      break
    }
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set names [lmap stage $stages {expr {[lindex $stage 0] eq "port" ? [lindex $stage 1] : [[[lindex $stage 1] getInst] getName]}}]
      set error "$last feeds [llength $stages] scan stages ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $stages 0] kind object through
    incr inversions $through
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set error "ends at $object"
      }
      break
    }
    set inst [$object getInst]
    if {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner_index
      if {![dict exists $inner $inner_index]} {
        set error "reaches [$inst getName] chain $inner_index, which has no traced length"
        break
      }
      lassign [dict get $inner $inner_index] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      dict set clocks "[$inst getName]:$inner_index" 1
      set last "[$inst getName]/scan_out\[$inner_index\]"
      set net [[$inst findITerm "scan_out\[$inner_index\]"] getNet]
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      set error "passes [$inst getName] twice"
      break
    }
    dict set visited [$inst getName] 1
    incr length
    incr inversions
    set clock [design::clock_port [$inst findITerm CLK]]
    dict set clocks [expr {$clock eq "" ? "none" : $clock}] 1
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {$error eq "" && [dict size $clocks] != 1} {
    set error "runs on [dict size $clocks] clocks ([join [dict keys $clocks] {, }])"
  }
  if {$error eq ""} {
    puts $output "chain $index $length [expr {$inversions % 2}] [dict keys $clocks]"
  } else {
    puts $output "broken $index after $length flops: $error"
  }
}
puts $output "flops [llength $flops] [dict size $visited]"
close $output
