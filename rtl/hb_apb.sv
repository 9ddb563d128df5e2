module hb_apb (
  input  logic        apb_clk,
  input  logic        apb_srst_n,
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // only CONTROL takes write data, and only its low twelve bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [11:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // apb port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [11:0] pwdata_q;

  always_ff @(posedge apb_clk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata[11:0];
  end

  logic setup;
  logic mapped;
  logic [9:0] word;

  assign setup = psel_q & ~penable_q;
  assign word = paddr_q[11:2];
  assign mapped = (paddr_q[1:0] == 2'b00) & ((word <= 10'd2) | ((word >= 10'd4) & (word <= 10'd19)));

  // reset state of each side, seen from the other
  logic core_running;
  logic apb_clear;
  logic apb_clear_seen;
  logic blocked;
  logic hold;

  sync_bit u_core_state_sync (
    .clk      (apb_clk),
    .data_in  (core_srst_n),
    .data_out (core_running)
  );

  assign blocked = ~apb_srst_n | ~core_running;

  always_ff @(posedge apb_clk) begin
    apb_clear <= blocked;
  end

  // the toggle is cleared only once apb_clear is on its way, so the core side
  // is blocked before it can see the toggle move
  assign hold = blocked | apb_clear;

  sync_bit u_apb_state_sync (
    .clk      (core_clk),
    .data_in  (apb_clear),
    .data_out (apb_clear_seen)
  );

  // request toggle and its data
  logic        waiting;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [11:0] request_wdata;
  logic        acknowledge_seen;
  logic        start;
  logic        request_clk;

  assign start = ~hold & ~waiting & setup & mapped;

  clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= pwrite_q;
    request_word <= word;
    request_wdata <= pwdata_q[11:0];
  end

  // apb transfer state
  logic        respond;
  logic        respond_data;
  logic [31:0] response_data;
  logic        prdata_clk;

  assign respond_data = ~hold & waiting & (acknowledge_seen == request_toggle);
  assign respond = (hold & (setup | waiting)) | (~hold & ~waiting & setup & ~mapped) | respond_data;

  always_ff @(posedge apb_clk) begin
    if (hold) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (respond_data) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_clear) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    apb_pready <= respond;
    apb_pslverr <= respond & ~respond_data;
  end

  clock_gate u_prdata_gate (
    .clk         (apb_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= respond_data ? response_data : 32'd0;
  end

  // core side of the handshake
  logic request_seen;
  logic core_blocked;
  logic acknowledge_toggle;
  logic response_clk;

  sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  assign core_blocked = ~core_srst_n | apb_clear_seen;

  always_ff @(posedge core_clk) begin
    if (core_blocked) begin
      access <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      access <= (request_seen != acknowledge_toggle) & ~access;
      if (access) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  // request fields are stable while the toggles differ
  assign access_write = request_write;
  assign access_word = request_word;
  assign access_wdata = request_wdata;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_rdata;
  end

  sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

endmodule
