# before global placement: the clock wire estimate, and, with the partitions
# set back from the north edge, a buffer on each PHY port in the band above
# them (flow/lib/band.tcl), placed and fixed before the placer runs, which
# had scattered stock port buffers across the partitions (holbaek_fec
# set-back 1)
source $::env(LEVEL_DIR)/setup.tcl
source $::env(PROJECT_DIR)/flow/lib/design.tcl
source $::env(PROJECT_DIR)/flow/lib/band.tcl
if {[band::setback] > 0} {
  set db [ord::get_db]
  set count [band::buffer_ports [$db findMaster BUFx2_ASAP7_75t_R] [$db findMaster BUFx4_ASAP7_75t_R]]
  if {$count != 4 * 517} {
    error "band: buffered $count PHY ports, expected [expr {4 * 517}]"
  }
}
