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
  logic apb_sync_n;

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
    .rst_sync_n (apb_sync_n)
  );

  // A synchronizer's output falls as soon as its reset is asserted, between
  // clock edges; the APB side's registers take it from a pipeline, so that
  // they all see it at the same apb_clk edge.
  hb_reset_pipe #(.STAGES(PIPE_STAGES)) u_apb_pipe (
    .clk     (apb_clk),
    .in_n    (apb_sync_n),
    .out_n   (apb_srst_n)
  );

  // One pipeline a destination, each a module instance of its own, so that
  // synthesis cannot merge the equal registers (it merged them when they
  // stood in this module, holbaek_fec sign-off 1, rtl) and the last stage of
  // each can be placed beside its destination. Every part leaves reset in the
  // same cycle.
  hb_reset_pipe #(.STAGES(PIPE_STAGES)) u_shared_pipe (
    .clk     (core_clk),
    .in_n    (core_sync_n),
    .out_n   (shared_srst_n)
  );

  for (genvar m = 0; m < 4; m++) begin : g_destination
    hb_reset_pipe #(.STAGES(PIPE_STAGES)) u_module_pipe (
      .clk     (core_clk),
      .in_n    (core_sync_n),
      .out_n   (module_srst_n[m])
    );

    hb_reset_pipe #(.STAGES(PIPE_STAGES)) u_partition_pipe (
      .clk     (core_clk),
      .in_n    (core_sync_n),
      .out_n   (partition_srst_n[m])
    );
  end

endmodule
