# two offsets that the layout does not have, so the table must show them off the plan
set skew_schedule {
  {u_decode_buffer/g_bank[0].u_regfile/rclk -60 "read port of bank 0, to test the table"}
  {u_solver_absent/* -20 "a pattern that matches nothing"}
}
