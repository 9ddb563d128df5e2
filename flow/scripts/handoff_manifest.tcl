set folder [lindex $argv 0]
set levels [lrange $argv 1 end]
set root [pwd]/
set unjudged [expr {[info exists ::env(HANDOFF_UNJUDGED)] && $::env(HANDOFF_UNJUDGED) eq "1"}]

proc relative {path} {
  global root
  return [expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}]
}

proc sha256 {path} {
  if {![file exists $path]} {
    error "handoff: missing $path"
  }
  return [lindex [exec sha256sum $path] 0]
}

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set out [open $folder/README.txt w]
puts $out "Holbaek-FEC hand-off views, written by make handoff on [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] from commit $commit."
puts $out ""
puts $out "Every Liberty view and every clock figure below rests on the typical-only"
puts $out "models of fakeregfile_64x64 (decode buffers, inside each fec_module) and"
puts $out "fakeram7_256x256 (replay memories, at the top), which the SDC derates by"
puts $out "10%. They are estimates at SS and FF. The GDS, LEF, netlists and SPEF do"
puts $out "not depend on them."
puts $out ""
puts $out "ASAP7 has one extraction rule set, so each level's SPEF serves SS, TT and"
puts $out "FF alike. It is the flow's extraction of the final layout (6_final.spef)."
puts $out "Sign-off extracts afresh with its own via resistances and times every"
puts $out "corner on that one file."

foreach {level variant results run report} $levels {
  puts $out ""
  puts $out "$level"
  puts $out [string repeat = [string length $level]]
  puts $out ""

  # the database and stream must be those that sign-off judged
  if {![file exists $report]} {
    error "handoff: missing the sign-off report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"verdict":\s*"(\w+)"} $text -> verdict]} {
    error "handoff: $report has no verdict"
  }
  set judged {}
  foreach file {6_final.odb 6_final.gds} {
    set path $results/$file
    set sum [sha256 $path]
    if {![regexp "\"[relative $path]\":\\s*\"(\[0-9a-f\]+)\"" $text -> recorded]} {
      set recorded "none"
    }
    if {$recorded ne $sum} {
      if {!$unjudged} {
        error "handoff: [relative $path] is not the file that $report judged (sha256 $sum, recorded $recorded)"
      }
      lappend judged "[file tail $path] NOT judged by sign-off"
    } else {
      lappend judged "[file tail $path] judged"
    }
  }
  puts $out "Variant $variant ([relative $results]), from $run."
  puts $out "Sign-off verdict SIGNOFF $verdict in [relative $report]: [join $judged {, }] (sha256)."
  puts $out ""

  set rows {}
  foreach {pattern what from} [list \
    $level.gds "layout stream" "6_final.gds, copied" \
    $level.lef "abstract: pins, supply pins, obstructions by layer" "6_final.odb, write_abstract_lef" \
    $level.v "netlist without supply pins, physical-only cells left out" "6_final.odb, write_verilog" \
    $level.pg.v "netlist with supply pins and every cell" "6_final.odb, write_verilog -include_pwr_gnd" \
    $level.spef "parasitics of the final layout, SS, TT and FF" "6_final.spef, copied" \
    ${level}_*.lib "timing model, estimate" "6_final.odb and 6_final.spef, write_timing_model, one corner a session" \
    ${level}_*.sdc "constraints as the block is timed, resolved" "the SDC of the mode, read as sign-off reads it, write_sdc" \
    ${level}_*.clocks "insertion delays, estimate" "the same session as the Liberty view of that mode and corner" \
    ${level}_lef.rpt "check of the abstract against the netlist" "flow/scripts/handoff_check_lef.tcl"] {
    set paths [lsort [glob -nocomplain -directory $folder/$level $pattern]]
    if {![llength $paths]} {
      error "handoff: no $pattern in $folder/$level"
    }
    foreach path $paths {
      lappend rows [list $level/[file tail $path] [file size $path] $what $from [sha256 $path]]
    }
  }
  foreach row $rows {
    lassign $row name size what from sum
    puts $out [format "%-36s %11d  %s" $name $size $what]
    puts $out [format "%-36s %11s  from %s" "" "" $from]
    puts $out [format "%-36s %11s  sha256 %s" "" "" $sum]
  }

  # insertion delays
  puts $out ""
  puts $out "Clock insertion in ps from the clock's edge at its port, midway between"
  puts $out "early and late with the 5% derates: mean, earliest and latest register,"
  puts $out "and the register that the port budgets count from."
  puts $out ""
  puts $out [format "%-6s %-7s %-9s %9s %7s %7s %7s  %s" mode corner clock registers mean early late "reference (arrival)"]
  foreach path [lsort [glob -nocomplain -directory $folder/$level *.clocks]] {
    regexp {_(func|shift)_(SS|TT|FF)\.clocks$} $path -> mode corner
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      if {[lindex $line 0] eq "clock"} {
        set fields [lrange $line 1 end]
        set clock [lindex $fields 0]
        set fields [lrange $fields 1 end]
        if {[dict get $fields registers] == 0} {
          puts $out [format "%-6s %-7s %-9s %9d  (no register at this level)" $mode $corner $clock 0]
          continue
        }
        set reference [expr {[dict exists $fields reference] ? "[dict get $fields reference] ([dict get $fields at])" : "none"}]
        puts $out [format "%-6s %-7s %-9s %9d %7.1f %7.1f %7.1f  %s" $mode $corner $clock \
          [dict get $fields registers] [dict get $fields mean] [dict get $fields earliest] [dict get $fields latest] $reference]
      } elseif {[lindex $line 0] eq "pin"} {
        puts $out [format "%-6s %-7s %-9s %9s %7.1f  at the partition pin %s" $mode $corner [lindex $line 3] "" [lindex $line 5] [lindex $line 1]]
      } else {
        error "handoff: unparsed line in $path: $line"
      }
    }
  }
}
close $out
puts "handoff: $folder/README.txt"
