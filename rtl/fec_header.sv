module fec_header #(
  parameter int NUM_SOLVERS = 4
) (
  input  logic                        clk,
  input  logic                        srst_n,
  input  logic                        scan_en,
  input  logic                        forney_valid,
  input  logic                        forney_round,
  input  logic [2:0]                  forney_slot,
  input  logic [NUM_SOLVERS-1:0]      forney_unit_valid,
  input  logic [NUM_SOLVERS-1:0]      uncorrectable,
  input  logic [NUM_SOLVERS-1:0][1:0] corrected,
  input  logic [1:0][7:0]             header_fix,
  input  logic [15:0]                 raw_header,
  output logic [15:0]                 hdr_data,
  output logic                        hdr_valid,
  output logic [5:0]                  hdr_status,
  output logic [2:0]                  hdr_slot
);

  localparam int ROUNDS = (8 + NUM_SOLVERS - 1) / NUM_SOLVERS;

  logic       first_round;
  logic       last_round;
  logic [4:0] round_count;
  logic       round_uncorrectable;
  logic [4:0] total_count;
  logic       total_uncorrectable;
  logic [4:0] earlier_count;
  logic       earlier_uncorrectable;
  logic [15:0] fixed_header;
  logic        data_clk;

  assign first_round = forney_valid & ~forney_round;
  assign last_round = forney_valid & (32'(forney_round) == ROUNDS - 1);

  // status over the codewords of this round, summed as a tree
  always_comb begin
    logic [7:0][4:0] sums;
    for (int s = 0; s < 8; s++)
      sums[s] = (s < NUM_SOLVERS && forney_unit_valid[s % NUM_SOLVERS]) ? 5'(corrected[s % NUM_SOLVERS]) : 5'd0;
    for (int level = 0; level < 3; level++) begin
      for (int s = 0; s < 4; s++) begin
        if (s < (4 >> level))
          sums[s] = sums[2*s] + sums[2*s+1];
      end
    end
    round_count = sums[0];
    round_uncorrectable = |(uncorrectable & forney_unit_valid);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      earlier_count <= 5'd0;
      earlier_uncorrectable <= 1'b0;
    end else if (first_round) begin
      earlier_count <= round_count;
      earlier_uncorrectable <= round_uncorrectable;
    end
  end

  // status over the codewords of this round and the earlier one
  assign total_count = forney_round ? (earlier_count + round_count) : round_count;
  assign total_uncorrectable = forney_round ? (earlier_uncorrectable | round_uncorrectable) : round_uncorrectable;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hdr_valid <= 1'b0;
      hdr_status <= 6'd0;
      hdr_slot <= 3'd0;
    end else begin
      hdr_valid <= last_round;
      if (last_round) begin
        hdr_status <= {total_uncorrectable, total_uncorrectable ? 5'd0 : total_count};
        hdr_slot <= forney_slot;
      end
    end
  end

  // header bytes are symbol 0 of codewords 0 and 1, both solved in round 0
  assign fixed_header = raw_header ^ {header_fix[1], header_fix[0]};

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (last_round),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  if (ROUNDS == 1) begin : g_single
    always_ff @(posedge data_clk) begin
      hdr_data <= fixed_header;
    end
  end else begin : g_double
    logic [15:0] work_header;
    logic        work_clk;

    clock_gate u_work_gate (
      .clk         (clk),
      .enable      (first_round),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work_header <= fixed_header;
    end

    always_ff @(posedge data_clk) begin
      hdr_data <= work_header;
    end
  end

endmodule
