`timescale 1ns/1ps

module unit_top_tb;

  parameter int TX_BUFFER_BEATS = 10;
  parameter int RX_FIFO_BEATS = 6;

  localparam int CHANNEL_MAX = 16;
  localparam int WATCHDOG_CYCLES = 60000;

  // clocks and resets
  logic core_clk = 0;
  logic apb_clk = 0;
  logic rx_clk [2][4];

  always #0.5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // every receiver runs at the core rate with a phase of its own
  for (genvar e = 0; e < 2; e++) begin : g_end_clock
    for (genvar m = 0; m < 4; m++) begin : g_rx_clock
      localparam realtime PHASE = 0.07 + 0.11 * (4 * e + m);

      initial begin
        rx_clk[e][m] = 0;
        #(PHASE);
        forever #0.5 rx_clk[e][m] = ~rx_clk[e][m];
      end
    end
  end

  logic core_rst_n [2];
  logic apb_rst_n [2];
  logic rx_rst_n [2][4];

  // ports of the two ends
  logic [255:0] phy_rx_data [2][4];
  logic         phy_rx_valid [2][4];
  logic         phy_rx_start [2][4];
  logic [255:0] phy_tx_data [2][4];
  logic         phy_tx_valid [2][4];
  logic         phy_tx_start [2][4];
  logic [255:0] adp_tx_data [2][4];
  logic         adp_tx_valid [2][4];
  logic         adp_tx_ready [2][4];
  logic [255:0] adp_rx_data [2][4];
  logic         adp_rx_valid [2][4];
  logic         adp_rx_ready [2][4];
  logic         apb_psel [2];
  logic         apb_penable [2];
  logic         apb_pwrite [2];
  logic [11:0]  apb_paddr [2];
  logic [31:0]  apb_pwdata [2];
  logic [31:0]  apb_prdata [2];
  logic         apb_pready [2];
  logic         apb_pslverr [2];
  logic [19:0]  scan_out [2];

  holbaek_fec #(
    .TX_BUFFER_BEATS (TX_BUFFER_BEATS),
    .RX_FIFO_BEATS   (RX_FIFO_BEATS)
  ) dut_a (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[0]),
    .rx_clk0       (rx_clk[0][0]),
    .rx_clk1       (rx_clk[0][1]),
    .rx_clk2       (rx_clk[0][2]),
    .rx_clk3       (rx_clk[0][3]),
    .rx_rst0_n     (rx_rst_n[0][0]),
    .rx_rst1_n     (rx_rst_n[0][1]),
    .rx_rst2_n     (rx_rst_n[0][2]),
    .rx_rst3_n     (rx_rst_n[0][3]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n[0]),
    .phy_rx0_data  (phy_rx_data[0][0]),
    .phy_rx0_valid (phy_rx_valid[0][0]),
    .phy_rx0_start (phy_rx_start[0][0]),
    .phy_tx0_data  (phy_tx_data[0][0]),
    .phy_tx0_valid (phy_tx_valid[0][0]),
    .phy_tx0_start (phy_tx_start[0][0]),
    .adp_tx0_data  (adp_tx_data[0][0]),
    .adp_tx0_valid (adp_tx_valid[0][0]),
    .adp_tx0_ready (adp_tx_ready[0][0]),
    .adp_rx0_data  (adp_rx_data[0][0]),
    .adp_rx0_valid (adp_rx_valid[0][0]),
    .adp_rx0_ready (adp_rx_ready[0][0]),
    .phy_rx1_data  (phy_rx_data[0][1]),
    .phy_rx1_valid (phy_rx_valid[0][1]),
    .phy_rx1_start (phy_rx_start[0][1]),
    .phy_tx1_data  (phy_tx_data[0][1]),
    .phy_tx1_valid (phy_tx_valid[0][1]),
    .phy_tx1_start (phy_tx_start[0][1]),
    .adp_tx1_data  (adp_tx_data[0][1]),
    .adp_tx1_valid (adp_tx_valid[0][1]),
    .adp_tx1_ready (adp_tx_ready[0][1]),
    .adp_rx1_data  (adp_rx_data[0][1]),
    .adp_rx1_valid (adp_rx_valid[0][1]),
    .adp_rx1_ready (adp_rx_ready[0][1]),
    .phy_rx2_data  (phy_rx_data[0][2]),
    .phy_rx2_valid (phy_rx_valid[0][2]),
    .phy_rx2_start (phy_rx_start[0][2]),
    .phy_tx2_data  (phy_tx_data[0][2]),
    .phy_tx2_valid (phy_tx_valid[0][2]),
    .phy_tx2_start (phy_tx_start[0][2]),
    .adp_tx2_data  (adp_tx_data[0][2]),
    .adp_tx2_valid (adp_tx_valid[0][2]),
    .adp_tx2_ready (adp_tx_ready[0][2]),
    .adp_rx2_data  (adp_rx_data[0][2]),
    .adp_rx2_valid (adp_rx_valid[0][2]),
    .adp_rx2_ready (adp_rx_ready[0][2]),
    .phy_rx3_data  (phy_rx_data[0][3]),
    .phy_rx3_valid (phy_rx_valid[0][3]),
    .phy_rx3_start (phy_rx_start[0][3]),
    .phy_tx3_data  (phy_tx_data[0][3]),
    .phy_tx3_valid (phy_tx_valid[0][3]),
    .phy_tx3_start (phy_tx_start[0][3]),
    .adp_tx3_data  (adp_tx_data[0][3]),
    .adp_tx3_valid (adp_tx_valid[0][3]),
    .adp_tx3_ready (adp_tx_ready[0][3]),
    .adp_rx3_data  (adp_rx_data[0][3]),
    .adp_rx3_valid (adp_rx_valid[0][3]),
    .adp_rx3_ready (adp_rx_ready[0][3]),
    .apb_psel      (apb_psel[0]),
    .apb_penable   (apb_penable[0]),
    .apb_pwrite    (apb_pwrite[0]),
    .apb_paddr     (apb_paddr[0]),
    .apb_pwdata    (apb_pwdata[0]),
    .apb_prdata    (apb_prdata[0]),
    .apb_pready    (apb_pready[0]),
    .apb_pslverr   (apb_pslverr[0]),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out[0])
  );

  holbaek_fec #(
    .TX_BUFFER_BEATS (TX_BUFFER_BEATS),
    .RX_FIFO_BEATS   (RX_FIFO_BEATS)
  ) dut_b (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[1]),
    .rx_clk0       (rx_clk[1][0]),
    .rx_clk1       (rx_clk[1][1]),
    .rx_clk2       (rx_clk[1][2]),
    .rx_clk3       (rx_clk[1][3]),
    .rx_rst0_n     (rx_rst_n[1][0]),
    .rx_rst1_n     (rx_rst_n[1][1]),
    .rx_rst2_n     (rx_rst_n[1][2]),
    .rx_rst3_n     (rx_rst_n[1][3]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n[1]),
    .phy_rx0_data  (phy_rx_data[1][0]),
    .phy_rx0_valid (phy_rx_valid[1][0]),
    .phy_rx0_start (phy_rx_start[1][0]),
    .phy_tx0_data  (phy_tx_data[1][0]),
    .phy_tx0_valid (phy_tx_valid[1][0]),
    .phy_tx0_start (phy_tx_start[1][0]),
    .adp_tx0_data  (adp_tx_data[1][0]),
    .adp_tx0_valid (adp_tx_valid[1][0]),
    .adp_tx0_ready (adp_tx_ready[1][0]),
    .adp_rx0_data  (adp_rx_data[1][0]),
    .adp_rx0_valid (adp_rx_valid[1][0]),
    .adp_rx0_ready (adp_rx_ready[1][0]),
    .phy_rx1_data  (phy_rx_data[1][1]),
    .phy_rx1_valid (phy_rx_valid[1][1]),
    .phy_rx1_start (phy_rx_start[1][1]),
    .phy_tx1_data  (phy_tx_data[1][1]),
    .phy_tx1_valid (phy_tx_valid[1][1]),
    .phy_tx1_start (phy_tx_start[1][1]),
    .adp_tx1_data  (adp_tx_data[1][1]),
    .adp_tx1_valid (adp_tx_valid[1][1]),
    .adp_tx1_ready (adp_tx_ready[1][1]),
    .adp_rx1_data  (adp_rx_data[1][1]),
    .adp_rx1_valid (adp_rx_valid[1][1]),
    .adp_rx1_ready (adp_rx_ready[1][1]),
    .phy_rx2_data  (phy_rx_data[1][2]),
    .phy_rx2_valid (phy_rx_valid[1][2]),
    .phy_rx2_start (phy_rx_start[1][2]),
    .phy_tx2_data  (phy_tx_data[1][2]),
    .phy_tx2_valid (phy_tx_valid[1][2]),
    .phy_tx2_start (phy_tx_start[1][2]),
    .adp_tx2_data  (adp_tx_data[1][2]),
    .adp_tx2_valid (adp_tx_valid[1][2]),
    .adp_tx2_ready (adp_tx_ready[1][2]),
    .adp_rx2_data  (adp_rx_data[1][2]),
    .adp_rx2_valid (adp_rx_valid[1][2]),
    .adp_rx2_ready (adp_rx_ready[1][2]),
    .phy_rx3_data  (phy_rx_data[1][3]),
    .phy_rx3_valid (phy_rx_valid[1][3]),
    .phy_rx3_start (phy_rx_start[1][3]),
    .phy_tx3_data  (phy_tx_data[1][3]),
    .phy_tx3_valid (phy_tx_valid[1][3]),
    .phy_tx3_start (phy_tx_start[1][3]),
    .adp_tx3_data  (adp_tx_data[1][3]),
    .adp_tx3_valid (adp_tx_valid[1][3]),
    .adp_tx3_ready (adp_tx_ready[1][3]),
    .adp_rx3_data  (adp_rx_data[1][3]),
    .adp_rx3_valid (adp_rx_valid[1][3]),
    .adp_rx3_ready (adp_rx_ready[1][3]),
    .apb_psel      (apb_psel[1]),
    .apb_penable   (apb_penable[1]),
    .apb_pwrite    (apb_pwrite[1]),
    .apb_paddr     (apb_paddr[1]),
    .apb_pwdata    (apb_pwdata[1]),
    .apb_prdata    (apb_prdata[1]),
    .apb_pready    (apb_pready[1]),
    .apb_pslverr   (apb_pslverr[1]),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out[1])
  );

  latency_probe probe_0_0 (
    .clk          (core_clk),
    .srst_n       (dut_a.module_srst_n[0]),
    .hdr_valid    (dut_a.hdr_valid[0]),
    .hdr_data     (dut_a.hdr_data[0]),
    .replay_go    (dut_a.g_column[0].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[0][0]),
    .phy_tx_data  (phy_tx_data[0][0]),
    .phase        (dut_a.g_column[0].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_a.g_column[0].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_a.g_column[0].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_a.g_column[0].u_logic.u_tx_frame.frame_start && dut_a.g_column[0].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_a.g_column[0].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_0_1 (
    .clk          (core_clk),
    .srst_n       (dut_a.module_srst_n[1]),
    .hdr_valid    (dut_a.hdr_valid[1]),
    .hdr_data     (dut_a.hdr_data[1]),
    .replay_go    (dut_a.g_column[1].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[0][1]),
    .phy_tx_data  (phy_tx_data[0][1]),
    .phase        (dut_a.g_column[1].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_a.g_column[1].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_a.g_column[1].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_a.g_column[1].u_logic.u_tx_frame.frame_start && dut_a.g_column[1].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_a.g_column[1].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_0_2 (
    .clk          (core_clk),
    .srst_n       (dut_a.module_srst_n[2]),
    .hdr_valid    (dut_a.hdr_valid[2]),
    .hdr_data     (dut_a.hdr_data[2]),
    .replay_go    (dut_a.g_column[2].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[0][2]),
    .phy_tx_data  (phy_tx_data[0][2]),
    .phase        (dut_a.g_column[2].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_a.g_column[2].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_a.g_column[2].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_a.g_column[2].u_logic.u_tx_frame.frame_start && dut_a.g_column[2].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_a.g_column[2].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_0_3 (
    .clk          (core_clk),
    .srst_n       (dut_a.module_srst_n[3]),
    .hdr_valid    (dut_a.hdr_valid[3]),
    .hdr_data     (dut_a.hdr_data[3]),
    .replay_go    (dut_a.g_column[3].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[0][3]),
    .phy_tx_data  (phy_tx_data[0][3]),
    .phase        (dut_a.g_column[3].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_a.g_column[3].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_a.g_column[3].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_a.g_column[3].u_logic.u_tx_frame.frame_start && dut_a.g_column[3].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_a.g_column[3].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_1_0 (
    .clk          (core_clk),
    .srst_n       (dut_b.module_srst_n[0]),
    .hdr_valid    (dut_b.hdr_valid[0]),
    .hdr_data     (dut_b.hdr_data[0]),
    .replay_go    (dut_b.g_column[0].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[1][0]),
    .phy_tx_data  (phy_tx_data[1][0]),
    .phase        (dut_b.g_column[0].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_b.g_column[0].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_b.g_column[0].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_b.g_column[0].u_logic.u_tx_frame.frame_start && dut_b.g_column[0].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_b.g_column[0].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_1_1 (
    .clk          (core_clk),
    .srst_n       (dut_b.module_srst_n[1]),
    .hdr_valid    (dut_b.hdr_valid[1]),
    .hdr_data     (dut_b.hdr_data[1]),
    .replay_go    (dut_b.g_column[1].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[1][1]),
    .phy_tx_data  (phy_tx_data[1][1]),
    .phase        (dut_b.g_column[1].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_b.g_column[1].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_b.g_column[1].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_b.g_column[1].u_logic.u_tx_frame.frame_start && dut_b.g_column[1].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_b.g_column[1].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_1_2 (
    .clk          (core_clk),
    .srst_n       (dut_b.module_srst_n[2]),
    .hdr_valid    (dut_b.hdr_valid[2]),
    .hdr_data     (dut_b.hdr_data[2]),
    .replay_go    (dut_b.g_column[2].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[1][2]),
    .phy_tx_data  (phy_tx_data[1][2]),
    .phase        (dut_b.g_column[2].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_b.g_column[2].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_b.g_column[2].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_b.g_column[2].u_logic.u_tx_frame.frame_start && dut_b.g_column[2].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_b.g_column[2].u_logic.u_tx_frame.partial)
  );

  latency_probe probe_1_3 (
    .clk          (core_clk),
    .srst_n       (dut_b.module_srst_n[3]),
    .hdr_valid    (dut_b.hdr_valid[3]),
    .hdr_data     (dut_b.hdr_data[3]),
    .replay_go    (dut_b.g_column[3].u_logic.u_tx_frame.replay_go),
    .phy_tx_start (phy_tx_start[1][3]),
    .phy_tx_data  (phy_tx_data[1][3]),
    .phase        (dut_b.g_column[3].u_logic.u_tx_frame.phase),
    .frame_kind   (dut_b.g_column[3].u_logic.u_tx_frame.frame_kind),
    .frame_start  (dut_b.g_column[3].u_logic.u_tx_frame.frame_start),
    .resumed      (dut_b.g_column[3].u_logic.u_tx_frame.frame_start && dut_b.g_column[3].u_logic.u_tx_frame.chosen_kind == 2'd2 && dut_b.g_column[3].u_logic.u_tx_frame.partial)
  );

  int core_accesses = 0;

  always @(posedge core_clk) begin
    if (dut_a.u_registers.access) core_accesses <= core_accesses + 1;
  end

  // test settings
  string  test = "sustained";
  int     seed = 1;
  bit     gaps = 0;
  bit     stalls = 0;
  bit     running = 0;
  int     damage_per_10k = 0;
  int     correctable_percent = 0;
  bit     data_only = 0;
  int     errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [255:0] pattern(int stream, int flit, int beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = mix(32'(stream * 1000003 + flit * 131 + beat * 17 + w));
    end
    data[63:32] = 32'(flit);
    data[71:64] = 8'(beat);
    data[79:72] = 8'(stream);
    return data;
  endfunction

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // channel between the ends, registered at the receiver on its own clock
  int           delay [2][4];
  logic [255:0] line_data [2][4][CHANNEL_MAX];
  logic         line_valid [2][4][CHANNEL_MAX];
  logic         line_start [2][4][CHANNEL_MAX];
  int           damage_pending [2][4];
  int           damage_symbols [2][4];
  int           damage_armed [2][4];
  logic [255:0] damage_mask [2][4][9];
  int           frame_beat [2][4];
  int           damaged_flits [2][4];
  int           damage_count [4];
  int           drop_percent = 0;

  // byte damage on the link. up to two bytes in a codeword are corrected, and a
  // burst of three or four symbols that is a multiple of (x + 1)(x + alpha) or of
  // (x + 1)(x + alpha)(x + alpha^2) has syndromes that no two errors give, so the
  // decoder flags it instead of miscorrecting
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_UNCORRECTABLE = 1;
  localparam int DAMAGE_CORRECTABLE = 2;
  localparam int DAMAGE_DROP = 3;

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // symbol s of codeword c: data symbols are four to a beat, parity in beat 8
  function automatic void add_symbol_error(int e, int m, int c, int s, logic [7:0] value);
    int beat;
    int lane;
    beat = (s < 32) ? s / 4 : 8;
    lane = (s < 32) ? s % 4 : s - 32;
    damage_mask[e][m][beat][8 * (c + 8 * lane) +: 8] ^= value;
  endfunction

  function automatic void plan_damage(int e, int m, int kind, int symbols);
    for (int b = 0; b < 9; b++) damage_mask[e][m][b] = '0;
    if (kind == DAMAGE_UNCORRECTABLE) begin
      logic [7:0] burst [4];
      logic [7:0] scale;
      int length;
      int codeword;
      int offset;
      length = 3 + $urandom_range(1);
      burst = (length == 3) ? '{8'h01, 8'h03, 8'h02, 8'h00} : '{8'h01, 8'h07, 8'h0e, 8'h08};
      scale = 8'(1 + $urandom_range(254));
      codeword = $urandom_range(7);
      offset = $urandom_range(36 - length);
      for (int i = 0; i < length; i++) begin
        add_symbol_error(e, m, codeword, offset + i, gf_multiply(burst[i], scale));
      end
    end
    if (kind == DAMAGE_CORRECTABLE) begin
      int used [8];
      int positions [8][2];
      int placed;
      for (int c = 0; c < 8; c++) used[c] = 0;
      placed = 0;
      while (placed < symbols) begin
        int c;
        int s;
        c = $urandom_range(7);
        s = $urandom_range(35);
        if (used[c] < 2 && (used[c] == 0 || positions[c][0] != s)) begin
          positions[c][used[c]] = s;
          used[c]++;
          placed++;
          add_symbol_error(e, m, c, s, 8'(1 + $urandom_range(254)));
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        logic [255:0] data;
        logic valid;
        logic start;
        int beat;
        data = phy_tx_data[e][m];
        valid = phy_tx_valid[e][m];
        start = phy_tx_start[e][m];
        beat = start ? 0 : frame_beat[e][m] + 1;
        if (valid) begin
          frame_beat[e][m] = beat;
          if (start) begin
            damage_armed[e][m] = DAMAGE_NONE;
            if (damage_pending[e][m] != DAMAGE_NONE && (!data_only || data[1:0] == 2'd1)) begin
              damage_armed[e][m] = damage_pending[e][m];
              damage_pending[e][m] = DAMAGE_NONE;
              damaged_flits[e][m]++;
              damage_count[damage_armed[e][m]]++;
            end
            plan_damage(e, m, damage_armed[e][m], damage_symbols[e][m]);
          end
          if (beat < 9) begin
            data ^= damage_mask[e][m][beat];
          end
          if (damage_armed[e][m] == DAMAGE_DROP) begin
            valid = 1'b0;
            start = 1'b0;
          end
        end
        line_data[e][m][0] <= data;
        line_valid[e][m][0] <= valid;
        line_start[e][m][0] <= start;
        for (int k = 1; k < CHANNEL_MAX; k++) begin
          line_data[e][m][k] <= line_data[e][m][k - 1];
          line_valid[e][m][k] <= line_valid[e][m][k - 1];
          line_start[e][m][k] <= line_start[e][m][k - 1];
        end
        if (running && damage_per_10k != 0 && damage_pending[e][m] == DAMAGE_NONE
            && $urandom_range(9999) < damage_per_10k) begin
          int draw;
          draw = $urandom_range(99);
          if (draw < correctable_percent) begin
            damage_pending[e][m] = DAMAGE_CORRECTABLE;
          end else if (draw < correctable_percent + drop_percent) begin
            damage_pending[e][m] = DAMAGE_DROP;
          end else begin
            damage_pending[e][m] = DAMAGE_UNCORRECTABLE;
          end
          damage_symbols[e][m] = 1 + $urandom_range(15);
        end
      end
    end
  end

  bit flood = 0;

  always @(negedge core_clk) begin
    if (flood && damage_pending[1][3] == DAMAGE_NONE) begin
      damage_symbols[1][3] = 1;
      damage_pending[1][3] = DAMAGE_CORRECTABLE;
    end
  end

  // with bubbles on, the receiver now and then sees valid low for a cycle and the
  // delay grows by one, and it skips the beats of a dropped flit to shrink it again.
  // this moves the far end's frames against the local ones
  bit line_bubbles = 0;

  for (genvar e = 0; e < 2; e++) begin : g_end_line
    for (genvar m = 0; m < 4; m++) begin : g_line
      always @(posedge rx_clk[1 - e][m]) begin
        int tap;
        tap = delay[e][m];
        if (line_bubbles && tap < CHANNEL_MAX - 1 && $urandom_range(199) == 0) begin
          delay[e][m] = tap + 1;
          phy_rx_valid[1 - e][m] <= 1'b0;
          phy_rx_start[1 - e][m] <= 1'b0;
        end else begin
          if (tap > 2 && !line_valid[e][m][tap - 1]) begin
            tap--;
            delay[e][m] = tap;
          end
          phy_rx_data[1 - e][m] <= line_data[e][m][tap - 1];
          phy_rx_valid[1 - e][m] <= line_valid[e][m][tap - 1];
          phy_rx_start[1 - e][m] <= line_start[e][m][tap - 1];
        end
      end
    end
  end

  function automatic bit confirmed(int e, int m);
    return (e == 0) ? dut_a.status[4 * m + 1] : dut_b.status[4 * m + 1];
  endfunction

  // adapter sources, one stream per end and module
  int  tx_flit [2][4];
  int  tx_beat [2][4];
  int  gap_left [2][4];
  int  pause_left [2][4];
  int  accepted_beats [2][4];
  bit  source_on = 1;
  bit  watch_safe [2][4];
  bit  confirm_lost [2][4];
  int  first_safe [2][4];

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        if (!core_rst_n[e]) begin
          // the adapter restarts at a flit boundary with the block's reset
          if (tx_beat[e][m] != 0) begin
            tx_flit[e][m]++;
            tx_beat[e][m] = 0;
          end
          adp_tx_valid[e][m] <= 1'b0;
        end else begin
          if (adp_tx_valid[e][m] && adp_tx_ready[e][m]) begin
            accepted_beats[e][m]++;
            if (watch_safe[e][m] && confirm_lost[e][m] && tx_beat[e][m] == 0) begin
              first_safe[e][m] = tx_flit[e][m];
              watch_safe[e][m] = 0;
            end
            if (tx_beat[e][m] == 7) begin
              tx_beat[e][m] = 0;
              tx_flit[e][m]++;
              gap_left[e][m] = gaps ? tx_flit[e][m] % 10 : 0;
            end else begin
              tx_beat[e][m]++;
              if (gaps && $urandom_range(99) < 15) begin
                pause_left[e][m] = 1 + $urandom_range(3);
              end
            end
          end
          if (watch_safe[e][m] && !confirmed(e, m)) begin
            confirm_lost[e][m] = 1;
          end
          if (gap_left[e][m] > 0) begin
            gap_left[e][m]--;
            adp_tx_valid[e][m] <= 1'b0;
          end else if (pause_left[e][m] > 0) begin
            pause_left[e][m]--;
            adp_tx_valid[e][m] <= 1'b0;
          end else begin
            adp_tx_valid[e][m] <= source_on || tx_beat[e][m] != 0;
          end
          adp_tx_data[e][m] <= pattern(4 * e + m, tx_flit[e][m], tx_beat[e][m]);
          if (tx_beat[e][m] == 0) begin
            adp_tx_data[e][m][15:0] <= 16'($urandom);
          end
        end
      end
    end
  end

  // adapter sinks, checking order and content
  int  rx_flit [2][4];
  int  rx_beat [2][4];
  bit  resync [2][4];
  int  resync_first [2][4];
  int  delivered_flits [2][4];
  int  delivered_beats [2][4];
  int  long_stall [2][4];

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        int stream;
        logic [255:0] expect_data;
        stream = 4 * (1 - e) + m;
        if (!core_rst_n[e]) begin
          rx_beat[e][m] = 0;
        end else if (adp_rx_valid[e][m] && adp_rx_ready[e][m]) begin
          if (rx_beat[e][m] == 0) begin
            int flit;
            flit = int'(adp_rx_data[e][m][63:32]);
            if (resync[e][m]) begin
              // flits of the old session may be skipped, up to the first one that the
              // sender accepted after the new init was confirmed
              if (flit < rx_flit[e][m]) begin
                fail($sformatf("end %0d module %0d: flit %0d again after a restart", e, m, flit));
              end
              rx_flit[e][m] = flit;
              if (resync_first[e][m] < 0) begin
                resync_first[e][m] = flit;
              end
              if (first_safe[1 - e][m] >= 0 && flit >= first_safe[1 - e][m]) begin
                if (flit > first_safe[1 - e][m]) begin
                  fail($sformatf("end %0d module %0d: flit %0d accepted after confirmation was lost", e, m, first_safe[1 - e][m]));
                end
                resync[e][m] = 0;
              end
            end else if (flit != rx_flit[e][m]) begin
              fail($sformatf("end %0d module %0d: flit %0d delivered, %0d expected", e, m, flit, rx_flit[e][m]));
              rx_flit[e][m] = flit;
            end
          end
          expect_data = pattern(stream, rx_flit[e][m], rx_beat[e][m]);
          if (rx_beat[e][m] == 0) begin
            expect_data[15:0] = 16'd0;
          end
          if (adp_rx_data[e][m] != expect_data) begin
            fail($sformatf("end %0d module %0d: flit %0d beat %0d data differs (holds flit %0d beat %0d, %0d bits differ)", e, m, rx_flit[e][m], rx_beat[e][m],
                           adp_rx_data[e][m][63:32], adp_rx_data[e][m][71:64], $countones(adp_rx_data[e][m] ^ expect_data)));
          end
          delivered_beats[e][m]++;
          if (rx_beat[e][m] == 7) begin
            rx_beat[e][m] = 0;
            rx_flit[e][m]++;
            delivered_flits[e][m]++;
          end else begin
            rx_beat[e][m]++;
          end
        end
        if (long_stall[e][m] > 0) begin
          long_stall[e][m]--;
          adp_rx_ready[e][m] <= 1'b0;
        end else if (stalls) begin
          adp_rx_ready[e][m] <= $urandom_range(99) >= 25;
          if ($urandom_range(999) == 0) begin
            long_stall[e][m] = 40 + $urandom_range(120);
          end
        end else begin
          adp_rx_ready[e][m] <= 1'b1;
        end
      end
    end
  end

  // adp_rx must hold while valid and not ready
  logic [255:0] held_data [2][4];
  logic         held [2][4];

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        if (core_rst_n[e] && held[e][m] && (!adp_rx_valid[e][m] || adp_rx_data[e][m] != held_data[e][m])) begin
          fail($sformatf("end %0d module %0d: adp_rx changed while not ready", e, m));
        end
        held[e][m] <= core_rst_n[e] && adp_rx_valid[e][m] && !adp_rx_ready[e][m];
        held_data[e][m] <= adp_rx_data[e][m];
      end
    end
  end

  // apb master, driven and sampled on the falling edge
  task automatic apb_access(int e, bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int wait_cycles);
    @(negedge apb_clk);
    apb_psel[e] = 1;
    apb_penable[e] = 0;
    apb_pwrite[e] = write;
    apb_paddr[e] = address;
    apb_pwdata[e] = wdata;
    @(negedge apb_clk);
    apb_penable[e] = 1;
    wait_cycles = 0;
    while (!apb_pready[e]) begin
      @(negedge apb_clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("apb transfer never completes");
        break;
      end
    end
    rdata = apb_prdata[e];
    error = apb_pslverr[e];
    @(negedge apb_clk);
    apb_psel[e] = 0;
    apb_penable[e] = 0;
  endtask

  task automatic apb_read(int e, logic [11:0] address, logic [31:0] expect_data, bit expect_error);
    logic [31:0] rdata;
    bit error;
    int wait_cycles;
    apb_access(e, 0, address, 32'd0, rdata, error, wait_cycles);
    if (error != expect_error || rdata != expect_data) begin
      fail($sformatf("apb read %03h on end %0d: %08h error %0d, expected %08h error %0d",
                     address, e, rdata, error, expect_data, expect_error));
    end
  endtask

  task automatic apb_write(int e, logic [11:0] address, logic [31:0] wdata, bit expect_error);
    logic [31:0] rdata;
    bit error;
    int wait_cycles;
    apb_access(e, 1, address, wdata, rdata, error, wait_cycles);
    if (error != expect_error) begin
      fail($sformatf("apb write %03h on end %0d: error %0d, expected %0d", address, e, error, expect_error));
    end
  endtask

  function automatic logic [31:0] peek_counter(int e, int index);
    return (e == 0) ? dut_a.u_registers.counter[index] : dut_b.u_registers.counter[index];
  endfunction

  // a counter's register takes a value between two events, so the next count starts from it
  task automatic load_counter(int e, int index, logic [31:0] value);
    @(negedge core_clk);
    case (4 * e + index)
      4: force dut_a.u_registers.g_module[1].u_corrected.count = value;
      5: force dut_a.u_registers.g_module[1].u_uncorrectable.count = value;
      6: force dut_a.u_registers.g_module[1].u_requests.count = value;
      11: force dut_b.u_registers.g_module[1].u_replays.count = value;
      default: fail($sformatf("no preload for counter %0d of end %0d", index, e));
    endcase
    @(negedge core_clk);
    case (4 * e + index)
      4: release dut_a.u_registers.g_module[1].u_corrected.count;
      5: release dut_a.u_registers.g_module[1].u_uncorrectable.count;
      6: release dut_a.u_registers.g_module[1].u_requests.count;
      11: release dut_b.u_registers.g_module[1].u_replays.count;
      default: ;
    endcase
    @(negedge core_clk);
    if (peek_counter(e, index) != value)
      fail($sformatf("counter %0d of end %0d holds %08h after a preload of %08h", index, e, peek_counter(e, index), value));
  endtask

  // one data flit into end 0 module m with the given number of corrected symbols
  task automatic correctable_flit(int m, int symbols);
    damage_symbols[1][m] = symbols;
    damage_pending[1][m] = DAMAGE_CORRECTABLE;
    cycles(200);
  endtask

  // beats that the partition offered and the top held back, and link drops
  logic held_back_now [2][4];
  logic link_active_now [2][4];
  int   held_back [2][4];
  int   link_drops [2][4];
  bit   link_was_active [2][4];

  assign held_back_now[0][0] = dut_a.dec_valid[0] && !dut_a.g_column[0].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[0][0] = dut_a.status[0];
  assign held_back_now[0][1] = dut_a.dec_valid[1] && !dut_a.g_column[1].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[0][1] = dut_a.status[4];
  assign held_back_now[0][2] = dut_a.dec_valid[2] && !dut_a.g_column[2].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[0][2] = dut_a.status[8];
  assign held_back_now[0][3] = dut_a.dec_valid[3] && !dut_a.g_column[3].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[0][3] = dut_a.status[12];
  assign held_back_now[1][0] = dut_b.dec_valid[0] && !dut_b.g_column[0].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[1][0] = dut_b.status[0];
  assign held_back_now[1][1] = dut_b.dec_valid[1] && !dut_b.g_column[1].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[1][1] = dut_b.status[4];
  assign held_back_now[1][2] = dut_b.dec_valid[2] && !dut_b.g_column[2].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[1][2] = dut_b.status[8];
  assign held_back_now[1][3] = dut_b.dec_valid[3] && !dut_b.g_column[3].u_logic.u_rx_deliver.dec_ready_seen;
  assign link_active_now[1][3] = dut_b.status[12];

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        if (held_back_now[e][m]) held_back[e][m]++;
        if (link_was_active[e][m] && !link_active_now[e][m]) link_drops[e][m]++;
        link_was_active[e][m] = link_active_now[e][m];
      end
    end
  end

  // helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit all_confirmed();
    bit up;
    up = 1;
    for (int m = 0; m < 4; m++) begin
      up &= dut_a.status[4 * m + 1] && dut_b.status[4 * m + 1];
    end
    return up;
  endfunction

  task automatic wait_link(string label);
    int count;
    count = 0;
    while (!all_confirmed()) begin
      @(posedge core_clk);
      count++;
      if (count > 4000) begin
        fail({"link not up after ", label});
        break;
      end
    end
    $display("link up %0d cycles after %s", count, label);
  endtask

  task automatic mark_restart();
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        resync[e][m] = 1;
        resync_first[e][m] = -1;
        watch_safe[e][m] = 1;
        confirm_lost[e][m] = 0;
        first_safe[e][m] = -1;
      end
    end
  endtask

  task automatic core_reset(int e);
    @(negedge core_clk);
    core_rst_n[e] = 0;
    #40;
    @(negedge core_clk);
    core_rst_n[e] = 1;
  endtask

  // asynchronous to every clock, four to twelve rx_clk periods long
  task automatic rx_reset(int e, int m, bit whole_end);
    realtime length;
    length = 4.0 + 0.1 * $urandom_range(80);
    @(negedge core_clk);
    #(0.05 + 0.1 * $urandom_range(8));
    $display("rx reset of end %0d %s for %0.1f ns at cycle %0d", e, whole_end ? "all modules" : $sformatf("module %0d", m), length, cycle);
    for (int k = 0; k < 4; k++) begin
      if (whole_end || k == m) rx_rst_n[e][k] = 0;
    end
    #(length);
    for (int k = 0; k < 4; k++) begin
      rx_rst_n[e][k] = 1;
    end
  endtask

  task automatic drain_and_check(bit strict);
    int count;
    source_on = 0;
    damage_per_10k = 0;
    cycles(40);
    stalls = 0;
    count = 0;
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        while (rx_flit[1 - e][m] != tx_flit[e][m] && count < 5000) begin
          @(posedge core_clk);
          count++;
        end
        if (rx_flit[1 - e][m] != tx_flit[e][m]) begin
          fail($sformatf("stream %0d: %0d flits accepted, delivered up to %0d", 4 * e + m, tx_flit[e][m], rx_flit[1 - e][m]));
        end
        if (strict && delivered_flits[1 - e][m] != tx_flit[e][m]) begin
          fail($sformatf("stream %0d: %0d flits accepted, %0d delivered", 4 * e + m, tx_flit[e][m], delivered_flits[1 - e][m]));
        end
        if (!strict && resync[1 - e][m]) begin
          fail($sformatf("stream %0d: delivery never reached flit %0d after the restart", 4 * e + m, first_safe[e][m]));
        end
      end
    end
    $display("drained in %0d cycles", count);
  endtask

  function automatic void report_probes(bit require_phases);
    int worst;
    int best;
    int measured;
    int unmatched;
    int misaligned;
    int resumes;
    int hits [9];
    worst = 0;
    best = 1000;
    measured = 0;
    unmatched = 0;
    misaligned = 0;
    resumes = 0;
    for (int p = 0; p < 9; p++) hits[p] = 0;
    measured += probe_0_0.measured;
    unmatched += probe_0_0.unmatched;
    misaligned += probe_0_0.misaligned;
    resumes += probe_0_0.resumes;
    if (probe_0_0.measured != 0 && probe_0_0.worst > worst) worst = probe_0_0.worst;
    if (probe_0_0.measured != 0 && probe_0_0.best < best) best = probe_0_0.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_0_0.data_phase_hits[p];
    measured += probe_0_1.measured;
    unmatched += probe_0_1.unmatched;
    misaligned += probe_0_1.misaligned;
    resumes += probe_0_1.resumes;
    if (probe_0_1.measured != 0 && probe_0_1.worst > worst) worst = probe_0_1.worst;
    if (probe_0_1.measured != 0 && probe_0_1.best < best) best = probe_0_1.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_0_1.data_phase_hits[p];
    measured += probe_0_2.measured;
    unmatched += probe_0_2.unmatched;
    misaligned += probe_0_2.misaligned;
    resumes += probe_0_2.resumes;
    if (probe_0_2.measured != 0 && probe_0_2.worst > worst) worst = probe_0_2.worst;
    if (probe_0_2.measured != 0 && probe_0_2.best < best) best = probe_0_2.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_0_2.data_phase_hits[p];
    measured += probe_0_3.measured;
    unmatched += probe_0_3.unmatched;
    misaligned += probe_0_3.misaligned;
    resumes += probe_0_3.resumes;
    if (probe_0_3.measured != 0 && probe_0_3.worst > worst) worst = probe_0_3.worst;
    if (probe_0_3.measured != 0 && probe_0_3.best < best) best = probe_0_3.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_0_3.data_phase_hits[p];
    measured += probe_1_0.measured;
    unmatched += probe_1_0.unmatched;
    misaligned += probe_1_0.misaligned;
    resumes += probe_1_0.resumes;
    if (probe_1_0.measured != 0 && probe_1_0.worst > worst) worst = probe_1_0.worst;
    if (probe_1_0.measured != 0 && probe_1_0.best < best) best = probe_1_0.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_1_0.data_phase_hits[p];
    measured += probe_1_1.measured;
    unmatched += probe_1_1.unmatched;
    misaligned += probe_1_1.misaligned;
    resumes += probe_1_1.resumes;
    if (probe_1_1.measured != 0 && probe_1_1.worst > worst) worst = probe_1_1.worst;
    if (probe_1_1.measured != 0 && probe_1_1.best < best) best = probe_1_1.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_1_1.data_phase_hits[p];
    measured += probe_1_2.measured;
    unmatched += probe_1_2.unmatched;
    misaligned += probe_1_2.misaligned;
    resumes += probe_1_2.resumes;
    if (probe_1_2.measured != 0 && probe_1_2.worst > worst) worst = probe_1_2.worst;
    if (probe_1_2.measured != 0 && probe_1_2.best < best) best = probe_1_2.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_1_2.data_phase_hits[p];
    measured += probe_1_3.measured;
    unmatched += probe_1_3.unmatched;
    misaligned += probe_1_3.misaligned;
    resumes += probe_1_3.resumes;
    if (probe_1_3.measured != 0 && probe_1_3.worst > worst) worst = probe_1_3.worst;
    if (probe_1_3.measured != 0 && probe_1_3.best < best) best = probe_1_3.best;
    for (int p = 0; p < 9; p++) hits[p] += probe_1_3.data_phase_hits[p];
    $display("replay latency from hdr_valid to phy_tx: %0d measured, best %0d, worst %0d cycles, %0d unmatched",
             measured, best, worst, unmatched);
    $display("new requests by frame phase in a data frame: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             hits[0], hits[1], hits[2], hits[3], hits[4], hits[5], hits[6], hits[7], hits[8]);
    $display("resumed partial flits: %0d", resumes);
    if (measured != 0 && worst > 8) begin
      fail("replay latency above 8 cycles");
    end
    if (misaligned != 0) begin
      fail($sformatf("%0d replays started outside the cycle of their header", misaligned));
    end
    if (require_phases) begin
      if (measured == 0) fail("no replay latency measured");
      if (resumes == 0) fail("no partly sent flit was resumed");
      for (int p = 0; p < 9; p++) begin
        if (hits[p] == 0) fail($sformatf("no new request in phase %0d of a data frame", p));
      end
    end
  endfunction

  // where no counter was cleared, every kind of damage that was sent must show in
  // the receivers' counters
  function automatic void report_damage(bit require_counts);
    int corrected;
    int uncorrectable;
    int requests;
    int replays;
    corrected = 0;
    uncorrectable = 0;
    requests = 0;
    replays = 0;
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        corrected += peek_counter(e, 4 * m);
        uncorrectable += peek_counter(e, 4 * m + 1);
        requests += peek_counter(e, 4 * m + 2);
        replays += peek_counter(e, 4 * m + 3);
      end
    end
    $display("damaged flits: %0d uncorrectable, %0d correctable, %0d dropped", damage_count[DAMAGE_UNCORRECTABLE],
             damage_count[DAMAGE_CORRECTABLE], damage_count[DAMAGE_DROP]);
    $display("counters over both ends: %0d corrected symbols, %0d uncorrectable flits, %0d requests, %0d replays",
             corrected, uncorrectable, requests, replays);
    if (require_counts) begin
      if (damage_count[DAMAGE_UNCORRECTABLE] != 0 && uncorrectable == 0) fail("no uncorrectable flit was counted");
      if (damage_count[DAMAGE_CORRECTABLE] != 0 && corrected == 0) fail("no corrected symbol was counted");
      if (damage_count[DAMAGE_DROP] + damage_count[DAMAGE_UNCORRECTABLE] != 0 && replays == 0) fail("no replay was counted");
    end
  endfunction

  // test sequence
  initial begin
    int window_start [2][4];
    int delivered_start [2][4];
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      damage_count[k] = 0;
    end
    for (int e = 0; e < 2; e++) begin
      core_rst_n[e] = 0;
      apb_rst_n[e] = 0;
      apb_psel[e] = 0;
      apb_penable[e] = 0;
      apb_pwrite[e] = 0;
      apb_paddr[e] = 0;
      apb_pwdata[e] = 0;
      for (int m = 0; m < 4; m++) begin
        rx_rst_n[e][m] = 0;
        delay[e][m] = 1 + $urandom_range(8);
        tx_flit[e][m] = 0;
        tx_beat[e][m] = 0;
        gap_left[e][m] = 0;
        pause_left[e][m] = 0;
        accepted_beats[e][m] = 0;
        rx_flit[e][m] = 0;
        rx_beat[e][m] = 0;
        resync[e][m] = 0;
        resync_first[e][m] = -1;
        delivered_flits[e][m] = 0;
        delivered_beats[e][m] = 0;
        long_stall[e][m] = 0;
        damage_pending[e][m] = DAMAGE_NONE;
        damage_armed[e][m] = DAMAGE_NONE;
        damage_symbols[e][m] = 1;
        held_back[e][m] = 0;
        link_drops[e][m] = 0;
        link_was_active[e][m] = 0;
        frame_beat[e][m] = 0;
        damaged_flits[e][m] = 0;
        watch_safe[e][m] = 0;
        first_safe[e][m] = -1;
        adp_tx_valid[e][m] = 0;
        adp_rx_ready[e][m] = 0;
      end
    end
    $display("test %s seed %0d, TX_BUFFER_BEATS %0d, RX_FIFO_BEATS %0d", test, seed, TX_BUFFER_BEATS, RX_FIFO_BEATS);
    for (int e = 0; e < 2; e++) begin
      $display("channel delays from end %0d: %0d %0d %0d %0d", e, delay[e][0], delay[e][1], delay[e][2], delay[e][3]);
    end

    // both ends leave reset a few cycles apart
    repeat (8) @(negedge apb_clk);
    apb_rst_n[0] = 1;
    apb_rst_n[1] = 1;
    for (int e = 0; e < 2; e++) begin
      for (int m = 0; m < 4; m++) begin
        rx_rst_n[e][m] = 1;
      end
    end
    core_rst_n[0] = 1;
    repeat ($urandom_range(8)) @(negedge core_clk);
    core_rst_n[1] = 1;
    wait_link("reset");

    case (test)
      "stress": begin
        gaps = 1;
        line_bubbles = 1;
        stalls = 1;
        running = 1;
        damage_per_10k = 150;
        correctable_percent = 20;
        drop_percent = 10;
        cycles(6000);
        drain_and_check(1);
      end

      "sustained": begin
        running = 1;
        cycles(600);
        for (int e = 0; e < 2; e++) begin
          for (int m = 0; m < 4; m++) begin
            window_start[e][m] = accepted_beats[e][m];
            delivered_start[e][m] = delivered_beats[e][m];
            held_back[e][m] = 0;
          end
        end
        cycles(1800);
        for (int e = 0; e < 2; e++) begin
          for (int m = 0; m < 4; m++) begin
            int beats;
            beats = accepted_beats[e][m] - window_start[e][m];
            $display("end %0d module %0d: %0d beats accepted, %0d delivered, %0d partition beats held back in 1800 cycles",
                     e, m, beats, delivered_beats[e][m] - delivered_start[e][m], held_back[e][m]);
            if (beats < 1592) begin
              fail($sformatf("end %0d module %0d does not sustain one flit per nine cycles", e, m));
            end
            if (held_back[e][m] != 0) begin
              fail($sformatf("end %0d module %0d holds back the partition with the adapter always ready", e, m));
            end
          end
        end
        drain_and_check(1);
      end

      "gaps": begin
        gaps = 1;
        line_bubbles = 1;
        stalls = 1;
        running = 1;
        cycles(8000);
        drain_and_check(1);
      end

      "nak": begin
        gaps = 1;
        line_bubbles = 1;
        running = 1;
        damage_per_10k = 60;
        correctable_percent = 20;
        drop_percent = 10;
        cycles(6000);
        gaps = 0;
        cycles(6000);
        drain_and_check(1);
        report_probes(1);
      end

      "init": begin
        gaps = 1;
        running = 1;
        cycles(1500);
        mark_restart();
        core_reset(0);
        wait_link("reset of end 0");
        cycles(1500);
        mark_restart();
        core_reset(1);
        wait_link("reset of end 1");
        cycles(1500);
        mark_restart();
        fork
          core_reset(0);
          core_reset(1);
        join
        wait_link("reset of both ends");
        cycles(1500);
        drain_and_check(0);
        for (int e = 0; e < 2; e++) begin
          for (int m = 0; m < 4; m++) begin
            if (delivered_flits[e][m] < 250) fail($sformatf("end %0d module %0d: only %0d flits", e, m, delivered_flits[e][m]));
          end
        end
      end

      "rxreset": begin
        running = 1;
        for (int k = 0; k < 8; k++) begin
          gaps = k % 2;
          cycles(300 + $urandom_range(300));
          rx_reset($urandom_range(1), $urandom_range(3), k == 7);
        end
        cycles(600);
        drain_and_check(1);
        for (int e = 0; e < 2; e++) begin
          for (int m = 0; m < 4; m++) begin
            if (link_drops[e][m] != 0) fail($sformatf("end %0d module %0d left the active state in an rx reset", e, m));
          end
        end
      end

      "apb": begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        logic [31:0] value;
        int collisions;
        int accesses_before;
        running = 1;
        apb_read(0, 12'h000, 32'h4846_4543, 0);
        apb_read(0, 12'h004, 32'h0000_0100, 0);
        apb_read(0, 12'h008, 32'h0000_3333, 0);
        apb_write(0, 12'h004, 32'hffff_f0c8, 0);
        apb_read(0, 12'h004, 32'h0000_00c8, 0);
        apb_write(0, 12'h004, 32'h0000_0100, 0);
        apb_write(0, 12'h000, 32'h1234_5678, 0);
        apb_write(0, 12'h008, 32'h1234_5678, 0);
        apb_read(0, 12'h000, 32'h4846_4543, 0);
        apb_read(0, 12'h00c, 32'd0, 1);
        apb_read(0, 12'h050, 32'd0, 1);
        apb_read(0, 12'hffc, 32'd0, 1);
        apb_read(0, 12'h001, 32'd0, 1);
        apb_write(0, 12'h00c, 32'hffff_ffff, 1);
        apb_read(1, 12'h01c, 32'd0, 0);

        // counters: three flits with three corrected bytes each, then two uncorrectable
        // flits, all of them data flits into end 0
        data_only = 1;
        for (int k = 0; k < 3; k++) begin
          damage_symbols[1][1] = 3;
          damage_pending[1][1] = DAMAGE_CORRECTABLE;
          cycles(200);
        end
        apb_read(0, 12'h020, 32'd9, 0);
        apb_read(0, 12'h024, 32'd0, 0);
        for (int k = 0; k < 2; k++) begin
          damage_pending[1][2] = DAMAGE_UNCORRECTABLE;
          cycles(600);
        end
        apb_read(0, 12'h034, 32'd2, 0);
        apb_read(0, 12'h038, 32'd2, 0);
        apb_read(1, 12'h03c, 32'd2, 0);
        apb_write(0, 12'h020, 32'd0, 0);
        apb_read(0, 12'h020, 32'd0, 0);
        apb_write(0, 12'h034, 32'd0, 0);
        apb_read(0, 12'h034, 32'd0, 0);

        // clearing writes while every flit on module 3 counts
        collisions = 0;
        data_only = 0;
        flood = 1;
        for (int k = 0; k < 60; k++) begin
          fork
            apb_write(0, 12'h040, 32'd0, 0);
            begin
              @(negedge core_clk);
              while (!(dut_a.u_registers.access && dut_a.u_registers.access_write)) @(negedge core_clk);
              value = 32'(dut_a.event_corrected[19:15]);
              @(posedge core_clk);
              #0.1;
              if (value != 0) collisions++;
              if (dut_a.u_registers.counter[12] != value) begin
                fail($sformatf("CORRECTED3 is %0d after a clearing write with a step of %0d", dut_a.u_registers.counter[12], value));
              end
            end
          join
          cycles($urandom_range(9));
        end
        flood = 0;
        $display("clearing writes that met a count: %0d of 60", collisions);
        if (collisions == 0) fail("no clearing write met a count");

        // core reset: accesses complete at once with an error
        fork
          core_reset(0);
          begin
            cycles(8);
            apb_access(0, 0, 12'h000, 32'd0, rdata, error, wait_cycles);
            if (!error || rdata != 0 || wait_cycles > 2) fail($sformatf("access in core reset: error %0d after %0d waits", error, wait_cycles));
          end
        join
        mark_restart();
        apb_access(0, 0, 12'h004, 32'd0, rdata, error, wait_cycles);
        $display("first access after core reset: error %0d data %08h", error, rdata);
        if (!error && rdata != 32'h100) fail("CONTROL not at reset value after core reset");
        cycles(40);
        apb_read(0, 12'h004, 32'h0000_0100, 0);

        // apb reset while idle and in the middle of a write: the core side performs
        // the cut write at most once and repeats nothing
        apb_write(0, 12'h004, 32'h0000_00ab, 0);
        accesses_before = core_accesses;
        @(negedge apb_clk);
        apb_rst_n[0] = 0;
        repeat (4) @(negedge apb_clk);
        apb_rst_n[0] = 1;
        cycles(100);
        if (core_accesses != accesses_before) fail("apb reset while idle made a core access");
        for (int offset = 0; offset < 12; offset++) begin
          accesses_before = core_accesses;
          fork
            begin
              apb_access(0, 1, 12'h004, 32'h0000_0100 + 32'(offset), rdata, error, wait_cycles);
            end
            begin
              repeat (1 + offset) @(negedge apb_clk);
              apb_rst_n[0] = 0;
              repeat (4) @(negedge apb_clk);
              apb_rst_n[0] = 1;
            end
          join
          cycles(100);
          if (core_accesses - accesses_before > 1) fail($sformatf("apb reset %0d cycles into a write repeated it", offset));
          value = dut_a.u_registers.replay_timeout;
          if (core_accesses != accesses_before && value != 32'h100 + 32'(offset)) fail("cut write performed with other data");
          apb_read(0, 12'h004, value, 0);
        end
        apb_write(0, 12'h004, 32'h0000_0100, 0);
        wait_link("apb test");
        cycles(500);
        drain_and_check(0);
      end

      "counters": begin
        // the counters are preloaded near the top, since 2^32 events take too long to simulate
        logic [31:0] expect_count;
        data_only = 1;
        load_counter(0, 4, 32'h1234_56fe);
        apb_read(0, 12'h020, 32'h1234_56fe, 0);
        correctable_flit(1, 3);
        apb_read(0, 12'h020, 32'h1234_5701, 0);
        load_counter(0, 4, 32'hffff_fff6);
        expect_count = 32'hffff_fff6;
        for (int k = 0; k < 5; k++) begin
          correctable_flit(1, 3);
          expect_count = (expect_count > 32'hffff_fffc) ? 32'hffff_ffff : expect_count + 32'd3;
          apb_read(0, 12'h020, expect_count, 0);
        end
        load_counter(0, 4, 32'hffff_fffe);
        correctable_flit(1, 16);
        apb_read(0, 12'h020, 32'hffff_ffff, 0);
        apb_write(0, 12'h020, 32'd0, 0);
        apb_read(0, 12'h020, 32'd0, 0);
        correctable_flit(1, 2);
        apb_read(0, 12'h020, 32'd2, 0);

        // an uncorrectable flit into end 0 counts there as uncorrectable and as a request, and at end 1 as a replay
        load_counter(0, 5, 32'hffff_fffe);
        load_counter(0, 6, 32'hffff_fffe);
        load_counter(1, 7, 32'hffff_fffe);
        for (int k = 0; k < 3; k++) begin
          damage_pending[1][1] = DAMAGE_UNCORRECTABLE;
          cycles(600);
          apb_read(0, 12'h024, 32'hffff_ffff, 0);
          apb_read(0, 12'h028, 32'hffff_ffff, 0);
          apb_read(1, 12'h02c, 32'hffff_ffff, 0);
        end
        apb_write(0, 12'h024, 32'd0, 0);
        apb_write(0, 12'h028, 32'd0, 0);
        apb_write(1, 12'h02c, 32'd0, 0);
        damage_pending[1][1] = DAMAGE_UNCORRECTABLE;
        cycles(600);
        apb_read(0, 12'h024, 32'd1, 0);
        apb_read(0, 12'h028, 32'd1, 0);
        apb_read(1, 12'h02c, 32'd1, 0);
        data_only = 0;
        drain_and_check(1);
      end

      default: fail({"unknown test ", test});
    endcase

    report_probes(0);
    report_damage(test == "stress" || test == "nak");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
