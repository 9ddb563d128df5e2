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

  // equal-depth pipelines, one per destination, so every part leaves reset in the same cycle
  logic [PIPE_STAGES-1:0] shared_pipe;
  logic [PIPE_STAGES-1:0] module_pipe [4];
  logic [PIPE_STAGES-1:0] partition_pipe [4];

  always_ff @(posedge core_clk) begin
    shared_pipe <= {shared_pipe[PIPE_STAGES-2:0], core_sync_n};
  end

  for (genvar m = 0; m < 4; m++) begin : g_module
    always_ff @(posedge core_clk) begin
      module_pipe[m] <= {module_pipe[m][PIPE_STAGES-2:0], core_sync_n};
      partition_pipe[m] <= {partition_pipe[m][PIPE_STAGES-2:0], core_sync_n};
    end

    assign module_srst_n[m] = module_pipe[m][PIPE_STAGES-1];
    assign partition_srst_n[m] = partition_pipe[m][PIPE_STAGES-1];
  end

  assign shared_srst_n = shared_pipe[PIPE_STAGES-1];

endmodule
