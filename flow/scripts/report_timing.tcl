source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/setup.tcl
estimate_parasitics -placement

report_design_area
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack -scene $corner -$side]
    set total [sta::total_negative_slack -scene $corner -$side]
    puts "slack $corner $side: worst [format %.1f $worst] ps, total negative [format %.1f $total] ps"
  }
}
# functional paths, without the scan controls that the flow leaves free
set registers [all_registers -clock_pins]
report_checks -scenes slow -path_delay max -from $registers -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -from $registers -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -from [all_inputs] -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -group_path_count 20 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
