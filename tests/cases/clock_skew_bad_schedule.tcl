# an offset over 120 ps, a pattern that matches nothing, an offset at a
# port register and one at a register that is neither an SRAM pin nor a solver's
set skew_schedule {
  {u_decode_buffer/g_bank[0].u_regfile/rclk -150 "read clock of a decode buffer bank"}
  {u_nowhere/*/CLK -40 "a unit that does not exist"}
  {u_rx_syndrome/beat_data[3]*/CLK -30 "receive data register at the PHY port"}
  {u_correct/u_skid_gate/u_icg/CLK -30 "skid buffer clock gate"}
}
