lassign $argv source target
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# link_active holds its value until a header arrives, so without its reset it stays unknown
set path [file join $target hb_link_ctrl.sv]
set channel [open $path r]
set text [read $channel]
close $channel
set count [regsub {(if \(!srst_n\) begin\n)\s*link_active <= 1'b0;\n} $text {\1} text]
if {$count != 1} {
  puts "xcheck_bad_edit: the reset of link_active was not found in $path"
  exit 1
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "xcheck_bad_edit: reset of link_active removed in $path"
