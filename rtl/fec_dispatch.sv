module fec_dispatch #(
  parameter int NUM_SOLVERS = 4
) (
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_en,
  input  logic                         rx_alive,
  input  logic                         request_toggle,
  input  logic [255:0]                 holding_syndromes,
  input  logic [15:0]                  holding_header,
  input  logic                         drained,
  output logic                         permit,
  output logic                         ack_toggle,
  output logic                         clear,
  output logic [3:0]                   capture_ptr,
  output logic [3:0]                   solved_ptr,
  output logic [15:0]                  raw_header,
  output logic                         solver_load,
  output logic                         solver_step,
  output logic [NUM_SOLVERS-1:0][31:0] solver_syndromes,
  output logic [NUM_SOLVERS-1:0]       input_load,
  output logic [NUM_SOLVERS-1:0]       search_load,
  output logic [NUM_SOLVERS-1:0]       forney_load,
  output logic                         forney_valid,
  output logic                         forney_round,
  output logic [2:0]                   forney_slot,
  output logic [NUM_SOLVERS-1:0]       forney_unit_valid
);

  localparam int ROUNDS = (8 + NUM_SOLVERS - 1) / NUM_SOLVERS;
  localparam int HELD = 8 - NUM_SOLVERS;

  logic       alive_sync;
  logic       request_sync;
  logic       request_seen;
  logic       watch;
  logic       capture;
  logic [2:0] spacing;
  logic       capture_clk;

  logic       busy;
  logic [1:0] iteration;
  logic       round;
  logic [2:0] flit_slot;
  logic       finish;
  logic       advance;

  logic                   input_valid;
  logic                   input_round;
  logic [2:0]             input_slot;
  logic                   search_valid;
  logic                   search_round;
  logic [2:0]             search_slot;
  logic [NUM_SOLVERS-1:0] input_unit_valid;
  logic [NUM_SOLVERS-1:0] search_unit_valid;
  logic [NUM_SOLVERS-1:0] round_unit_valid;

  // crossings from rx_clk
  sync_bit u_alive_sync (
    .clk      (clk),
    .data_in  (rx_alive),
    .data_out (alive_sync)
  );

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // the rx side may run only while permit is high; after an rx reset the
  // permit is withdrawn once every captured flit has left on dec_*
  always_ff @(posedge clk) begin
    if (!srst_n)
      permit <= 1'b0;
    else if (permit & ~alive_sync & drained)
      permit <= 1'b0;
    else if (~permit & alive_sync)
      permit <= 1'b1;
  end

  assign clear = ~srst_n | ~permit;
  assign watch = permit & alive_sync;

  // capture of the holding register, at most one flit every eight cycles
  assign capture = watch & (request_sync ^ request_seen) & (spacing == 3'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      capture_ptr <= 4'd0;
    end else if (capture) begin
      request_seen <= request_sync;
      ack_toggle <= ~ack_toggle;
      capture_ptr <= capture_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n)
      spacing <= 3'd0;
    else if (capture)
      spacing <= 3'd7;
    else if (spacing != 3'd0)
      spacing <= spacing - 3'd1;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    raw_header <= holding_header;
  end

  // round schedule: solver s takes codeword r * NUM_SOLVERS + s in round r
  assign finish = busy & (iteration == 2'd3);
  assign advance = finish & (ROUNDS == 2) & ~round;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy <= 1'b0;
      iteration <= 2'd0;
      round <= 1'b0;
      flit_slot <= 3'd0;
    end else if (capture) begin
      busy <= 1'b1;
      iteration <= 2'd0;
      round <= 1'b0;
      flit_slot <= capture_ptr[2:0];
    end else if (advance) begin
      iteration <= 2'd0;
      round <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
      iteration <= 2'd0;
    end else if (busy) begin
      iteration <= iteration + 2'd1;
    end
  end

  assign solver_load = capture | advance;
  assign solver_step = busy;

  if (HELD > 0) begin : g_held
    logic [HELD-1:0][31:0] held_syndromes;

    always_ff @(posedge capture_clk) begin
      held_syndromes <= holding_syndromes[255 -: 32*HELD];
    end

    always_comb begin
      for (int s = 0; s < NUM_SOLVERS; s++) begin
        if (capture)
          solver_syndromes[s] = holding_syndromes[32*s +: 32];
        else if (s < HELD)
          solver_syndromes[s] = held_syndromes[s];
        else
          solver_syndromes[s] = 32'h0;
      end
    end
  end else begin : g_direct
    always_comb begin
      for (int s = 0; s < NUM_SOLVERS; s++)
        solver_syndromes[s] = holding_syndromes[32*s +: 32];
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SOLVERS; s++)
      round_unit_valid[s] = (32'(round) * NUM_SOLVERS + s) < 8;
  end

  // chien and forney stage tags
  assign input_load = {NUM_SOLVERS{finish}} & round_unit_valid;
  assign search_load = input_unit_valid;
  assign forney_load = search_unit_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      input_valid <= 1'b0;
      search_valid <= 1'b0;
      forney_valid <= 1'b0;
      input_unit_valid <= '0;
      search_unit_valid <= '0;
      forney_unit_valid <= '0;
    end else begin
      input_valid <= finish;
      search_valid <= input_valid;
      forney_valid <= search_valid;
      input_unit_valid <= input_load;
      search_unit_valid <= input_unit_valid;
      forney_unit_valid <= search_unit_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_round <= round;
    input_slot <= flit_slot;
    search_round <= input_round;
    search_slot <= input_slot;
    forney_round <= search_round;
    forney_slot <= search_slot;
  end

  // a flit becomes readable one cycle before its last patterns are stored
  always_ff @(posedge clk) begin
    if (clear)
      solved_ptr <= 4'd0;
    else if (search_valid & (32'(search_round) == ROUNDS - 1))
      solved_ptr <= solved_ptr + 4'd1;
  end

endmodule
