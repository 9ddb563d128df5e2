module hb_registers (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [11:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic [11:0] replay_timeout,
  input  logic [15:0] status,
  input  logic [19:0] event_corrected,
  input  logic [3:0]  event_uncorrectable,
  input  logic [3:0]  event_request,
  input  logic [3:0]  event_replay
);

  localparam logic [31:0] IDENTIFIER = 32'h4846_4543;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_COUNTERS = 10'd4;

  logic write;

  assign write = access & access_write;

  // control
  logic control_clk;
  logic control_write;

  assign control_write = write & (access_word == WORD_CONTROL);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~srst_n | control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!srst_n) begin
      replay_timeout <= 12'h100;
    end else begin
      replay_timeout <= access_wdata[11:0];
    end
  end

  // counters, four per module
  logic [31:0] counter [16];

  for (genvar m = 0; m < 4; m++) begin : g_module
    hb_counter #(.STEP_BITS(5)) u_corrected (
      .clk     (clk),
      .srst_n  (srst_n),
      .scan_en (scan_en),
      .step    (event_corrected[5*m +: 5]),
      .clear   (write & (access_word == WORD_COUNTERS + 10'(4*m))),
      .count   (counter[4*m])
    );

    hb_counter #(.STEP_BITS(1)) u_uncorrectable (
      .clk     (clk),
      .srst_n  (srst_n),
      .scan_en (scan_en),
      .step    (event_uncorrectable[m]),
      .clear   (write & (access_word == WORD_COUNTERS + 10'(4*m + 1))),
      .count   (counter[4*m + 1])
    );

    hb_counter #(.STEP_BITS(1)) u_requests (
      .clk     (clk),
      .srst_n  (srst_n),
      .scan_en (scan_en),
      .step    (event_request[m]),
      .clear   (write & (access_word == WORD_COUNTERS + 10'(4*m + 2))),
      .count   (counter[4*m + 2])
    );

    hb_counter #(.STEP_BITS(1)) u_replays (
      .clk     (clk),
      .srst_n  (srst_n),
      .scan_en (scan_en),
      .step    (event_replay[m]),
      .clear   (write & (access_word == WORD_COUNTERS + 10'(4*m + 3))),
      .count   (counter[4*m + 3])
    );
  end

  // read data, taken by the response register in the access cycle
  always_comb begin
    access_rdata = 32'd0;
    if (access_word == WORD_ID) begin
      access_rdata = IDENTIFIER;
    end
    if (access_word == WORD_CONTROL) begin
      access_rdata = {20'd0, replay_timeout};
    end
    if (access_word == WORD_STATUS) begin
      access_rdata = {16'd0, status};
    end
    if ((access_word >= WORD_COUNTERS) && (access_word < WORD_COUNTERS + 10'd16)) begin
      access_rdata = counter[4'(access_word - WORD_COUNTERS)];
    end
  end

endmodule
