module hb_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 clear,
  output logic [31:0]          count
);

  // the upper 24 bits take an increment computed in the cycle before, so the carry
  // path is only the 8-bit add. a step is at most 16, so a carry, a clear or a reset
  // is never followed by another carry in the next cycle, and the increment is current
  logic [8:0]  low_sum;
  logic [23:0] high_next;
  logic        high_full;
  logic        enable;
  logic        count_clk;

  assign low_sum = {1'b0, count[7:0]} + {{(9 - STEP_BITS){1'b0}}, step};
  assign enable = ~srst_n | clear | (step != '0);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // a clearing write keeps the step of its own cycle, so no event is lost
  always_ff @(posedge count_clk) begin
    if (!srst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= {{(32 - STEP_BITS){1'b0}}, step};
    end else if (low_sum[8] && high_full) begin
      count <= 32'hffff_ffff;
    end else if (low_sum[8]) begin
      count <= {high_next, low_sum[7:0]};
    end else begin
      count[7:0] <= low_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    high_next <= count[31:8] + 24'd1;
    high_full <= count[31:8] == 24'hff_ffff;
  end

endmodule
