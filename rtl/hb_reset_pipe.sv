module hb_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic in_n,
  output logic out_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], in_n};
  end

  assign out_n = stages[STAGES-1];

endmodule
