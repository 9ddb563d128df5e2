module hb_reset_ctrl #(
  parameter int PIPE_STAGES = 2
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       scan_mode,
  output logic       shared_srst_n,
  output logic [3:0] module_srst_n,
  output logic [3:0] partition_srst_n,
  output logic       apb_srst_n
);

  logic core_sync_n;

  // one synchronizer for every core_clk destination
  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_sync_n)
  );

  reset_sync u_apb_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_srst_n)
  );

  // One pipeline for every destination, so every part leaves reset in the
  // same cycle; the flow buffers its fan-out. One pipeline a destination, as
  // written before, was merged by synthesis into one, which left the RTL's
  // registers without a partner in the netlist (holbaek_fec sign-off 1, rtl).
  logic [PIPE_STAGES-1:0] reset_pipe;

  always_ff @(posedge core_clk) begin
    reset_pipe <= {reset_pipe[PIPE_STAGES-2:0], core_sync_n};
  end

  assign shared_srst_n = reset_pipe[PIPE_STAGES-1];
  assign module_srst_n = {4{reset_pipe[PIPE_STAGES-1]}};
  assign partition_srst_n = {4{reset_pipe[PIPE_STAGES-1]}};

endmodule
