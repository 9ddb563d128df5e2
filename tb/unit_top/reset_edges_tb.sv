`timescale 1ps/1ps

module reset_edges_tb;

  localparam int TRANSFER_BOUND = 40;
  localparam int RECOVERY_BOUND = 20;
  localparam int RX_RESUME_BOUND = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int SETUP_CYCLES = 8;

  // phases of a fall or a rise, in ps after a rising edge
  localparam int APB_OFFSETS [12] = '{1, 2, 3, 500, 2500, 4999, 5001, 7500, 9500, 9997, 9998, 9999};
  localparam int RISE_OFFSETS [8] = '{1, 2, 3, 2500, 5001, 7500, 9997, 9999};
  localparam int RX_OFFSETS [11] = '{1, 2, 3, 100, 250, 499, 501, 750, 997, 998, 999};
  localparam int CORE_OFFSETS [4] = '{1, 3, 501, 999};

  // clocks
  logic core_clk = 0;
  logic apb_clk = 0;
  logic rx_clk [4];

  always #500 core_clk = ~core_clk;
  always #5000 apb_clk = ~apb_clk;

  for (genvar m = 0; m < 4; m++) begin : g_rx_clock
    localparam int PHASE = 70 + 110 * m;

    initial begin
      rx_clk[m] = 0;
      #(PHASE);
      forever #500 rx_clk[m] = ~rx_clk[m];
    end
  end

  logic core_rst_n;
  logic apb_rst_n;
  logic rx_rst_n [4];

  // ports
  logic [255:0] phy_rx_data [4];
  logic         phy_rx_valid [4];
  logic         phy_rx_start [4];
  logic [255:0] phy_tx_data [4];
  logic         phy_tx_valid [4];
  logic         phy_tx_start [4];
  logic         adp_tx_ready [4];
  logic [255:0] adp_rx_data [4];
  logic         adp_rx_valid [4];
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  holbaek_fec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst0_n     (rx_rst_n[0]),
    .rx_rst1_n     (rx_rst_n[1]),
    .rx_rst2_n     (rx_rst_n[2]),
    .rx_rst3_n     (rx_rst_n[3]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .phy_rx0_data  (phy_rx_data[0]),
    .phy_rx0_valid (phy_rx_valid[0]),
    .phy_rx0_start (phy_rx_start[0]),
    .phy_tx0_data  (phy_tx_data[0]),
    .phy_tx0_valid (phy_tx_valid[0]),
    .phy_tx0_start (phy_tx_start[0]),
    .adp_tx0_data  (256'd0),
    .adp_tx0_valid (1'b0),
    .adp_tx0_ready (adp_tx_ready[0]),
    .adp_rx0_data  (adp_rx_data[0]),
    .adp_rx0_valid (adp_rx_valid[0]),
    .adp_rx0_ready (1'b1),
    .phy_rx1_data  (phy_rx_data[1]),
    .phy_rx1_valid (phy_rx_valid[1]),
    .phy_rx1_start (phy_rx_start[1]),
    .phy_tx1_data  (phy_tx_data[1]),
    .phy_tx1_valid (phy_tx_valid[1]),
    .phy_tx1_start (phy_tx_start[1]),
    .adp_tx1_data  (256'd0),
    .adp_tx1_valid (1'b0),
    .adp_tx1_ready (adp_tx_ready[1]),
    .adp_rx1_data  (adp_rx_data[1]),
    .adp_rx1_valid (adp_rx_valid[1]),
    .adp_rx1_ready (1'b1),
    .phy_rx2_data  (phy_rx_data[2]),
    .phy_rx2_valid (phy_rx_valid[2]),
    .phy_rx2_start (phy_rx_start[2]),
    .phy_tx2_data  (phy_tx_data[2]),
    .phy_tx2_valid (phy_tx_valid[2]),
    .phy_tx2_start (phy_tx_start[2]),
    .adp_tx2_data  (256'd0),
    .adp_tx2_valid (1'b0),
    .adp_tx2_ready (adp_tx_ready[2]),
    .adp_rx2_data  (adp_rx_data[2]),
    .adp_rx2_valid (adp_rx_valid[2]),
    .adp_rx2_ready (1'b1),
    .phy_rx3_data  (phy_rx_data[3]),
    .phy_rx3_valid (phy_rx_valid[3]),
    .phy_rx3_start (phy_rx_start[3]),
    .phy_tx3_data  (phy_tx_data[3]),
    .phy_tx3_valid (phy_tx_valid[3]),
    .phy_tx3_start (phy_tx_start[3]),
    .adp_tx3_data  (256'd0),
    .adp_tx3_valid (1'b0),
    .adp_tx3_ready (adp_tx_ready[3]),
    .adp_rx3_data  (adp_rx_data[3]),
    .adp_rx3_valid (adp_rx_valid[3]),
    .adp_rx3_ready (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // each module's phy tx loops back to its own rx on the module's rx_clk
  for (genvar m = 0; m < 4; m++) begin : g_loop
    always @(posedge rx_clk[m]) begin
      phy_rx_data[m] <= phy_tx_data[m];
      phy_rx_valid[m] <= phy_tx_valid[m];
      phy_rx_start[m] <= phy_tx_start[m];
    end
  end

  // resets as the synchronous logic receives them
  logic       apb_block_reset_n;
  logic [8:0] core_block_reset_n;
  logic       rx_block_reset_n [4];
  logic       rx_running [4];
  logic       rx_commit [4];
  logic       rx_in_flit [4];

  assign apb_block_reset_n = dut.u_apb.apb_srst_n;
  assign core_block_reset_n = {dut.shared_srst_n, dut.module_srst_n, dut.partition_srst_n};
  assign rx_block_reset_n[0] = dut.u_module0.u_rx_slots.srst_n;
  assign rx_block_reset_n[1] = dut.u_module1.u_rx_slots.srst_n;
  assign rx_block_reset_n[2] = dut.u_module2.u_rx_slots.srst_n;
  assign rx_block_reset_n[3] = dut.u_module3.u_rx_slots.srst_n;
  assign rx_running[0] = dut.u_module0.u_rx_slots.running;
  assign rx_running[1] = dut.u_module1.u_rx_slots.running;
  assign rx_running[2] = dut.u_module2.u_rx_slots.running;
  assign rx_running[3] = dut.u_module3.u_rx_slots.running;
  assign rx_commit[0] = dut.u_module0.u_rx_slots.holding_load;
  assign rx_commit[1] = dut.u_module1.u_rx_slots.holding_load;
  assign rx_commit[2] = dut.u_module2.u_rx_slots.holding_load;
  assign rx_commit[3] = dut.u_module3.u_rx_slots.holding_load;
  assign rx_in_flit[0] = dut.u_module0.u_rx_slots.in_flit;
  assign rx_in_flit[1] = dut.u_module1.u_rx_slots.in_flit;
  assign rx_in_flit[2] = dut.u_module2.u_rx_slots.in_flit;
  assign rx_in_flit[3] = dut.u_module3.u_rx_slots.in_flit;

  // failures
  int    errors = 0;
  int    reported = 0;
  string first_error = "";

  function automatic void fail(string message, bit quiet = 0);
    if (!quiet && reported < REPORT_LIMIT) begin
      $display("ERROR at %0d ps: %s", now_ps(), message);
      reported++;
    end
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // edges and the sampled state of the apb side
  bit     watching = 0;
  longint apb_edges = 0;
  longint apb_edge_ps = -1;
  longint core_edge_ps = -1;
  longint rx_edges [4];
  longint rx_edge_ps [4];

  bit     in_transfer = 0;
  bit     window_blocked = 0;
  longint apb_fall_mark = -1;
  longint apb_rise_mark = -1;
  int     apb_take = 0;
  int     apb_clear_take = 0;
  int     apb_leave = 0;
  int     apb_reset_leave = 0;
  int     block_phase_hits [4];

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;
  localparam int PHASE_RESPONSE = 3;

  always @(posedge apb_clk) begin
    apb_edges++;
    apb_edge_ps = now_ps();
    if (in_transfer && dut.u_apb.blocked) window_blocked = 1;
    if (apb_fall_mark >= 0) begin
      if (apb_take == 0 && dut.u_apb.hold) begin
        apb_take = int'(apb_edges - apb_fall_mark);
        if (dut.u_apb.setup) block_phase_hits[PHASE_SETUP]++;
        else if (dut.u_apb.waiting) block_phase_hits[PHASE_ACCESS]++;
        else if (apb_pready) block_phase_hits[PHASE_RESPONSE]++;
        else block_phase_hits[PHASE_IDLE]++;
      end
      if (apb_clear_take == 0 && dut.u_apb.apb_clear) apb_clear_take = int'(apb_edges - apb_fall_mark);
    end
    if (apb_rise_mark >= 0 && apb_take != 0) begin
      if (apb_reset_leave == 0 && apb_block_reset_n) apb_reset_leave = int'(apb_edges - apb_rise_mark);
      if (apb_leave == 0 && !dut.u_apb.hold) apb_leave = int'(apb_edges - apb_rise_mark);
    end
  end

  always @(posedge core_clk) core_edge_ps = now_ps();

  // receive side, sampled on its own clock
  longint rx_fall_mark [4];
  longint rx_rise_mark [4];
  int     rx_take [4];
  int     rx_leave [4];
  int     rx_run_again [4];
  int     rx_commit_again [4];
  int     rx_mid_flit [4];

  for (genvar m = 0; m < 4; m++) begin : g_rx_watch
    always @(posedge rx_clk[m]) begin
      rx_edges[m]++;
      rx_edge_ps[m] = now_ps();
      if (rx_fall_mark[m] >= 0 && rx_take[m] == 0 && !rx_block_reset_n[m]) begin
        rx_take[m] = int'(rx_edges[m] - rx_fall_mark[m]);
        if (rx_in_flit[m]) rx_mid_flit[m]++;
      end
      if (rx_rise_mark[m] >= 0) begin
        if (rx_take[m] != 0 && rx_leave[m] == 0 && rx_block_reset_n[m]) rx_leave[m] = int'(rx_edges[m] - rx_rise_mark[m]);
        if (rx_run_again[m] == 0 && rx_running[m]) rx_run_again[m] = int'(rx_edges[m] - rx_rise_mark[m]);
        if (rx_commit_again[m] == 0 && rx_commit[m]) rx_commit_again[m] = int'(rx_edges[m] - rx_rise_mark[m]);
      end
    end
  end

  // a reset may reach the synchronous logic only in the time step of a rising edge
  // of its own clock. no two clocks here share a rising edge, so a reset retimed on
  // the wrong clock fails as well
  int off_edge [3];

  function automatic void off_edge_change(int domain, string name, longint edge_ps);
    off_edge[domain]++;
    fail($sformatf("%s changed at %0d ps, between rising edges of its clock (last at %0d ps)", name, now_ps(), edge_ps), off_edge[domain] > 2);
  endfunction

  always @(apb_block_reset_n) begin
    if (watching && now_ps() != apb_edge_ps) off_edge_change(0, "u_apb.apb_srst_n", apb_edge_ps);
  end

  always @(core_block_reset_n) begin
    if (watching && now_ps() != core_edge_ps) off_edge_change(1, "a core_clk reset", core_edge_ps);
  end

  for (genvar m = 0; m < 4; m++) begin : g_rx_check
    always @(rx_block_reset_n[m]) begin
      if (watching && now_ps() != rx_edge_ps[m]) off_edge_change(2, $sformatf("u_module%0d.u_rx_slots.srst_n", m), rx_edge_ps[m]);
    end
  end

  // core side accesses, each checked against the transfer that asked for it
  bit          transfer_open = 0;
  int          transfers = 0;
  bit          current_write;
  logic [9:0]  current_word;
  logic [11:0] current_wdata;
  int          current_accesses;
  logic [11:0] control_value = 12'h100;

  bit          previous_valid = 0;
  bit          previous_write;
  logic [9:0]  previous_word;
  logic [11:0] previous_wdata;

  // transfer failures by kind
  int transfer_hangs = 0;
  int previous_again = 0;
  int performed_twice = 0;
  int wrong_accesses = 0;

  always @(posedge core_clk) begin
    if (dut.u_registers.access) begin
      current_accesses++;
      if (!transfer_open) begin
        wrong_accesses++;
        fail("core access without an apb transfer");
      end else if (dut.u_registers.access_write != current_write || dut.u_registers.access_word != current_word
                   || (current_write && dut.u_registers.access_wdata != current_wdata)) begin
        if (previous_valid && dut.u_registers.access_write == previous_write && dut.u_registers.access_word == previous_word
            && (!previous_write || dut.u_registers.access_wdata == previous_wdata)) begin
          previous_again++;
          fail($sformatf("transfer %0d: core access write %0d word %0d data %03h repeats the previous access, the transfer is write %0d word %0d data %03h",
                         transfers, dut.u_registers.access_write, dut.u_registers.access_word, dut.u_registers.access_wdata,
                         current_write, current_word, current_wdata));
        end else begin
          wrong_accesses++;
          fail($sformatf("transfer %0d: core access write %0d word %0d data %03h, the transfer is write %0d word %0d data %03h",
                         transfers, dut.u_registers.access_write, dut.u_registers.access_word, dut.u_registers.access_wdata,
                         current_write, current_word, current_wdata));
        end
      end
      if (current_accesses > 1) begin
        performed_twice++;
        fail($sformatf("transfer %0d performed %0d times on the core side", transfers, current_accesses));
      end
      if (dut.u_registers.access_write && dut.u_registers.access_word == 10'd1) control_value = dut.u_registers.access_wdata;
      previous_valid = 1;
      previous_write = dut.u_registers.access_write;
      previous_word = dut.u_registers.access_word;
      previous_wdata = dut.u_registers.access_wdata;
    end
  end

  // apb master, driven and sampled on the falling edge
  localparam int KIND_READ_ID = 0;
  localparam int KIND_WRITE_CONTROL = 1;
  localparam int KIND_CLEAR = 2;
  localparam int KIND_READ_CONTROL = 3;
  localparam int KIND_UNMAPPED = 4;

  int transfers_ok = 0;
  int transfers_error = 0;

  function automatic int port_phase();
    if (!apb_psel) return PHASE_IDLE;
    if (!apb_penable) return PHASE_SETUP;
    if (!apb_pready) return PHASE_ACCESS;
    return PHASE_RESPONSE;
  endfunction

  // the setup phase starts at the next falling edge. the transfer ends at the falling
  // edge that sees apb_pready, and apb_psel stays up to the rising edge after it
  task automatic transfer(int kind, output bit error);
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] expect_data;
    int          waits;
    write = kind == KIND_WRITE_CONTROL || kind == KIND_CLEAR;
    address = 12'h000;
    wdata = 32'd0;
    expect_data = 32'h4846_4543;
    case (kind)
      KIND_WRITE_CONTROL: begin
        address = 12'h004;
        wdata = 32'hbeef_0000 | 32'(12'h100 + 12'(transfers % 128));
      end
      KIND_CLEAR: address = 12'h010 + 12'(4 * (transfers % 16));
      KIND_READ_CONTROL: address = 12'h004;
      KIND_UNMAPPED: address = 12'h00c;
      default: ;
    endcase

    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    transfers++;
    transfer_open = 1;
    current_write = write;
    current_word = address[11:2];
    current_wdata = wdata[11:0];
    current_accesses = 0;
    window_blocked = 0;
    in_transfer = 1;

    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    while (!apb_pready && waits <= TRANSFER_BOUND) begin
      @(negedge apb_clk);
      waits++;
    end
    in_transfer = 0;
    error = apb_pslverr;
    if (kind == KIND_READ_CONTROL) expect_data = {20'd0, control_value};

    if (!apb_pready) begin
      transfer_hangs++;
      fail($sformatf("transfer %0d (kind %0d) not complete after %0d cycles", transfers, kind, TRANSFER_BOUND));
      error = 1;
    end else if (apb_pslverr) begin
      transfers_error++;
      if (apb_prdata != 32'd0) fail($sformatf("transfer %0d ends with an error and data %08h", transfers, apb_prdata));
      if (kind != KIND_UNMAPPED && !window_blocked) fail($sformatf("transfer %0d ends with an error outside reset", transfers));
    end else begin
      transfers_ok++;
      if (kind == KIND_UNMAPPED) fail($sformatf("transfer %0d to an unmapped address completes without an error", transfers));
      if (window_blocked) fail($sformatf("transfer %0d completes without an error across a reset", transfers));
      if (current_accesses != 1) fail($sformatf("transfer %0d completes after %0d core accesses", transfers, current_accesses));
      if (!write && apb_prdata != expect_data) fail($sformatf("transfer %0d reads %08h, expected %08h", transfers, apb_prdata, expect_data));
    end
  endtask

  task automatic apb_idle(int count);
    repeat (count) begin
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // transfers back to back or with short gaps until stopped
  bit stream_stop = 0;
  int stream_ok_after = 0;
  bit stream_count_ok = 0;

  // the kinds turn with the run, so that a fall at each phase meets every kind
  task automatic stream();
    bit error;
    int count;
    count = 0;
    while (!stream_stop) begin
      transfer((transfers * 3 + run) % 5, error);
      if (stream_count_ok && !error) stream_ok_after++;
      count++;
      if (count % 3 != 0) apb_idle(count % 3);
    end
    apb_idle(1);
  endtask

  // falls of apb_rst_n during a stream of transfers, each at a chosen phase of
  // apb_clk and of the transfer at the port. resets keep their minimum length
  int fall_take_min [12];
  int fall_take_max [12];
  int fall_clear_min [12];
  int fall_clear_max [12];
  int rise_reset_min [8];
  int rise_reset_max [8];
  int rise_leave_min [8];
  int rise_leave_max [8];
  int run = 0;

  task automatic apb_fall_run(int offset_index, int target, int skip);
    int low_cycles;
    int rise_index;
    int seen;
    int count;
    low_cycles = 5 + run % 4;
    rise_index = run % 8;
    run++;
    stream_stop = 0;
    stream_ok_after = 0;
    stream_count_ok = 0;
    fork
      stream();
      begin
        seen = 0;
        count = 0;
        do begin
          @(posedge apb_clk);
          #(APB_OFFSETS[offset_index]);
          if (port_phase() == target) seen++;
          count++;
        end while (seen <= skip && count < 40);
        if (seen <= skip) fail($sformatf("transfer phase %0d not found at %0d ps", target, APB_OFFSETS[offset_index]));
        apb_take = 0;
        apb_clear_take = 0;
        apb_fall_mark = apb_edges;
        apb_rst_n = 0;

        repeat (low_cycles) @(posedge apb_clk);
        #(RISE_OFFSETS[rise_index]);
        apb_leave = 0;
        apb_reset_leave = 0;
        apb_rise_mark = apb_edges;
        apb_rst_n = 1;
        repeat (10) @(posedge apb_clk);
        if (apb_take == 0 || apb_leave == 0) fail($sformatf("apb side did not take or leave its reset (fall at %0d ps)", APB_OFFSETS[offset_index]));
        stream_count_ok = 1;
        repeat (14) @(posedge apb_clk);
        stream_stop = 1;
      end
    join
    apb_fall_mark = -1;
    apb_rise_mark = -1;
    if (stream_ok_after < 2) fail($sformatf("only %0d transfers complete without an error after apb_rst_n rises", stream_ok_after));
    if (apb_take < fall_take_min[offset_index]) fall_take_min[offset_index] = apb_take;
    if (apb_take > fall_take_max[offset_index]) fall_take_max[offset_index] = apb_take;
    if (apb_clear_take < fall_clear_min[offset_index]) fall_clear_min[offset_index] = apb_clear_take;
    if (apb_clear_take > fall_clear_max[offset_index]) fall_clear_max[offset_index] = apb_clear_take;
    if (apb_reset_leave < rise_reset_min[rise_index]) rise_reset_min[rise_index] = apb_reset_leave;
    if (apb_reset_leave > rise_reset_max[rise_index]) rise_reset_max[rise_index] = apb_reset_leave;
    if (apb_leave < rise_leave_min[rise_index]) rise_leave_min[rise_index] = apb_leave;
    if (apb_leave > rise_leave_max[rise_index]) rise_leave_max[rise_index] = apb_leave;
  endtask

  // a rise of apb_rst_n, then one transfer whose setup is taken at the end of the given cycle
  bit rise_errors [8][SETUP_CYCLES];

  task automatic apb_rise_run(int rise_index, int setup_cycle);
    bit error;
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (5) @(posedge apb_clk);
    fork
      begin
        #(RISE_OFFSETS[rise_index]);
        apb_rst_n = 1;
      end
      begin
        repeat (setup_cycle) @(posedge apb_clk);
        transfer((setup_cycle % 2 == 0) ? KIND_READ_ID : KIND_CLEAR, error);
        apb_idle(1);
      end
    join
    rise_errors[rise_index][setup_cycle] = error;
    repeat (4) @(posedge apb_clk);
  endtask

  // falls of rx_rst<m>_n while the receive side frames the looped back flits
  int rx_take_min [4];
  int rx_take_max [4];
  int rx_leave_min [4];
  int rx_leave_max [4];
  int rx_run_max [4];
  int rx_commit_max [4];

  task automatic rx_run(int m, int offset_index);
    int count;
    count = 0;
    while (!rx_running[m] && count < RX_RESUME_BOUND) begin
      @(posedge rx_clk[m]);
      count++;
    end
    repeat (offset_index % 9) @(posedge rx_clk[m]);
    @(posedge rx_clk[m]);
    #(RX_OFFSETS[offset_index]);
    rx_take[m] = 0;
    rx_fall_mark[m] = rx_edges[m];
    rx_rst_n[m] = 0;
    repeat (5 + offset_index % 5) @(posedge rx_clk[m]);
    #(RX_OFFSETS[(offset_index + 4) % 11]);
    rx_leave[m] = 0;
    rx_run_again[m] = 0;
    rx_commit_again[m] = 0;
    rx_rise_mark[m] = rx_edges[m];
    rx_rst_n[m] = 1;
    count = 0;
    while (rx_commit_again[m] == 0 && count < RX_RESUME_BOUND) begin
      @(posedge rx_clk[m]);
      count++;
    end
    if (rx_take[m] == 0) fail($sformatf("module %0d: rx side did not take its reset", m));
    if (rx_commit_again[m] == 0) fail($sformatf("module %0d: no flit committed within %0d rx_clk cycles of the rx reset", m, RX_RESUME_BOUND));
    rx_fall_mark[m] = -1;
    rx_rise_mark[m] = -1;
    if (rx_take[m] < rx_take_min[m]) rx_take_min[m] = rx_take[m];
    if (rx_take[m] > rx_take_max[m]) rx_take_max[m] = rx_take[m];
    if (rx_leave[m] < rx_leave_min[m]) rx_leave_min[m] = rx_leave[m];
    if (rx_leave[m] > rx_leave_max[m]) rx_leave_max[m] = rx_leave[m];
    if (rx_run_again[m] > rx_run_max[m]) rx_run_max[m] = rx_run_again[m];
    if (rx_commit_again[m] > rx_commit_max[m]) rx_commit_max[m] = rx_commit_again[m];
  endtask

  function automatic string span(int low, int high);
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // test sequence
  initial begin
    bit error;
    int count;
    string line;
    core_rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    for (int m = 0; m < 4; m++) begin
      rx_rst_n[m] = 0;
      rx_edges[m] = 0;
      rx_edge_ps[m] = -1;
      rx_fall_mark[m] = -1;
      rx_rise_mark[m] = -1;
      rx_take_min[m] = 1000;
      rx_take_max[m] = 0;
      rx_leave_min[m] = 1000;
      rx_leave_max[m] = 0;
      rx_run_max[m] = 0;
      rx_commit_max[m] = 0;
      rx_mid_flit[m] = 0;
    end
    for (int k = 0; k < 4; k++) block_phase_hits[k] = 0;
    for (int i = 0; i < 12; i++) begin
      fall_take_min[i] = 1000;
      fall_take_max[i] = 0;
      fall_clear_min[i] = 1000;
      fall_clear_max[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      rise_reset_min[i] = 1000;
      rise_reset_max[i] = 0;
      rise_leave_min[i] = 1000;
      rise_leave_max[i] = 0;
    end
    for (int d = 0; d < 3; d++) off_edge[d] = 0;

    // start up
    @(posedge apb_clk);
    watching = 1;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1;
    for (int m = 0; m < 4; m++) rx_rst_n[m] = 1;
    core_rst_n = 1;
    for (int m = 0; m < 4; m++) begin
      count = 0;
      while (!rx_running[m] && count < 4000) begin
        @(posedge core_clk);
        count++;
      end
      if (!rx_running[m]) fail($sformatf("module %0d: rx side not running after start up", m));
    end
    count = 0;
    error = 1;
    while (error && count < RECOVERY_BOUND) begin
      transfer(KIND_READ_ID, error);
      count++;
    end
    apb_idle(1);
    if (error) fail("apb transfers still end with an error after start up");

    // apb_rst_n falls at each phase, with the stream in each of its phases
    for (int i = 0; i < 12; i++) begin
      for (int target = PHASE_IDLE; target <= PHASE_RESPONSE; target++) begin
        for (int skip = 0; skip < 2; skip++) apb_fall_run(i, target, skip);
      end
    end

    // apb_rst_n rises at each phase, one transfer a cycle later each time
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < SETUP_CYCLES; n++) apb_rise_run(i, n);
    end

    // rx resets
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 11; i++) rx_run(m, i);
    end

    // core resets change at core_clk edges too, and the apb side recovers from them
    for (int i = 0; i < 4; i++) begin
      @(posedge core_clk);
      #(CORE_OFFSETS[i]);
      core_rst_n = 0;
      #(40000 + CORE_OFFSETS[3 - i]);
      core_rst_n = 1;
      count = 0;
      error = 1;
      while (error && count < RECOVERY_BOUND) begin
        transfer(KIND_READ_ID, error);
        count++;
      end
      apb_idle(1);
      if (error) fail("apb transfers still end with an error after a core reset");
    end

    // coverage of the sweep
    for (int k = PHASE_SETUP; k <= PHASE_RESPONSE; k++) begin
      if (block_phase_hits[k] == 0) fail($sformatf("apb side never took its reset in transfer phase %0d", k));
    end
    for (int m = 0; m < 4; m++) begin
      if (rx_mid_flit[m] == 0) fail($sformatf("module %0d never took its rx reset in the middle of a flit", m));
    end

    // measurements
    $display("transfers: %0d, %0d without an error, %0d with an error", transfers, transfers_ok, transfers_error);
    $display("changes between clock edges: apb %0d, core %0d, rx %0d", off_edge[0], off_edge[1], off_edge[2]);
    $display("transfer failures: not complete %0d, previous access again %0d, performed twice %0d, other core access %0d",
             transfer_hangs, previous_again, performed_twice, wrong_accesses);
    $display("apb reset taken with the apb side in setup %0d, access %0d, response %0d, idle %0d",
             block_phase_hits[PHASE_SETUP], block_phase_hits[PHASE_ACCESS], block_phase_hits[PHASE_RESPONSE], block_phase_hits[PHASE_IDLE]);
    $display("apb_rst_n fall, ps after an apb_clk rising edge, and the rising edges after it at which the apb side samples");
    for (int i = 0; i < 12; i++) begin
      $display("  %4d ps: hold high at edge %s, apb_clear high at edge %s", APB_OFFSETS[i],
               span(fall_take_min[i], fall_take_max[i]), span(fall_clear_min[i], fall_clear_max[i]));
    end
    $display("apb_rst_n rise, ps after an apb_clk rising edge, and the rising edges after it at which the apb side samples");
    for (int i = 0; i < 8; i++) begin
      $display("  %4d ps: apb_srst_n high at edge %s, hold low at edge %s", RISE_OFFSETS[i],
               span(rise_reset_min[i], rise_reset_max[i]), span(rise_leave_min[i], rise_leave_max[i]));
    end
    $display("apb_rst_n rise: transfer with its setup taken at the end of cycle 0 (the cycle of the rise) to %0d, E for an error", SETUP_CYCLES - 1);
    for (int i = 0; i < 8; i++) begin
      line = "";
      for (int n = 0; n < SETUP_CYCLES; n++) line = {line, rise_errors[i][n] ? " E" : " ."};
      $display("  %4d ps:%s", RISE_OFFSETS[i], line);
    end
    $display("rx_rst<m>_n at %0d phases, and the rx_clk rising edges after the fall and after the rise at which u_rx_slots samples", 11);
    for (int m = 0; m < 4; m++) begin
      $display("  module %0d: srst_n low at edge %s (%0d in a flit), srst_n high at edge %s, running by edge %0d, first commit by edge %0d",
               m, span(rx_take_min[m], rx_take_max[m]), rx_mid_flit[m], span(rx_leave_min[m], rx_leave_max[m]), rx_run_max[m], rx_commit_max[m]);
    end

    if (errors == 0) begin
      $display("PASS reset_edges");
      $finish;
    end else begin
      $display("FAIL reset_edges (%0d errors, first: %s)", errors, first_error);
      $stop;
    end
  end

  initial begin
    #200us;
    $display("FAIL reset_edges (watchdog)");
    $stop;
  end

endmodule
