lassign $argv rtl
set path [file join $rtl hb_apb.sv]

proc edit {path pattern replacement label} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set count [regsub $pattern $text $replacement text]
  if {$count != 1} {
    puts "reset_edges_skew_edit: $label was not found in $path"
    exit 1
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "reset_edges_skew_edit: $label in $path"
}

# the apb reset reaches apb_clear, request_toggle, apb_pready, apb_pslverr and the
# prdata gate 20 ps late. a fall less than 20 ps ahead of an apb_clk edge is then
# taken by waiting and the request gate at that edge and by the others at the next
edit $path \
  {assign blocked = ~apb_srst_n \| ~core_running;} \
  "logic apb_srst_late_n;\n\n  assign #20ps apb_srst_late_n = apb_srst_n;\n  assign blocked = ~apb_srst_late_n | ~core_running;" \
  "late reset term for blocked"
edit $path \
  {(always_ff @\(posedge apb_clk\) begin\s*if \()hold(\) begin\s*waiting <= 1'b0;)} \
  {\1hold | ~apb_srst_n\2} \
  "early reset term for waiting"
edit $path \
  {(clock_gate u_request_gate \([^;]*\.enable\s*\()start(\))} \
  {\1start \& apb_srst_n\2} \
  "early reset term for u_request_gate"
