set path [lindex $argv 0]
set sections [lrange $argv 1 end]
if {![file exists $path]} {
  puts "FAIL: no report $path"
  exit 1
}
set channel [open $path r]
set text [read $channel]
close $channel
if {![regexp -line {^END [0-9]+ passed, [0-9]+ failed$} $text]} {
  puts "FAIL: $path has no end line, so the check stopped before judging"
  exit 1
}
set missed 0
foreach section $sections {
  set found [regexp -all -line "^FAIL $section: " $text]
  if {$found} {
    puts "caught $section ($found items)"
  } else {
    puts "FAIL: the bad input passed $section"
    incr missed
  }
}
puts "[expr {[llength $sections] - $missed}] passed, $missed failed"
exit [expr {$missed > 0}]
