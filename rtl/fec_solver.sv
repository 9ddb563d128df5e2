module fec_solver (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [31:0] syndromes,
  output logic [23:0] lambda,
  output logic [15:0] omega,
  output logic [3:0]  length_count
);

  import fec_gf_pkg::*;

  logic [6:0][7:0] delta;
  logic [6:0][7:0] theta;
  logic [7:0]      gamma;
  logic [3:0]      count;

  logic [6:0][7:0] delta_next;
  logic [6:0][7:0] theta_next;
  logic [7:0]      gamma_next;
  logic [3:0]      count_next;
  logic            update;
  logic            solver_clk;

  // reformulated inversionless berlekamp-massey step
  assign update = (delta[0] != 8'h00) & ~count[3];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic [7:0] upper;
      upper = (i < 6) ? delta[(i+1)%7] : 8'h00;
      delta_next[i] = gf_mul(gamma, upper) ^ gf_mul(delta[0], theta[i]);
      theta_next[i] = update ? upper : theta[i];
    end
    gamma_next = update ? delta[0] : gamma;
    count_next = update ? (~count) : (count + 4'd1);
  end

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  always_ff @(posedge solver_clk) begin
    if (load) begin
      delta <= {8'h01, 16'h0000, syndromes};
      theta <= {8'h01, 16'h0000, syndromes};
      gamma <= 8'h01;
      count <= 4'd0;
    end else begin
      delta <= delta_next;
      theta <= theta_next;
      gamma <= gamma_next;
      count <= count_next;
    end
  end

  // results of the current step, registered by the chien unit
  assign omega = {delta_next[1], delta_next[0]};
  assign lambda = {delta_next[4], delta_next[3], delta_next[2]};
  assign length_count = count_next;

endmodule
