set path [lindex $argv 0]
if {![file exists $path]} {
  puts "FAIL: no report $path"
  exit 1
}
set channel [open $path r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set expected {}
set seen {}
set failures 0
set ended 0
foreach line $lines {
  if {$ended} {
    puts "FAIL: line after the end: $line"
    incr failures
  } elseif {[regexp {^EXPECT (.*)$} $line -> names]} {
    set expected $names
  } elseif {[regexp {^(PASS|FAIL) ([a-z_]+): (.*)$} $line -> word section text]} {
    lappend seen $section
    if {$word eq "FAIL"} {
      puts $line
      incr failures
    }
  } elseif {[regexp {^END ([0-9]+) passed, ([0-9]+) failed$} $line]} {
    set ended 1
  } else {
    puts "FAIL: unparsed line: $line"
    incr failures
  }
}
if {!$ended} {
  puts "FAIL: the report has no end line, so the check stopped early"
  incr failures
}
if {![llength $expected]} {
  puts "FAIL: the report names no sections"
  incr failures
}
foreach section $expected {
  if {$section ni $seen} {
    puts "FAIL: section $section is missing"
    incr failures
  }
}
if {$failures} {
  puts "[file tail $path]: $failures failures"
  exit 1
}
puts "[file tail $path]: [llength $seen] items passed"
