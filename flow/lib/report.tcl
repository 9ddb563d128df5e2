namespace eval report {
  variable channel ""
  variable expected {}
  variable passed 0
  variable failed 0
}

# every name in sections must be reported before close, or the reader fails
proc report::open {path sections} {
  variable channel
  variable expected
  set channel [::open $path w]
  set expected $sections
  puts $channel "EXPECT [join $sections { }]"
}

proc report::item {section ok text} {
  variable channel
  variable passed
  variable failed
  if {$ok} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  set line "$word $section: [string map {"\n" " "} $text]"
  puts $channel $line
  puts $line
}

proc report::close {} {
  variable channel
  variable passed
  variable failed
  puts $channel "END $passed passed, $failed failed"
  ::close $channel
  puts "$passed passed, $failed failed"
}
