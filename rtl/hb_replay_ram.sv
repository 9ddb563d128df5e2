module hb_replay_ram (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
