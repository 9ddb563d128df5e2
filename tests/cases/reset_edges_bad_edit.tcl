lassign $argv source target
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# the apb side and the receive side take their resets straight from the synchronizers
proc bypass {path pattern replacement label} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set count [regsub $pattern $text $replacement text]
  if {$count != 1} {
    puts "reset_edges_bad_edit: $label was not found in $path"
    exit 1
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "reset_edges_bad_edit: $label bypassed in $path"
}

bypass [file join $target hb_reset_ctrl.sv] \
  {hb_reset_pipe #\(\.STAGES\(PIPE_STAGES\)\) u_apb_pipe \([^;]*\.in_n\s*\(apb_sync_n\)[^;]*\.out_n\s*\(apb_srst_n\)\s*\);} \
  {assign apb_srst_n = apb_sync_n;} u_apb_pipe
bypass [file join $target fec_module.sv] \
  {hb_reset_pipe #\(\.STAGES\(2\)\) u_rx_reset_pipe \([^;]*\.in_n\s*\(rx_sync_n\)[^;]*\.out_n\s*\(rx_srst_n\)\s*\);} \
  {assign rx_srst_n = rx_sync_n;} u_rx_reset_pipe
