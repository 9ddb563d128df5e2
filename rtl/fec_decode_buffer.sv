module fec_decode_buffer (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  input  logic         read_capture,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         capture_clk;

  // scan holds both ports
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeregfile_64x64 u_regfile (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .waddr_in  (write_addr),
      .raddr_in  (read_addr),
      .wen_in    (write_enable & ~scan_mode),
      .ren_in    (read_enable & ~scan_mode),
      .wdata_in  (write_data[64*bank +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (macro_data[64*bank +: 64])
    );
  end

  // read data register, placed next to the macros
  clock_gate u_capture_gate (
    .clk         (read_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
