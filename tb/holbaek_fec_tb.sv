`timescale 1ns/1ps

module holbaek_fec_tb;

  import holbaek_tb_pkg::*;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [31:0] ID_VALUE = 32'h4846_4543;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0100;
  localparam int CORE_RESET_NS = 40;
  localparam int RESUME_CYCLES = 1000;
  localparam int LINK_UP_CYCLES = 4000;
  localparam int STEADY_SKIP = 16;
  // rising core_clk edges from the fall of core_rst_n to the ports' reset, and from its rise to phy_tx_valid
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES = 10;

  // clocks and resets

  real apb_period = 10.0;
  // last edge of every clock, core_clk first
  real last_edge [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  bit clocks_on = 0;
  bit rx_drift = 1;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic rx_clk [4];
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic rx_rst_n [4];

  initial begin
    for (int m = 0; m < MODULES; m++) begin
      rx_clk[m] = 0;
      rx_rst_n[m] = 0;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2);
      core_clk = !core_clk;
      last_edge[0] = $realtime;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.37);
    forever begin
      #(apb_period / 2);
      apb_clk = !apb_clk;
    end
  end

  // rx_period of zero runs an rx clock at core_period, and rx_shift delays its next rising edge once
  real rx_period [4] = '{0.0, 0.0, 0.0, 0.0};
  real rx_shift [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic real rx_half(int module_index);
    if (rx_period[module_index] > 0.0)
      return rx_period[module_index] / 2;
    return core_period / 2;
  endfunction

  // each rx clock starts at its own phase and runs 1 ps short every few cycles, so the crossings see every phase
  for (genvar m = 0; m < MODULES; m++) begin : g_rx_clock
    initial begin
      int cycle;
      real shift;
      cycle = 0;
      wait (clocks_on);
      #(core_period * (0.23 + 0.19 * m));
      forever begin
        rx_clk[m] = 1;
        last_edge[m + 1] = $realtime;
        #(rx_half(m));
        rx_clk[m] = 0;
        last_edge[m + 1] = $realtime;
        cycle++;
        shift = rx_shift[m];
        rx_shift[m] = 0.0;
        if (shift > 0.0)
          #(shift);
        if (rx_drift && cycle % (3 + 2 * m) == 0)
          #(rx_half(m) - 0.001);
        else
          #(rx_half(m));
      end
    end
  end

  // design

  logic [255:0] phy_rx_data [4];
  logic phy_rx_valid [4];
  logic phy_rx_start [4];
  logic [255:0] phy_tx_data [4];
  logic phy_tx_valid [4];
  logic phy_tx_start [4];
  logic [255:0] adp_tx_data [4];
  logic adp_tx_valid [4];
  logic adp_tx_ready [4];
  logic [255:0] adp_rx_data [4];
  logic adp_rx_valid [4];
  logic adp_rx_ready [4];
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  holbaek_fec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst0_n       (rx_rst_n[0]),
    .rx_rst1_n       (rx_rst_n[1]),
    .rx_rst2_n       (rx_rst_n[2]),
    .rx_rst3_n       (rx_rst_n[3]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .phy_rx0_data    (phy_rx_data[0]),
    .phy_rx0_valid   (phy_rx_valid[0]),
    .phy_rx0_start   (phy_rx_start[0]),
    .phy_rx1_data    (phy_rx_data[1]),
    .phy_rx1_valid   (phy_rx_valid[1]),
    .phy_rx1_start   (phy_rx_start[1]),
    .phy_rx2_data    (phy_rx_data[2]),
    .phy_rx2_valid   (phy_rx_valid[2]),
    .phy_rx2_start   (phy_rx_start[2]),
    .phy_rx3_data    (phy_rx_data[3]),
    .phy_rx3_valid   (phy_rx_valid[3]),
    .phy_rx3_start   (phy_rx_start[3]),
    .phy_tx0_data    (phy_tx_data[0]),
    .phy_tx0_valid   (phy_tx_valid[0]),
    .phy_tx0_start   (phy_tx_start[0]),
    .phy_tx1_data    (phy_tx_data[1]),
    .phy_tx1_valid   (phy_tx_valid[1]),
    .phy_tx1_start   (phy_tx_start[1]),
    .phy_tx2_data    (phy_tx_data[2]),
    .phy_tx2_valid   (phy_tx_valid[2]),
    .phy_tx2_start   (phy_tx_start[2]),
    .phy_tx3_data    (phy_tx_data[3]),
    .phy_tx3_valid   (phy_tx_valid[3]),
    .phy_tx3_start   (phy_tx_start[3]),
    .adp_tx0_data    (adp_tx_data[0]),
    .adp_tx0_valid   (adp_tx_valid[0]),
    .adp_tx0_ready   (adp_tx_ready[0]),
    .adp_tx1_data    (adp_tx_data[1]),
    .adp_tx1_valid   (adp_tx_valid[1]),
    .adp_tx1_ready   (adp_tx_ready[1]),
    .adp_tx2_data    (adp_tx_data[2]),
    .adp_tx2_valid   (adp_tx_valid[2]),
    .adp_tx2_ready   (adp_tx_ready[2]),
    .adp_tx3_data    (adp_tx_data[3]),
    .adp_tx3_valid   (adp_tx_valid[3]),
    .adp_tx3_ready   (adp_tx_ready[3]),
    .adp_rx0_data    (adp_rx_data[0]),
    .adp_rx0_valid   (adp_rx_valid[0]),
    .adp_rx0_ready   (adp_rx_ready[0]),
    .adp_rx1_data    (adp_rx_data[1]),
    .adp_rx1_valid   (adp_rx_valid[1]),
    .adp_rx1_ready   (adp_rx_ready[1]),
    .adp_rx2_data    (adp_rx_data[2]),
    .adp_rx2_valid   (adp_rx_valid[2]),
    .adp_rx2_ready   (adp_rx_ready[2]),
    .adp_rx3_data    (adp_rx_data[3]),
    .adp_rx3_valid   (adp_rx_valid[3]),
    .adp_rx3_ready   (adp_rx_ready[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // far ends and adapter drivers

  for (genvar m = 0; m < MODULES; m++) begin : g_module
    link_partner #(
      .INDEX (m)
    ) u_partner (
      .core_clk     (core_clk),
      .rx_clk       (rx_clk[m]),
      .phy_tx_data  (phy_tx_data[m]),
      .phy_tx_valid (phy_tx_valid[m]),
      .phy_tx_start (phy_tx_start[m]),
      .phy_rx_data  (phy_rx_data[m]),
      .phy_rx_valid (phy_rx_valid[m]),
      .phy_rx_start (phy_rx_start[m])
    );

    adapter_driver #(
      .INDEX (m)
    ) u_adapter (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .adp_tx_data  (adp_tx_data[m]),
      .adp_tx_valid (adp_tx_valid[m]),
      .adp_tx_ready (adp_tx_ready[m]),
      .adp_rx_data  (adp_rx_data[m]),
      .adp_rx_valid (adp_rx_valid[m]),
      .adp_rx_ready (adp_rx_ready[m])
    );
  end

  // data frames as the dut sends them, for the directed cases

  frame_t tx_frame [4];
  frame_t tx_last_frame [4];
  int tx_frame_beats [4];
  bit [31:0] tx_seq_tag [4][64];
  int tx_data_starts [4];
  int tx_data_done [4];
  bit [5:0] tx_last_seq [4];

  for (genvar m = 0; m < MODULES; m++) begin : g_tx_watch
    initial begin
      tx_frame_beats[m] = 9;
      tx_data_starts[m] = 0;
      tx_data_done[m] = 0;
    end

    always @(negedge core_clk) begin
      if (phy_tx_valid[m] && phy_tx_start[m]) begin
        tx_frame_beats[m] = phy_tx_data[m][1:0] == 2'(TYPE_DATA) ? 0 : 9;
        if (tx_frame_beats[m] == 0) begin
          tx_seq_tag[m][phy_tx_data[m][7:2]] = phy_tx_data[m][47:16];
          tx_last_seq[m] = phy_tx_data[m][7:2];
          tx_data_starts[m]++;
        end
      end
      if (phy_tx_valid[m] && tx_frame_beats[m] < 9) begin
        tx_frame[m][256 * tx_frame_beats[m] +: 256] = phy_tx_data[m];
        tx_frame_beats[m]++;
        if (tx_frame_beats[m] == 9) begin
          tx_last_frame[m] = tx_frame[m];
          tx_data_done[m]++;
        end
      end
    end
  end

  // helpers

  function automatic int plus_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  function automatic bit [11:0] counter_address(int kind, int module_index);
    return 12'(12'h010 + 12'h010 * module_index + 12'h004 * kind);
  endfunction

  function automatic string counter_name(int kind, int module_index);
    string names [4];
    names = '{"CORRECTED", "UNCORRECTABLE", "REPLAY_REQUESTS", "REPLAYS"};
    return $sformatf("%s%0d", names[kind], module_index);
  endfunction

  // resets

  task automatic core_reset_assert();
    core_rst_n = 0;
    dut_in_reset = 1;
    dut_resets++;
    sb_mark_loss_all();
    for (int m = 0; m < MODULES; m++) begin
      dut_init_allowed[m] = 1;
      dut_in_init[m] = 1;
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    dut_in_reset = 0;
    for (int m = 0; m < MODULES; m++)
      sb_mark_stale(TO_ADAPTER, m);
    dut_release_time = $realtime;
    dut_flush_until = $realtime + DEFAULT_TIMEOUT * core_period;
  endtask

  task automatic core_reset_pulse(real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic far_reset_pulse(int module_index, int length);
    far_reset[module_index] = 1;
    dut_init_allowed[module_index] = 1;
    sb_mark_loss(TO_FAR, module_index);
    sb_mark_loss(TO_ADAPTER, module_index);
    cycles(length);
    far_reset[module_index] = 0;
  endtask

  task automatic rx_reset_pulse(int module_index);
    rx_rst_n[module_index] = 0;
    repeat (4) @(posedge rx_clk[module_index]);
    #(core_period * 0.3);
    rx_rst_n[module_index] = 1;
    // the far end starts a frame in the first rx cycle after the reset
    cmd_cut_far_frame[module_index]++;
  endtask

  task automatic apb_reset_pulse(int apb_length);
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    #(apb_length * apb_period);
    apb_rst_n = 1;
  endtask

  task automatic power_on();
    defaults();
    core_reset_assert();
    apb_rst_n = 0;
    clocks_on = 1;
    #(30.0);
    for (int m = 0; m < MODULES; m++)
      rx_rst_n[m] = 1;
    #(30.0);
    apb_rst_n = 1;
    core_reset_release();
    for (int m = 0; m < MODULES; m++)
      far_reset[m] = 0;
  endtask

  // apb master

  // the master drives on the falling edge and samples pready on the rising edge
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waited);
    rdata = 0;
    error = 1;
    waited = 0;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      waited = -1;
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      waited = -1;
      apb_psel = 0;
      return;
    end
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        waited = -1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if (waited == 0)
          fail($sformatf("APB access to %h completed with no wait state", address));
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h did not complete in 400 cycles", address));
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata, output bit error);
    int waited;
    apb_access(0, address, 0, rdata, error, waited);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata, output bit error);
    bit [31:0] rdata;
    int waited;
    apb_access(1, address, wdata, rdata, error, waited);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error)
      fail($sformatf("APB read of %s (%h) returned an error", name, address));
    else if ((rdata & mask) != (expected & mask))
      fail($sformatf("APB read of %s returned %h, expected %h", name, rdata, expected));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] wdata, string name);
    bit error;
    apb_write(address, wdata, error);
    if (error)
      fail($sformatf("APB write of %s (%h) returned an error", name, address));
  endtask

  task automatic expect_error(bit write, bit [11:0] address, string what);
    bit [31:0] rdata;
    bit error;
    int waited;
    apb_access(write, address, 32'hA5A5_5A5A, rdata, error, waited);
    if (!error)
      fail($sformatf("APB %s of %h (%s) completed without pslverr", write ? "write" : "read", address, what));
    if (!write && rdata != 0)
      fail($sformatf("APB read of %h (%s) returned %h, not zero", address, what, rdata));
  endtask

  // the apb side holds the crossing for four cycles after a core reset, so a first access errors
  task automatic read_after_core_reset(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] rdata;
    bit error;
    int waited;
    apb_access(0, address, 0, rdata, error, waited);
    if (waited < 0)
      fail($sformatf("APB read after %s was cut by a reset", what));
    else if (!error || rdata != 0)
      fail($sformatf("APB read of %h in the first cycle after %s: data %h, error %0d; expected an error with zero data",
                     address, what, rdata, error));
    apb_cycles(6);
    expect_read(address, expected, 32'hFFFF_FFFF, $sformatf("register %h after %s", address, what));
  endtask

  // an access right after an apb reset either errors with zero data or sees the expected value
  task automatic read_after_reset(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] rdata;
    bit error;
    int waited;
    apb_access(0, address, 0, rdata, error, waited);
    if (waited < 0)
      fail($sformatf("APB read after %s was cut by a reset", what));
    else if (error && rdata != 0)
      fail($sformatf("APB read of %h right after %s: error with data %h", address, what, rdata));
    else if (!error && rdata != expected)
      fail($sformatf("APB read of %h right after %s returned %h, expected %h", address, what, rdata, expected));
  endtask

  task automatic read_counter(int kind, int module_index, output bit [31:0] value);
    bit error;
    apb_read(counter_address(kind, module_index), value, error);
    if (error)
      fail($sformatf("APB read of %s returned an error", counter_name(kind, module_index)));
  endtask

  task automatic expect_counter(int kind, int module_index, int expected);
    bit [31:0] value;
    read_counter(kind, module_index, value);
    if (value != 32'(expected))
      fail($sformatf("%s is %0d, expected %0d (%0d of them in NOP and init flits since the start)",
                     counter_name(kind, module_index), value, expected, injected_corrected_control[module_index]));
  endtask

  task automatic clear_counters();
    for (int m = 0; m < MODULES; m++)
      for (int kind = 0; kind < 4; kind++)
        expect_write(counter_address(kind, m), 32'hFFFF_FFFF, counter_name(kind, m));
  endtask

  // status nibble of a module: [0] active, [1] peer confirmed, [2] replay in progress, [3] waiting
  task automatic read_status(output bit [31:0] value);
    bit error;
    apb_read(ADDRESS_STATUS, value, error);
    if (error)
      fail("APB read of STATUS returned an error");
  endtask

  // link and traffic

  function automatic bit link_up(int module_index);
    return far_confirmed[module_index] && !dut_in_init[module_index];
  endfunction

  task automatic wait_link(int limit);
    int waited;
    bit all;
    waited = 0;
    all = 0;
    while (!all && waited < limit) begin
      all = 1;
      for (int m = 0; m < MODULES; m++)
        if (!link_up(m))
          all = 0;
      if (!all) begin
        @(posedge core_clk);
        waited++;
      end
    end
    for (int m = 0; m < MODULES; m++)
      if (!link_up(m))
        fail($sformatf("module %0d: link not up %0d cycles after the last reset", m, limit));
    cycles(30);
    for (int m = 0; m < MODULES; m++)
      dut_init_allowed[m] = 0;
  endtask

  task automatic start_traffic(int flits);
    for (int m = 0; m < MODULES; m++) begin
      drv_tx_limit[m] = drv_tx_started[m] + flits;
      drv_tx_enable[m] = 1;
      far_source_limit[m] = far_source_count[m] + flits;
      far_source_on[m] = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int m = 0; m < MODULES; m++) begin
      drv_tx_enable[m] = 0;
      far_source_on[m] = 0;
    end
  endtask

  function automatic int owed_total();
    int total;
    total = 0;
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        total += sb_owed(d, m);
    return total;
  endfunction

  task automatic wait_owed_zero(int limit, string what);
    int waited;
    waited = 0;
    while (owed_total() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        if (sb_owed(d, m) > 0)
          fail($sformatf("module %0d %s: %0d accepted flits not delivered %0d cycles %s",
                         m, direction_name(d), sb_owed(d, m), limit, what));
  endtask

  // every flit accepted so far arrives within limit cycles, while traffic goes on
  task automatic wait_settled(int limit, string what);
    int target [2][4];
    int waited;
    bit done;
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        target[d][m] = sb_pushed[d][m];
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int d = 0; d < 2; d++)
        for (int m = 0; m < MODULES; m++)
          if (sb_head[d][m] < target[d][m] && sb_loss_upto[d][m] < target[d][m])
            done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        if (sb_head[d][m] < target[d][m] && sb_loss_upto[d][m] < target[d][m])
          fail($sformatf("module %0d %s: %0d accepted flits not delivered %0d cycles %s",
                         m, direction_name(d), target[d][m] - sb_head[d][m], limit, what));
  endtask

  task automatic drain(int limit);
    stop_traffic();
    wait_owed_zero(limit, "after the traffic stopped");
  endtask

  task automatic wait_flow(int flits, int limit, string what);
    int start [2][4];
    int waited;
    bit done;
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        start[d][m] = sb_delivered[d][m];
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int d = 0; d < 2; d++)
        for (int m = 0; m < MODULES; m++)
          if (sb_delivered[d][m] < start[d][m] + flits)
            done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        if (sb_delivered[d][m] < start[d][m] + flits)
          fail($sformatf("module %0d %s: only %0d flits delivered in %0d cycles %s",
                         m, direction_name(d), sb_delivered[d][m] - start[d][m], limit, what));
  endtask

  task automatic errors_off();
    for (int m = 0; m < MODULES; m++) begin
      rx_correctable_permille[m] = 0;
      rx_uncorrectable_permille[m] = 0;
      rx_lost_permille[m] = 0;
      rx_cut_permille[m] = 0;
      tx_correctable_permille[m] = 0;
      tx_uncorrectable_permille[m] = 0;
      tx_lost_permille[m] = 0;
    end
  endtask

  function automatic void clear_times();
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        sb_time[d][m].delete();
  endfunction

  task automatic print_figures(bit throughput, bit decode, bit replay);
    real worst;
    real rate;
    int latency;
    int count;
    if (throughput) begin
      worst = 0.0;
      for (int d = 0; d < 2; d++)
        for (int m = 0; m < MODULES; m++) begin
          count = sb_time[d][m].size();
          if (count < STEADY_SKIP + 10) begin
            fail($sformatf("module %0d %s: %0d flits delivered, too few to measure throughput", m, direction_name(d), count));
            continue;
          end
          rate = (sb_time[d][m][count - 1] - sb_time[d][m][STEADY_SKIP]) / (count - 1 - STEADY_SKIP) / core_period;
          $display("module %0d %s: %0.3f cycles per flit over %0d flits", m, direction_name(d), rate, count - STEADY_SKIP);
          if (rate > worst)
            worst = rate;
        end
      $display("FIGURE cycles_per_flit %0.2f", worst);
    end
    if (decode) begin
      latency = 0;
      for (int m = 0; m < MODULES; m++) begin
        if (decode_samples[m] == 0)
          fail($sformatf("module %0d: no flit gave a decode latency", m));
        $display("module %0d: decode latency at most %0d cycles over %0d flits", m, decode_latency_max[m], decode_samples[m]);
        if (decode_latency_max[m] > latency)
          latency = decode_latency_max[m];
      end
      $display("FIGURE decode_latency_cycles %0d", latency);
    end
    if (replay) begin
      latency = 0;
      for (int m = 0; m < MODULES; m++) begin
        if (replay_samples[m] == 0)
          fail($sformatf("module %0d: no replay gave a replay latency", m));
        $display("module %0d: replay latency at most %0d cycles over %0d replays", m, replay_latency_max[m], replay_samples[m]);
        if (replay_latency_max[m] > latency)
          latency = replay_latency_max[m];
      end
      $display("FIGURE replay_latency_cycles %0d", latency);
    end
  endtask

  task automatic finish_run();
    for (int m = 0; m < MODULES; m++)
      $display("module %0d: %0d/%0d flits to the far end, %0d/%0d to the adapter (delivered/accepted), %0d and %0d lost to link resets, %0d dut frames, %0d cut",
               m, sb_delivered[TO_FAR][m], sb_pushed[TO_FAR][m], sb_delivered[TO_ADAPTER][m], sb_pushed[TO_ADAPTER][m],
               sb_lost[TO_FAR][m], sb_lost[TO_ADAPTER][m], dut_frames[m], dut_cut_frames[m]);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // vectors: the bench encoder and decoder against the reference model's
  task automatic check_vectors();
    flit_t flit;
    flit_t decoded;
    frame_t frame;
    frame_t coded;
    int count;
    int status;
    $readmemh("tests/cases/flit_data.hex", vector_data);
    $readmemh("tests/cases/flit_coded.hex", vector_coded);
    $readmemh("tests/cases/flit_error.hex", vector_error);
    $readmemh("tests/cases/flit_decoded.hex", vector_decoded);
    $readmemh("tests/cases/flit_status.hex", vector_status);
    for (int k = 0; k < VECTOR_FLITS; k++) begin
      for (int b = 0; b < 8; b++)
        flit[256 * b +: 256] = vector_data[8 * k + b];
      for (int b = 0; b < 9; b++)
        coded[256 * b +: 256] = vector_coded[9 * k + b];
      if ($isunknown(flit) || $isunknown(coded) || flit[47:16] != vector_tag(k))
        fail($sformatf("vector file entry %0d is missing or unreadable", k));
      frame = encode_flit(flit);
      if (frame != coded)
        fail($sformatf("vector flit %0d: bench encoder differs from the reference model", k));
      count = decode_frame(coded ^ vector_errors(k), decoded);
      status = count < 0 ? 32 : count;
      for (int b = 0; b < 8; b++)
        if (decoded[256 * b +: 256] != vector_decoded[8 * k + b])
          fail($sformatf("vector flit %0d beat %0d: bench decoder differs from the reference model", k, b));
      if (status != int'(vector_status[k]))
        fail($sformatf("vector flit %0d: bench decoder status %0d, reference model %0d", k, status, vector_status[k]));
      if ((k >= VECTOR_CORRECTABLE) != (count < 0))
        fail($sformatf("vector flit %0d is in the wrong group", k));
    end
  endtask

  // test: workload

  task automatic test_workload();
    int flits;
    flits = plus_int("flits", 240);
    power_on();
    wait_link(LINK_UP_CYCLES);
    clear_times();
    for (int m = 0; m < MODULES; m++) begin
      measure_latency[m] = 1;
      measure_replay[m] = 1;
    end
    start_traffic(flits);
    wait_flow(flits, flits * 9 + 2000, "at full rate");
    drain(2000);
    print_figures(1, 1, 0);
    for (int m = 0; m < MODULES; m++)
      for (int kind = 0; kind < 4; kind++)
        expect_counter(kind, m, 0);
  endtask

  // test: correctable errors

  task automatic test_errors();
    int flits;
    flits = plus_int("flits", 200);
    power_on();
    wait_link(LINK_UP_CYCLES);
    clear_times();
    for (int m = 0; m < MODULES; m++) begin
      measure_latency[m] = 1;
      measure_replay[m] = 1;
      count_errors[m] = 1;
      rx_correctable_permille[m] = 1000;
      rx_burst_permille[m] = 300;
      rx_most_per_codeword[m] = 2;
      far_vector_start[m] = far_source_count[m];
      far_vector_count[m] = VECTOR_CORRECTABLE;
      far_vector_first[m] = 0;
    end
    start_traffic(flits);
    wait_flow(flits, flits * 9 + 2000, "with correctable errors");
    errors_off();
    drain(2000);
    // frames already on the way must reach the counters
    cycles(100);
    print_figures(1, 1, 0);
    for (int m = 0; m < MODULES; m++) begin
      if (injected_corrected[m] == 0)
        fail($sformatf("module %0d: no corrected symbols were injected", m));
      expect_counter(0, m, injected_corrected[m]);
      expect_counter(1, m, 0);
      expect_counter(2, m, 0);
      expect_counter(3, m, 0);
    end
  endtask

  // test: replays in both directions

  task automatic expect_phase_counters(int corrected [4], int uncorrectable [4], int toggles [4], int announced [4]);
    for (int m = 0; m < MODULES; m++) begin
      expect_counter(0, m, injected_corrected[m] - corrected[m]);
      expect_counter(1, m, injected_uncorrectable[m] - uncorrectable[m]);
      expect_counter(2, m, dut_req_toggles[m] - toggles[m]);
      expect_counter(3, m, far_announced[m] - announced[m]);
    end
    clear_counters();
  endtask

  task automatic test_replay();
    int length;
    int corrected [4];
    int uncorrectable [4];
    int toggles [4];
    int announced [4];
    real interval;
    length = plus_int("phase_cycles", 2500);
    power_on();
    wait_link(LINK_UP_CYCLES);
    for (int m = 0; m < MODULES; m++) begin
      measure_replay[m] = 1;
      count_errors[m] = 1;
    end
    start_traffic(1000000);
    cycles(100);

    // phase A: into the dut, with the reference model's uncorrectable flits first
    for (int m = 0; m < MODULES; m++) begin
      corrected[m] = injected_corrected[m];
      uncorrectable[m] = injected_uncorrectable[m];
      toggles[m] = dut_req_toggles[m];
      announced[m] = far_announced[m];
      far_vector_start[m] = far_source_count[m] + 2;
      far_vector_count[m] = VECTOR_FLITS - VECTOR_CORRECTABLE;
      far_vector_first[m] = VECTOR_CORRECTABLE;
      rx_uncorrectable_permille[m] = plus_int("rx_uncorrectable", 30);
      rx_lost_permille[m] = plus_int("rx_lost", 15);
      rx_cut_permille[m] = plus_int("rx_cut", 15);
      rx_correctable_permille[m] = 100;
    end
    cycles(length);
    errors_off();
    cycles(600);
    for (int m = 0; m < MODULES; m++)
      if (injected_uncorrectable[m] == uncorrectable[m])
        fail($sformatf("module %0d: no uncorrectable flit reached the dut", m));
    expect_phase_counters(corrected, uncorrectable, toggles, announced);

    // phase B: out of the dut
    for (int m = 0; m < MODULES; m++) begin
      corrected[m] = injected_corrected[m];
      uncorrectable[m] = injected_uncorrectable[m];
      toggles[m] = dut_req_toggles[m];
      announced[m] = far_announced[m];
      tx_lost_permille[m] = 25;
      tx_uncorrectable_permille[m] = 25;
      tx_correctable_permille[m] = 50;
    end
    cycles(length);
    errors_off();
    cycles(600);
    for (int m = 0; m < MODULES; m++)
      if (far_announced[m] == announced[m])
        fail($sformatf("module %0d: the far end made no replay request", m));
    expect_phase_counters(corrected, uncorrectable, toggles, announced);

    // phase C: corrupted replays and NAK headers, and the replay timer
    expect_write(ADDRESS_CONTROL, 32'd150, "CONTROL");
    expect_read(ADDRESS_CONTROL, 32'd150, 32'h0000_0FFF, "CONTROL");
    for (int m = 0; m < MODULES; m++)
      far_timeout[m] = 150;
    for (int m = 0; m < MODULES; m++) begin
      toggles[m] = dut_req_toggles[m];
      cmd_corrupt_far_replay[m]++;
      cmd_corrupt_far_data[m]++;
    end
    cycles(700);
    for (int m = 0; m < MODULES; m++) begin
      interval = dut_req_toggle_interval[m] / core_period;
      if (dut_req_toggles[m] - toggles[m] != 2)
        fail($sformatf("module %0d: %0d replay requests after a corrupted replay, expected 2", m, dut_req_toggles[m] - toggles[m]));
      else if (interval < 150 - 12 || interval > 150 + 24)
        fail($sformatf("module %0d: the timer repeated the request after %0.1f cycles, replay_timeout is 150", m, interval));
    end
    wait_settled(1500, "after a corrupted replay into the dut");
    for (int m = 0; m < MODULES; m++) begin
      cmd_corrupt_far_nak[m]++;
      cmd_drop_dut_data[m]++;
    end
    cycles(600);
    wait_settled(1500, "after a corrupted NAK into the dut");
    for (int m = 0; m < MODULES; m++) begin
      cmd_corrupt_dut_replay[m]++;
      cmd_drop_dut_data[m]++;
    end
    cycles(700);
    wait_settled(1500, "after a corrupted replay out of the dut");
    for (int m = 0; m < MODULES; m++) begin
      cmd_corrupt_dut_nak[m]++;
      cmd_corrupt_far_data[m]++;
    end
    cycles(700);
    wait_settled(1500, "after a corrupted NAK out of the dut");

    // phase D: everything at once
    for (int m = 0; m < MODULES; m++) begin
      rx_uncorrectable_permille[m] = 20;
      rx_lost_permille[m] = 10;
      rx_cut_permille[m] = 10;
      rx_correctable_permille[m] = 200;
      tx_lost_permille[m] = 15;
      tx_uncorrectable_permille[m] = 15;
    end
    cycles(length);
    errors_off();
    drain(4000);
    expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
    print_figures(0, 0, 1);
  endtask

  // test: adapter receive stalls

  // flit N has a clean header and three bad bytes in codeword 7, and reaches the dut while earlier flits wait for the adapter
  task automatic codeword7_case(int module_index, int delay);
    int sent;
    int lost;
    int target;
    int waited;
    sent = codeword7_sent[module_index];
    lost = sb_lost[TO_ADAPTER][module_index];
    drv_rx_hold[module_index] = 1;
    cycles(delay);
    cmd_codeword7_far_data[module_index]++;
    cycles(300);
    drv_rx_hold[module_index] = 0;
    target = sb_pushed[TO_ADAPTER][module_index];
    waited = 0;
    while (sb_head[TO_ADAPTER][module_index] < target && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (codeword7_sent[module_index] == sent) begin
      fail($sformatf("module %0d: the far end never sent the flit with an uncorrectable codeword 7", module_index));
      return;
    end
    if (!codeword7_nak[module_index])
      fail($sformatf("module %0d: no replay request covering seq %0d after its codeword 7 was uncorrectable", module_index, codeword7_seq[module_index]));
    if (codeword7_armed[module_index])
      fail($sformatf("module %0d: seq %0d with an uncorrectable codeword 7 was never sent again", module_index, codeword7_seq[module_index]));
    if (sb_head[TO_ADAPTER][module_index] <= codeword7_index[module_index] || sb_lost[TO_ADAPTER][module_index] != lost)
      fail($sformatf("module %0d: seq %0d with an uncorrectable codeword 7 was not delivered after the stall", module_index, codeword7_seq[module_index]));
  endtask

  // eight depths four cycles apart within the first four flits of the stall, because from about five flits
  // in the decode buffer is full and the flit is dropped whole before it is decoded
  function automatic int stall_delay(int module_index, int round);
    return 10 + 4 * ((module_index + 4 * round) % 8);
  endfunction

  task automatic test_stalls();
    int pushed [2][4];
    int started [4];
    bit [31:0] uncorrectable [4];
    bit [31:0] value;
    power_on();
    wait_link(LINK_UP_CYCLES);
    start_traffic(1000000);

    for (int m = 0; m < MODULES; m++)
      drv_rx_mode[m] = 1;
    cycles(plus_int("short_cycles", 2500));
    for (int m = 0; m < MODULES; m++)
      drv_rx_mode[m] = 2;
    cycles(plus_int("long_cycles", 3500));
    for (int m = 0; m < MODULES; m++) begin
      drv_rx_mode[m] = 0;
      rx_correctable_permille[m] = 1000;
      rx_every_codeword[m] = 1;
      rx_most_per_codeword[m] = 2;
    end
    cycles(300);

    // one long stall with errors in every codeword
    for (int m = 0; m < MODULES; m++)
      drv_rx_hold[m] = 1;
    cycles(450);
    for (int m = 0; m < MODULES; m++) begin
      drv_rx_hold[m] = 0;
      started[m] = drv_tx_started[m];
      for (int d = 0; d < 2; d++)
        pushed[d][m] = sb_pushed[d][m];
    end
    cycles(RESUME_CYCLES);
    for (int m = 0; m < MODULES; m++) begin
      if (drv_tx_started[m] <= started[m] + 4)
        fail($sformatf("module %0d: transmit did not resume within %0d cycles after the stall", m, RESUME_CYCLES));
      for (int d = 0; d < 2; d++)
        if (sb_head[d][m] < pushed[d][m])
          fail($sformatf("module %0d %s: %0d flits accepted before the stall ended were not delivered %0d cycles after it",
                         m, direction_name(d), pushed[d][m] - sb_head[d][m], RESUME_CYCLES));
    end
    errors_off();

    // an uncorrectable codeword 7 behind a clean header, at eight depths within a stall
    for (int round = 0; round < 2; round++) begin
      cycles(200);
      for (int m = 0; m < MODULES; m++)
        read_counter(1, m, uncorrectable[m]);
      fork
        codeword7_case(0, stall_delay(0, round));
        codeword7_case(1, stall_delay(1, round));
        codeword7_case(2, stall_delay(2, round));
        codeword7_case(3, stall_delay(3, round));
      join

      // a flit that finds no free slot is dropped whole and never counted, so the count shows the decode path was taken
      for (int m = 0; m < MODULES; m++) begin
        read_counter(1, m, value);
        if (value != uncorrectable[m] + 1)
          fail($sformatf("module %0d: the flit with an uncorrectable codeword 7, %0d cycles into the stall of round %0d, was counted %0d times as uncorrectable, expected once",
                         m, stall_delay(m, round), round, value - uncorrectable[m]));
      end
    end
    drain(4000);
  endtask

  // test: NAK positions, idle gaps and valid pauses

  task automatic nak_position_case(int module_index, int offset, int mode);
    int waited;
    int id;
    real target;
    waited = 0;
    while ((sb_owed(TO_FAR, module_index) > 0 || sb_owed(TO_ADAPTER, module_index) > 0) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(30 + 3 * module_index);
    id = far_nak_built_id[module_index];
    if (mode == 0) begin
      // flit A is lost on the way out, and B starts offset cycles before the NAK reaches the dut
      cmd_drop_dut_data[module_index]++;
      drv_not_before[module_index] = 0.0;
      drv_tx_limit[module_index] = drv_tx_started[module_index] + 1;
      waited = 0;
      while (far_nak_built_id[module_index] == id && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (far_nak_built_id[module_index] == id) begin
        fail($sformatf("module %0d: the far end sent no NAK for a lost flit", module_index));
        return;
      end
      drv_not_before[module_index] = far_nak_built_time[module_index] + (hdr_depth_min - offset) * core_period;
      drv_tx_limit[module_index] = drv_tx_limit[module_index] + 1;
    end else begin
      // B follows idle NOPs and a forced NAK reaches the dut offset cycles after B starts
      target = $realtime + 10 * core_period;
      drv_not_before[module_index] = target + (hdr_depth_min - offset) * core_period;
      drv_tx_limit[module_index] = drv_tx_started[module_index] + 1;
      while ($realtime < target)
        @(posedge core_clk);
      cmd_force_request[module_index]++;
      @(posedge core_clk);
      cmd_cut_far_frame[module_index]++;
    end
    waited = 0;
    while ((sb_owed(TO_FAR, module_index) > 0 || drv_tx_started[module_index] < drv_tx_limit[module_index]) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // F is lost on the way out, F+1 starts after the idle NOPs, and the NAK for F comes while F+1 waits after last_beat
  task automatic nak_partial_case(int module_index, int last_beat);
    int waited;
    int id;
    int beats;
    int replays;
    int first;
    waited = 0;
    while (sb_owed(TO_FAR, module_index) > 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(30 + 3 * module_index);
    id = far_nak_built_id[module_index];
    cmd_drop_dut_data[module_index]++;
    drv_gap_mode[module_index] = 0;
    drv_not_before[module_index] = 0.0;
    first = drv_tx_started[module_index];
    drv_tx_limit[module_index] = first + 1;
    waited = 0;
    while (far_nak_built_id[module_index] == id && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (far_nak_built_id[module_index] == id) begin
      fail($sformatf("module %0d: the far end sent no NAK for a lost flit", module_index));
      return;
    end
    watch_flit[module_index].push_back(make_flit(random_tag(TO_FAR, module_index, first)));
    watch_flit[module_index].push_back(make_flit(random_tag(TO_FAR, module_index, first + 1)));
    watch_what[module_index].push_back($sformatf("replay of F after a NAK with beats 0 to %0d of F+1 accepted", last_beat));
    watch_what[module_index].push_back($sformatf("F+1 after the replay, paused after beat %0d", last_beat));

    // the pause holds F+1 partly accepted until well after the NAK reaches the dut
    drv_gap_mode[module_index] = 4;
    drv_pause_beat[module_index] = last_beat;
    drv_pause_cycles[module_index] = 40;
    drv_not_before[module_index] = far_nak_built_time[module_index] + 4 * core_period;
    beats = drv_tx_beats[module_index];
    replays = dut_replayed_frames[module_index];
    drv_tx_limit[module_index] = drv_tx_limit[module_index] + 1;
    waited = 0;
    while (dut_replayed_frames[module_index] == replays && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (dut_replayed_frames[module_index] == replays)
      fail($sformatf("module %0d: no replay of F within 200 cycles of its NAK", module_index));
    else if (drv_tx_beats[module_index] - beats != last_beat + 1)
      fail($sformatf("module %0d: the replay of F began with %0d beats of F+1 accepted, expected %0d, so the NAK missed the pause",
                     module_index, drv_tx_beats[module_index] - beats, last_beat + 1));
    waited = 0;
    while (watch_flit[module_index].size() > 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (watch_flit[module_index].size() > 0)
      fail($sformatf("module %0d: %0d of F and F+1 did not reach the far end after a NAK with beats 0 to %0d of F+1 accepted",
                     module_index, watch_flit[module_index].size(), last_beat));
    watch_flit[module_index].delete();
    watch_what[module_index].delete();
    drv_gap_mode[module_index] = 0;
  endtask

  task automatic wait_watch(int limit, string what);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int m = 0; m < MODULES; m++)
        if (watch_flit[m].size() > 0)
          done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int m = 0; m < MODULES; m++) begin
      if (watch_flit[m].size() > 0)
        fail($sformatf("module %0d: %0d flits with %s did not reach the far end in %0d cycles", m, watch_flit[m].size(), what, limit));
      watch_flit[m].delete();
      watch_what[m].delete();
      drv_gap_mode[m] = 0;
    end
  endtask

  // every flit pauses once, for 1 to 9 cycles after one of beats 0 to 6, with gap idle cycles between flits
  task automatic pause_sweep(int gap);
    int place;
    int length;
    for (int m = 0; m < MODULES; m++) begin
      drv_sweep_first[m] = drv_tx_started[m];
      drv_sweep_gap[m] = gap;
      drv_not_before[m] = 0.0;
      for (int n = 0; n < 63; n++) begin
        sweep_pause(m, n, place, length);
        watch_flit[m].push_back(make_flit(random_tag(TO_FAR, m, drv_tx_started[m] + n)));
        watch_what[m].push_back($sformatf("pause of %0d cycles after beat %0d, %0d idle cycles between flits", length, place, gap));
      end
      drv_gap_mode[m] = 3;
      drv_tx_limit[m] = drv_tx_started[m] + 63;
    end
    wait_watch(63 * (gap + 40) + 500, $sformatf("pauses after every beat and %0d idle cycles between them", gap));
    wait_owed_zero(2000, "after the pause sweep");
  endtask

  task automatic test_nak_positions();
    int cut;
    power_on();
    wait_link(LINK_UP_CYCLES);

    // idle gaps of 0 to 9 cycles, a two-cycle pause after beat 3, gaps in phy_rx valid
    for (int m = 0; m < MODULES; m++) begin
      drv_gap_mode[m] = 2;
      far_gap_permille[m] = 80;
    end
    start_traffic(plus_int("gap_flits", 120));
    wait_flow(plus_int("gap_flits", 120), plus_int("gap_flits", 120) * 16 + 2000, "with idle gaps and pauses");
    drain(2000);
    for (int m = 0; m < MODULES; m++) begin
      drv_gap_mode[m] = 0;
      far_gap_permille[m] = 0;
      far_source_on[m] = 0;
      drv_tx_enable[m] = 1;
      drv_tx_limit[m] = drv_tx_started[m];
      measure_replay[m] = 1;
    end

    // a NAK in every beat position of an accepted flit
    for (int mode = 0; mode < 2; mode++)
      for (int offset = -4; offset <= 22; offset++) begin
        fork
          nak_position_case(0, offset, mode);
          nak_position_case(1, offset, mode);
          nak_position_case(2, offset, mode);
          nak_position_case(3, offset, mode);
        join
      end
    wait_owed_zero(2000, "after the NAK sweep");

    // a NAK for F while beats 0 to k of F+1 wait, k from 0 to 5 on every module
    for (int round = 0; round < 6; round++)
      fork
        nak_partial_case(0, round);
        nak_partial_case(1, (round + 1) % 6);
        nak_partial_case(2, (round + 2) % 6);
        nak_partial_case(3, (round + 3) % 6);
      join
    wait_owed_zero(2000, "after the NAKs with F+1 partly accepted");

    // beats 0 to 3, valid low for two cycles, then beats 4 to 7
    for (int m = 0; m < MODULES; m++) begin
      drv_gap_mode[m] = 4;
      drv_pause_beat[m] = 3;
      drv_pause_cycles[m] = 2;
      drv_not_before[m] = 0.0;
      watch_flit[m].push_back(make_flit(random_tag(TO_FAR, m, drv_tx_started[m])));
      watch_what[m].push_back("pause of 2 cycles after beat 3");
      drv_tx_limit[m] = drv_tx_started[m] + 1;
    end
    wait_watch(400, "a pause of 2 cycles after beat 3");
    pause_sweep(12);
    pause_sweep(0);

    // random pauses, forced NAKs and lost flits together
    for (int m = 0; m < MODULES; m++) begin
      drv_gap_mode[m] = 1;
      tx_lost_permille[m] = 20;
    end
    start_traffic(1000000);
    for (int round = 0; round < plus_int("random_rounds", 40); round++) begin
      int chosen;
      cycles(20 + below(TEST_STREAM, 60));
      chosen = below(TEST_STREAM, 4);
      cmd_force_request[chosen]++;
    end
    errors_off();
    drain(4000);

    cut = 0;
    for (int m = 0; m < MODULES; m++) begin
      $display("module %0d: %0d frames cut, %0d of them flits not yet sent whole and %0d replays, %0d replayed frames",
               m, dut_cut_frames[m], dut_cut_new_frames[m], dut_cut_data_frames[m], dut_replayed_frames[m]);
      cut += dut_cut_new_frames[m];
    end
    if (cut == 0)
      fail("no NAK cut a flit that was not yet sent whole, so resumption was not exercised");
    print_figures(0, 0, 1);
  endtask

  // test: core reset alone

  task automatic test_reset_core();
    int rounds;
    int restarts [4];
    bit [31:0] rdata;
    bit error;
    int waited;
    rounds = plus_int("rounds", 14);
    power_on();
    wait_link(LINK_UP_CYCLES);
    for (int m = 0; m < MODULES; m++)
      drv_gap_mode[m] = 1;
    start_traffic(1000000);
    for (int round = 0; round < rounds; round++) begin
      cycles(200);
      expect_write(ADDRESS_CONTROL, 32'h0000_0123, "CONTROL");
      for (int m = 0; m < MODULES; m++)
        restarts[m] = far_restarts[m];

      // the assertion moves through the rx frame and the phase of each crossing
      waited = far_frame_starts[0];
      wait (far_frame_starts[0] != waited);
      repeat (round % 12) @(posedge rx_clk[0]);
      #(core_period * (0.05 + 0.09 * (round % 10)));
      fork
        core_reset_pulse(CORE_RESET_NS);
        begin
          if (round % 2 == 0) begin
            // an access that meets the reset is answered at once or normally, never stale
            apb_cycles(round % 4 == 0 ? 0 : 1);
            apb_access(0, ADDRESS_ID, 0, rdata, error, waited);
            if (waited >= 0 && !error && rdata != ID_VALUE)
              fail($sformatf("APB read of ID across a core reset returned %h", rdata));
            if (waited >= 0 && error && rdata != 0)
              fail($sformatf("APB read of ID across a core reset: error with data %h", rdata));
          end else begin
            // an access in the first apb cycle after the reset
            #(1.0);
            wait (core_rst_n);
            read_after_core_reset(ADDRESS_CONTROL, CONTROL_RESET, "a core reset");
          end
        end
      join
      if (round % 2 == 0)
        read_after_core_reset(ADDRESS_CONTROL, CONTROL_RESET, "a core reset");
      wait_link(LINK_UP_CYCLES);
      for (int m = 0; m < MODULES; m++)
        if (far_restarts[m] == restarts[m] && dut_init_frames[m] == 0)
          fail($sformatf("module %0d: the link did not restart after a core reset", m));
      wait_flow(8, 1500, "after a core reset");
    end
    drain(4000);
  endtask

  // test: rx reset alone

  task automatic rx_reset_case(int module_index, int offset);
    int frames;
    frames = far_frame_starts[module_index];
    wait (far_frame_starts[module_index] != frames);
    repeat (offset) @(posedge rx_clk[module_index]);
    #(core_period * (0.1 + 0.05 * module_index));
    rx_reset_pulse(module_index);
  endtask

  task automatic test_reset_rx();
    int rounds;
    rounds = plus_int("rounds", 36);
    power_on();
    wait_link(LINK_UP_CYCLES);
    start_traffic(1000000);
    cycles(100);
    for (int round = 0; round < rounds; round++) begin
      fork
        rx_reset_case(0, round % 36);
        rx_reset_case(1, (round + 9) % 36);
        rx_reset_case(2, (round + 18) % 36);
        rx_reset_case(3, (round + 27) % 36);
      join
      cycles(160);
    end

    // flits captured before the reset are delivered after a stall
    for (int m = 0; m < MODULES; m++)
      drv_rx_hold[m] = 1;
    cycles(60);
    for (int m = 0; m < MODULES; m++)
      rx_rst_n[m] = 0;
    repeat (4) @(posedge rx_clk[0]);
    #(core_period * 0.3);
    for (int m = 0; m < MODULES; m++)
      rx_rst_n[m] = 1;
    cycles(100);
    for (int m = 0; m < MODULES; m++)
      drv_rx_hold[m] = 0;
    wait_flow(20, 2000, "after an rx reset during a stall");
    drain(4000);
  endtask

  // test: apb reset alone

  task automatic test_reset_apb();
    bit [31:0] rdata;
    bit error;
    int waited;
    bit [31:0] value;
    bit [31:0] kept;
    power_on();
    wait_link(LINK_UP_CYCLES);
    start_traffic(1000000);
    for (int round = 0; round < 11; round++) begin
      // CONTROL lives in core_clk and must keep its value through an APB reset
      kept = 32'h0000_0200 + 32'(round);
      expect_write(ADDRESS_CONTROL, kept, "CONTROL");
      value = 32'h0000_0100 + 32'(16 * (round + 1));
      fork
        begin
          if (round < 10)
            apb_access(1, ADDRESS_CONTROL, value, rdata, error, waited);
        end
        begin
          if (round < 10) begin
            wait (apb_psel);
            apb_cycles(round);
          end else
            apb_cycles(3);
          #(apb_period * 0.3);
          apb_reset_pulse(4);
        end
      join
      read_after_reset(ADDRESS_ID, ID_VALUE, "an APB reset");
      apb_read(ADDRESS_CONTROL, rdata, error);
      if (error || (rdata != kept && (round == 10 || rdata != value)))
        fail($sformatf("CONTROL after an APB reset reads %h (error %0d), expected %h%s", rdata, error, kept,
                       round == 10 ? "" : $sformatf(" or the cut write's %h", value)));
      expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
      expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
      cycles(300);
      expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL later");
      expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    end
    wait_flow(20, 2000, "after the APB resets");
    drain(4000);
  endtask

  // test: every reset at once

  task automatic test_resets_together();
    bit [31:0] rdata;
    bit error;
    int waited;
    bit stop_apb;
    power_on();
    wait_link(LINK_UP_CYCLES);
    for (int round = 0; round < 3; round++) begin
      for (int m = 0; m < MODULES; m++) begin
        drv_gap_mode[m] = 1;
        drv_rx_mode[m] = plus_int("together_rx_mode", 2);
        rx_correctable_permille[m] = 100;
        rx_uncorrectable_permille[m] = plus_int("rx_uncorrectable", 20);
        rx_lost_permille[m] = plus_int("rx_lost", 10);
        tx_lost_permille[m] = 10;
        tx_uncorrectable_permille[m] = 10;
      end
      start_traffic(1000000);
      stop_apb = 0;
      fork
        while (!stop_apb) begin
          apb_access(below(TEST_STREAM, 2), 12'(4 * below(TEST_STREAM, 20)), 32'h100, rdata, error, waited);
          apb_cycles(below(TEST_STREAM, 3));
        end
        begin
          cycles(300 + below(TEST_STREAM, 600));
          // keep the offset off the core_clk edges, because Verilator 5.046 loses a falling edge for every
          // process waiting on it when a delay started at the rising edge ends exactly on it
          #(core_period * (0.002 + 0.01 * below(TEST_STREAM, 100)));
          stop_apb = 1;
          fork
            core_reset_pulse(CORE_RESET_NS);
            apb_reset_pulse(4);
            for (int m = 0; m < MODULES; m++)
              rx_rst_n[m] = 0;
            if (round == 1)
              far_reset_all(40);
            begin
              #(core_period * 4);
              for (int m = 0; m < MODULES; m++)
                rx_rst_n[m] = 1;
            end
          join
        end
      join
      errors_off();
      for (int m = 0; m < MODULES; m++) begin
        drv_gap_mode[m] = 0;
        drv_rx_mode[m] = 0;
      end
      read_after_reset(ADDRESS_ID, ID_VALUE, "all resets");
      apb_cycles(6);
      expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after all resets");
      wait_link(LINK_UP_CYCLES);
      wait_flow(20, 2000, "after all resets");
      drain(4000);
    end
  endtask

  // test: init handshake at many offsets between the two ends

  task automatic far_reset_all(int length);
    for (int m = 0; m < MODULES; m++) begin
      far_reset[m] = 1;
      dut_init_allowed[m] = 1;
      sb_mark_loss(TO_FAR, m);
      sb_mark_loss(TO_ADAPTER, m);
    end
    cycles(length);
    for (int m = 0; m < MODULES; m++)
      far_reset[m] = 0;
  endtask

  task automatic test_init();
    int offsets [20];
    int offset;
    bit dut_side;
    bit far_side;
    int rounds;
    offsets = '{-700, -300, -256, -200, -120, -40, -10, -3, -1, 0, 1, 4, 12, 33, 90, 180, 255, 262, 350, 800};
    rounds = plus_int("rounds", 22);
    power_on();
    wait_link(LINK_UP_CYCLES);
    for (int round = 0; round < rounds; round++) begin
      // the last two rounds reset one end alone
      offset = offsets[round % 20];
      dut_side = (round % 22) != 21;
      far_side = (round % 22) != 20;
      $display("init round %0d at %0.1f ns: %s", round, $realtime,
               !dut_side ? "far ends alone" : !far_side ? "core alone" : $sformatf("far ends %0d cycles after the core", offset));
      start_traffic(1000000);
      cycles(120 + below(TEST_STREAM, 9));
      // keep the offset off the core_clk edges, because Verilator 5.046 loses a falling edge for every
      // process waiting on it when a delay started at the rising edge ends exactly on it
      #(core_period * (0.002 + 0.01 * below(TEST_STREAM, 100)));
      fork
        begin
          if (far_side && offset < 0)
            cycles(-offset);
          if (dut_side)
            core_reset_pulse(CORE_RESET_NS + (round % 3) * 10);
        end
        begin
          if (dut_side && offset > 0)
            cycles(offset);
          if (far_side)
            far_reset_all(40);
        end
      join
      wait_link(LINK_UP_CYCLES);
      cycles(300);
      drain(3000);
    end
  endtask

  // test: corner cases of the link rules, the receive reset, clock ratios and scan mode

  // waits about delay, and ends at least 11 ps away from the next edge of every clock
  task automatic settle(real delay);
    real target;
    real half;
    real next;
    bit clash;
    target = $realtime + delay;
    for (int tries = 0; tries < 10; tries++) begin
      clash = 0;
      for (int c = 0; c < 5; c++) begin
        half = c == 0 ? core_period / 2 : rx_half(c - 1);
        next = last_edge[c] + half;
        while (next < target - 0.011)
          next += half;
        if (next - target < 0.011)
          clash = 1;
      end
      if (!clash)
        break;
      target += 0.023;
    end
    #(target - $realtime);
  endtask

  task automatic wait_owed_module(int module_index, int limit, string what);
    int waited;
    waited = 0;
    while ((sb_owed(TO_FAR, module_index) > 0 || sb_owed(TO_ADAPTER, module_index) > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    for (int d = 0; d < 2; d++)
      if (sb_owed(d, module_index) > 0)
        fail($sformatf("module %0d %s: %0d accepted flits not delivered %0d cycles %s",
                       module_index, direction_name(d), sb_owed(d, module_index), limit, what));
  endtask

  // the far end sends count new flits, and all of them are delivered
  task automatic far_flits(int module_index, int count, string what);
    int waited;
    far_source_limit[module_index] = far_source_count[module_index] + count;
    far_source_on[module_index] = 1;
    waited = 0;
    while (far_source_count[module_index] < far_source_limit[module_index] && waited < 14 * count + 500) begin
      @(posedge core_clk);
      waited++;
    end
    wait_owed_module(module_index, 1500, what);
    far_source_on[module_index] = 0;
  endtask

  task automatic snapshot_counts(output int corrected [4], output int uncorrectable [4], output int toggles [4], output int announced [4]);
    for (int m = 0; m < MODULES; m++) begin
      corrected[m] = injected_corrected[m];
      uncorrectable[m] = injected_uncorrectable[m];
      toggles[m] = dut_req_toggles[m];
      announced[m] = far_announced[m];
    end
  endtask

  // a duplicate 1 to 32 numbers back is dropped with no replay request, and one 33 back is out of order
  task automatic duplicate_case(int module_index);
    int toggles;
    int behind;
    far_flits(module_index, 40, "before the duplicates");
    cycles(60);
    for (int k = 0; k < 4; k++) begin
      behind = k == 0 ? 1 : k == 1 ? 17 : k == 2 ? WINDOW : WINDOW + 1;
      toggles = dut_req_toggles[module_index];
      far_resend_behind[module_index] = behind;
      cmd_far_resend[module_index]++;
      cycles(120);
      if (behind <= WINDOW && dut_req_toggles[module_index] != toggles)
        fail($sformatf("module %0d: a duplicate %0d numbers back made a replay request", module_index, behind));
      if (behind > WINDOW && dut_req_toggles[module_index] == toggles)
        fail($sformatf("module %0d: a flit %0d numbers back made no replay request", module_index, behind));
    end
    // the next new flit ends the wait
    far_flits(module_index, 2, "after the duplicates");
  endtask

  // the far end's first NAK for a lost flit names a flit outside the window, so only its repeat starts the replay
  task automatic bad_ack_case(int module_index);
    int id;
    int replays;
    int waited;
    id = far_nak_built_id[module_index];
    replays = dut_replayed_frames[module_index];
    cmd_drop_dut_data[module_index]++;
    cmd_far_bad_ack[module_index]++;
    drv_tx_limit[module_index] = drv_tx_started[module_index] + 1;
    waited = 0;
    while (far_nak_built_id[module_index] == id && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (far_nak_built_id[module_index] == id) begin
      fail($sformatf("module %0d: the far end sent no NAK for a lost flit", module_index));
      return;
    end
    cycles(100);
    if (dut_replayed_frames[module_index] != replays)
      fail($sformatf("module %0d: a NAK whose ack is outside the window started a replay", module_index));
    wait_owed_module(module_index, far_timeout[module_index] + 600, "after a NAK outside the window");
    if (dut_replayed_frames[module_index] == replays)
      fail($sformatf("module %0d: the repeated NAK started no replay", module_index));
  endtask

  // the far end stops at a frame boundary, the rx side is reset, and a data flit starts at the given rx edge after the release
  task automatic rx_release_case(int module_index, int edge_index, output bit taken);
    int toggles;
    far_hold[module_index] = 1;
    repeat (12) @(posedge rx_clk[module_index]);
    rx_rst_n[module_index] = 0;
    repeat (30) @(posedge rx_clk[module_index]);
    settle(rx_half(module_index) * 0.6);
    rx_rst_n[module_index] = 1;
    far_source_limit[module_index] = far_source_count[module_index] + 1;
    far_source_on[module_index] = 1;
    repeat (edge_index - 1) @(posedge rx_clk[module_index]);
    settle(rx_half(module_index) * 0.6);
    toggles = dut_req_toggles[module_index];
    far_hold[module_index] = 0;
    cycles(150);
    // a dropped flit shows as a replay request when the next NOP arrives
    taken = dut_req_toggles[module_index] == toggles;
    wait_owed_module(module_index, 1500, "after an rx reset");
    far_source_on[module_index] = 0;
  endtask

  task automatic rx_release_expect(int module_index, int edge_index, bit expected);
    bit taken;
    rx_release_case(module_index, edge_index, taken);
    if (taken != expected)
      fail($sformatf("module %0d: a flit starting at rx edge %0d after the release of rx_rst_n was %s", module_index, edge_index,
                     taken ? "taken, before the permit handshake can have passed" : "dropped"));
  endtask

  // every flit still arrives with each rx clock at its own multiple of core_period. Clocks no faster than
  // core_clk drop nothing, and one at 0.8 brings flits faster than the dispatcher takes them, so some are
  // dropped and replayed
  task automatic clock_ratio_case(real ratio [4]);
    int toggles [4];
    for (int m = 0; m < MODULES; m++) begin
      toggles[m] = dut_req_toggles[m];
      rx_period[m] = core_period * ratio[m];
    end
    start_traffic(1000000);
    cycles(1200);
    stop_traffic();
    wait_owed_zero(4000, "with the rx clocks at their own rates");
    for (int m = 0; m < MODULES; m++) begin
      rx_period[m] = 0.0;
      $display("module %0d: %0d replay requests with the rx clock at %0.2f core periods", m, dut_req_toggles[m] - toggles[m], ratio[m]);
      if (ratio[m] >= 1.0 && dut_req_toggles[m] != toggles[m])
        fail($sformatf("module %0d: %0d replay requests with the rx clock at %0.2f core periods", m, dut_req_toggles[m] - toggles[m], ratio[m]));
      if (ratio[m] <= 0.8 && dut_req_toggles[m] == toggles[m])
        fail($sformatf("module %0d: no flit was dropped with the rx clock at %0.2f core periods", m, ratio[m]));
    end
    cycles(100);
  endtask

  // rising core_clk edges from each edge of core_rst_n to the ports' response, with the far ends reset too.
  // phy_tx_valid is reset by the partition's pipeline and adp_tx_ready by the module's, so their falls
  // show the depth of each
  task automatic reset_edges(bit scan, output int valid_fall [4], output int ready_fall [4], output int valid_rise [4]);
    string mode;
    mode = scan ? " in scan mode" : "";
    for (int m = 0; m < MODULES; m++) begin
      valid_fall[m] = -1;
      ready_fall[m] = -1;
      valid_rise[m] = -1;
      if (!phy_tx_valid[m] || !adp_tx_ready[m])
        fail($sformatf("module %0d: phy_tx_valid %0d and adp_tx_ready %0d before a core reset, so its timing cannot be measured",
                       m, phy_tx_valid[m], adp_tx_ready[m]));
    end
    @(posedge core_clk);
    settle(core_period * 0.3);
    scan_mode = scan;
    fork
      core_reset_pulse(CORE_RESET_NS);
      far_reset_all(40);
      begin
        for (int n = 1; n <= 8; n++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          for (int m = 0; m < MODULES; m++) begin
            if (valid_fall[m] < 0 && !phy_tx_valid[m])
              valid_fall[m] = n;
            if (ready_fall[m] < 0 && !adp_tx_ready[m])
              ready_fall[m] = n;
          end
        end
        wait (core_rst_n == 1);
        for (int n = 1; n <= 40; n++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          for (int m = 0; m < MODULES; m++)
            if (valid_rise[m] < 0 && phy_tx_valid[m])
              valid_rise[m] = n;
        end
      end
    join
    scan_mode = 0;
    for (int m = 0; m < MODULES; m++) begin
      $display("module %0d%s: phy_tx_valid low from edge %0d and adp_tx_ready from edge %0d after core_rst_n falls, phy_tx_valid high from edge %0d after it rises",
               m, mode, valid_fall[m], ready_fall[m], valid_rise[m]);
      if (valid_fall[m] != RESET_ENTRY_EDGES || ready_fall[m] != RESET_ENTRY_EDGES)
        fail($sformatf("module %0d%s: phy_tx_valid fell at edge %0d and adp_tx_ready at edge %0d after core_rst_n fell, expected both at edge %0d",
                       m, mode, valid_fall[m], ready_fall[m], RESET_ENTRY_EDGES));
      if (valid_rise[m] != (scan ? RESET_EXIT_EDGES - 2 : RESET_EXIT_EDGES))
        fail($sformatf("module %0d%s: phy_tx_valid rose at edge %0d after core_rst_n rose, expected edge %0d",
                       m, mode, valid_rise[m], scan ? RESET_EXIT_EDGES - 2 : RESET_EXIT_EDGES));
    end
  endtask

  // a flit that arrives in scan mode and is read after it reads what the decode buffer held before
  task automatic scan_decode_hold();
    bit [31:0] tags [4];
    flit_t sent;
    flit_t got;
    int same;
    int first;
    int waited;
    bit done;
    for (int m = 0; m < MODULES; m++)
      far_hold[m] = 1;
    cycles(80);
    for (int m = 0; m < MODULES; m++) begin
      tags[m] = random_tag(TO_ADAPTER, m, far_source_count[m]);
      far_source_limit[m] = far_source_count[m] + 1;
      far_source_on[m] = 1;
      drv_rx_capture[m] = 1;
      drv_rx_captured[m].delete();
    end
    scan_mode = 1;
    @(posedge core_clk);
    settle(core_period * 0.3);
    for (int m = 0; m < MODULES; m++)
      far_hold[m] = 0;
    // every beat is written by now, and the first read is at least HDR_DEPTH_MIN cycles after the first beat
    cycles(15);
    settle(core_period * 0.3);
    scan_mode = 0;
    waited = 0;
    done = 0;
    while (!done && waited < 300) begin
      done = 1;
      for (int m = 0; m < MODULES; m++)
        if (drv_rx_captured[m].size() == 0)
          done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int m = 0; m < MODULES; m++) begin
      far_source_on[m] = 0;
      drv_rx_capture[m] = 0;
      if (drv_rx_captured[m].size() == 0) begin
        fail($sformatf("module %0d: the flit received in scan mode was not delivered", m));
        continue;
      end
      got = drv_rx_captured[m].pop_front();
      sent = make_flit(tags[m]);
      same = 0;
      first = -1;
      for (int word = 0; word < 32; word++)
        if (word == 0 ? got[63:16] == sent[63:16] : got[64 * word +: 64] == sent[64 * word +: 64]) begin
          same++;
          if (first < 0)
            first = word;
        end
      if (same > 0)
        fail($sformatf("module %0d: %0d of the 32 words of a flit received in scan mode were written to the decode buffer (first beat %0d bank %0d)",
                       m, same, first / 4, first % 4));
      sb_deliver(TO_ADAPTER, m, tags[m], $realtime);
      drv_rx_captured[m].delete();
    end
  endtask

  // a flit written before scan mode and read in it leaves with what the decode buffer's read port held, not its own beats
  task automatic scan_read_hold();
    bit [31:0] tags [4];
    flit_t sent;
    flit_t got;
    int same;
    int waited;
    bit done;
    for (int m = 0; m < MODULES; m++)
      far_hold[m] = 1;
    cycles(80);
    for (int m = 0; m < MODULES; m++) begin
      tags[m] = random_tag(TO_ADAPTER, m, far_source_count[m]);
      far_source_limit[m] = far_source_count[m] + 1;
      far_source_on[m] = 1;
      drv_rx_capture[m] = 1;
      drv_rx_captured[m].delete();
    end
    @(posedge core_clk);
    settle(core_period * 0.3);
    for (int m = 0; m < MODULES; m++)
      far_hold[m] = 0;
    // the last beat is written about 12 cycles after the release and the first read comes after HDR_DEPTH_MIN cycles
    cycles(17);
    settle(core_period * 0.3);
    scan_mode = 1;
    cycles(45);
    settle(core_period * 0.3);
    scan_mode = 0;
    waited = 0;
    done = 0;
    while (!done && waited < 300) begin
      done = 1;
      for (int m = 0; m < MODULES; m++)
        if (drv_rx_captured[m].size() == 0)
          done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int m = 0; m < MODULES; m++) begin
      far_source_on[m] = 0;
      drv_rx_capture[m] = 0;
      if (drv_rx_captured[m].size() == 0) begin
        fail($sformatf("module %0d: the flit read in scan mode was not delivered", m));
        continue;
      end
      got = drv_rx_captured[m].pop_front();
      sent = make_flit(tags[m]);
      same = 0;
      for (int word = 0; word < 32; word++)
        if (word == 0 ? got[63:16] == sent[63:16] : got[64 * word +: 64] == sent[64 * word +: 64])
          same++;
      if (same > 0)
        fail($sformatf("module %0d: %0d of the 32 words of a flit read in scan mode came out of the decode buffer, whose read port scan mode holds", m, same));
      sb_deliver(TO_ADAPTER, m, tags[m], $realtime);
      drv_rx_captured[m].delete();
    end
  endtask

  // a flit first sent in scan mode is not stored, so its replay reads the flit 32 numbers before
  task automatic scan_replay_hold();
    int starts [4];
    int done_count [4];
    bit [5:0] seq [4];
    bit [31:0] old_tag [4];
    int waited;
    bit done;
    flit_t old_flit;
    for (int m = 0; m < MODULES; m++) begin
      starts[m] = tx_data_starts[m];
      far_lenient[m] = 1;
      cmd_drop_dut_data[m]++;
    end
    scan_mode = 1;
    for (int m = 0; m < MODULES; m++) begin
      drv_tx_limit[m] = drv_tx_started[m] + 1;
      drv_tx_enable[m] = 1;
    end
    waited = 0;
    done = 0;
    while (!done && waited < 200) begin
      done = 1;
      for (int m = 0; m < MODULES; m++)
        if (tx_data_starts[m] == starts[m])
          done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int m = 0; m < MODULES; m++) begin
      seq[m] = tx_last_seq[m];
      old_tag[m] = tx_seq_tag[m][6'(seq[m] + 32)];
    end
    // the last beat reaches phy_tx four cycles after its write
    cycles(10);
    settle(core_period * 0.3);
    scan_mode = 0;
    for (int m = 0; m < MODULES; m++) begin
      if (tx_data_starts[m] == starts[m])
        fail($sformatf("module %0d: no data frame in scan mode", m));
      done_count[m] = tx_data_done[m];
    end
    waited = 0;
    done = 0;
    while (!done && waited < 300) begin
      done = 1;
      for (int m = 0; m < MODULES; m++)
        if (tx_data_done[m] == done_count[m])
          done = 0;
      @(posedge core_clk);
      waited++;
    end
    for (int m = 0; m < MODULES; m++) begin
      if (tx_data_done[m] == done_count[m]) begin
        fail($sformatf("module %0d: no replay after a flit sent in scan mode was lost", m));
        continue;
      end
      old_flit = make_flit(old_tag[m]);
      if (tx_last_frame[m][7:0] != {6'(seq[m] + 32), 2'(TYPE_DATA)} || tx_last_frame[m][2047:16] != old_flit[2047:16])
        fail($sformatf("module %0d: the replay of seq %0d, first sent in scan mode, carries seq %0d tag %h, not seq %0d tag %h that the memory held",
                       m, seq[m], tx_last_frame[m][7:2], tx_last_frame[m][47:16], 6'(seq[m] + 32), old_tag[m]));
    end
  endtask

  // outside resets every mapped access crosses to core_clk and back in the same number of apb_clk cycles,
  // and an unmapped one is answered by the APB side alone, sooner
  task automatic apb_wait_states();
    bit [31:0] rdata;
    bit error;
    int waited;
    int first;
    bit write;
    bit [11:0] address;
    first = -1;
    for (int k = 0; k < 12; k++) begin
      write = k % 4 == 3;
      address = k % 4 == 0 ? ADDRESS_ID : k % 4 == 1 ? ADDRESS_STATUS : ADDRESS_CONTROL;
      apb_access(write, address, CONTROL_RESET, rdata, error, waited);
      if (error)
        fail($sformatf("APB %s of %h returned an error", write ? "write" : "read", address));
      if (!write && address == ADDRESS_ID && rdata != ID_VALUE)
        fail($sformatf("APB read of ID returned %h", rdata));
      if (!write && address == ADDRESS_CONTROL && rdata != CONTROL_RESET)
        fail($sformatf("APB read of CONTROL returned %h", rdata));
      if (first < 0)
        first = waited;
      else if (waited != first)
        fail($sformatf("APB access %0d to %h took %0d wait states, the first one %0d", k, address, waited, first));
      apb_cycles(k % 3);
    end
    apb_access(0, 12'h00C, 0, rdata, error, waited);
    if (!error || waited >= first)
      fail($sformatf("APB read of an unmapped address: error %0d after %0d wait states, mapped ones take %0d", error, waited, first));
    $display("APB: %0d wait states for a mapped access, %0d for an unmapped one", first, waited);
  endtask

  task automatic test_corners();
    int corrected [4];
    int uncorrectable [4];
    int toggles [4];
    int announced [4];
    int valid_fall [4];
    int ready_fall [4];
    int valid_rise [4];
    power_on();
    wait_link(LINK_UP_CYCLES);
    apb_wait_states();
    clear_counters();

    // link rules
    snapshot_counts(corrected, uncorrectable, toggles, announced);
    fork
      duplicate_case(0);
      duplicate_case(1);
      duplicate_case(2);
      duplicate_case(3);
    join
    expect_phase_counters(corrected, uncorrectable, toggles, announced);
    for (int m = 0; m < MODULES; m++)
      drv_tx_enable[m] = 1;
    snapshot_counts(corrected, uncorrectable, toggles, announced);
    fork
      bad_ack_case(0);
      bad_ack_case(1);
      bad_ack_case(2);
      bad_ack_case(3);
    join
    for (int m = 0; m < MODULES; m++) begin
      expect_counter(2, m, dut_req_toggles[m] - toggles[m]);
      expect_counter(3, m, far_announced[m] - announced[m] - 1);
    end
    clear_counters();
    for (int m = 0; m < MODULES; m++)
      drv_tx_enable[m] = 0;

    // receive reset: the permit handshake lets the rx side take a flit from rx edge 8 after the release, in every phase
    for (int round = 0; round < 3; round++) begin
      for (int m = 0; m < MODULES; m++)
        rx_shift[m] = core_period * 0.173;
      cycles(20);
      fork
        rx_release_expect(0, 7, 0);
        rx_release_expect(1, 7, 0);
        rx_release_expect(2, 7, 0);
        rx_release_expect(3, 7, 0);
      join
      fork
        rx_release_expect(0, 9, 1);
        rx_release_expect(1, 9, 1);
        rx_release_expect(2, 9, 1);
        rx_release_expect(3, 9, 1);
      join
    end

    // rx clocks slower and faster than core_clk, each module at another rate, then the rates swapped
    clock_ratio_case('{1.25, 0.8, 1.03, 0.97});
    clock_ratio_case('{0.8, 1.25, 0.97, 1.03});

    // core reset in functional mode, then 40 flits each way, so that the replay memory holds seq 0 to 39
    reset_edges(0, valid_fall, ready_fall, valid_rise);
    wait_link(LINK_UP_CYCLES);
    start_traffic(40);
    wait_flow(40, 2500, "after a core reset");
    drain(2000);

    // scan mode holds the macros' enables
    scan_decode_hold();
    scan_read_hold();
    scan_replay_hold();

    // scan mode bypasses the reset synchronizers, so the release reaches every module two edges earlier
    wait_link(LINK_UP_CYCLES);
    cycles(20);
    reset_edges(1, valid_fall, ready_fall, valid_rise);
    wait_link(LINK_UP_CYCLES);
    for (int m = 0; m < MODULES; m++)
      far_lenient[m] = 0;
    start_traffic(20);
    wait_flow(20, 2000, "after a core reset in scan mode");
    drain(2000);
  endtask

  // test: registers

  task automatic clear_race(int module_index);
    bit [31:0] value;
    bit error;
    int waited;
    real clear_start;
    real clear_end;
    real read_start;
    int low;
    int high;
    // one corrected byte per frame, so the counter counts frames
    clear_start = $realtime;
    apb_access(1, counter_address(0, module_index), 32'h1, value, error, waited);
    clear_end = $realtime;
    if (error)
      fail("APB clear of a counter returned an error");
    read_start = $realtime;
    apb_access(0, counter_address(0, module_index), 0, value, error, waited);
    // frames whose header surely came between the clear and the read, and those that may have
    low = int'($floor((read_start - clear_end) / (9.0 * core_period))) - 2;
    high = int'($ceil(($realtime - clear_start) / (9.0 * core_period * 0.999))) + 2;
    if (error || int'(value) > high || int'(value) < low)
      fail($sformatf("CORRECTED%0d read %0d after a clear, expected %0d to %0d", module_index, value, low, high));
  endtask

  task automatic test_apb();
    bit [31:0] rdata;
    bit [31:0] status;
    bit error;
    int waited;
    int seen;
    power_on();

    // reset values, read before the link can be up
    read_after_reset(ADDRESS_ID, ID_VALUE, "power-on reset");
    apb_cycles(6);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS at reset");
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL at reset");
    for (int m = 0; m < MODULES; m++)
      for (int kind = 0; kind < 4; kind++)
        expect_counter(kind, m, 0);

    // unmapped addresses and read-only registers
    expect_error(0, 12'h00C, "between STATUS and the counters");
    expect_error(0, 12'h050, "after the counters");
    expect_error(0, 12'hFFC, "top of the space");
    expect_error(0, 12'h002, "unaligned");
    expect_error(0, 12'h011, "unaligned counter");
    expect_error(1, 12'h00C, "between STATUS and the counters");
    expect_error(1, 12'h005, "unaligned CONTROL");
    expect_error(1, 12'h800, "unmapped");
    expect_write(ADDRESS_ID, 32'h0, "ID");
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after writes elsewhere");
    expect_write(ADDRESS_CONTROL, 32'h0000_0ABC, "CONTROL");
    expect_read(ADDRESS_CONTROL, 32'h0000_0ABC, 32'h0000_0FFF, "CONTROL");
    expect_write(ADDRESS_CONTROL, 32'hFFFF_F040, "CONTROL");
    expect_read(ADDRESS_CONTROL, 32'h0000_0040, 32'h0000_0FFF, "CONTROL");
    expect_write(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");

    wait_link(LINK_UP_CYCLES);
    read_status(status);
    for (int m = 0; m < MODULES; m++)
      if (status[4 * m +: 4] != 4'b0011)
        fail($sformatf("STATUS %h: module %0d is not active and confirmed with nothing pending", status, m));

    // every counter counts its own events
    start_traffic(1000000);
    for (int m = 0; m < MODULES; m++) begin
      count_errors[m] = 1;
      rx_correctable_permille[m] = 200;
      rx_uncorrectable_permille[m] = 20 + 10 * m;
    end
    cycles(1500);
    errors_off();
    for (int m = 0; m < MODULES; m++)
      tx_lost_permille[m] = 20 + 10 * m;
    cycles(1500);
    errors_off();
    cycles(600);
    for (int m = 0; m < MODULES; m++) begin
      count_errors[m] = 0;
      expect_counter(0, m, injected_corrected[m]);
      expect_counter(1, m, injected_uncorrectable[m]);
      expect_counter(2, m, dut_req_toggles[m]);
      expect_counter(3, m, far_announced[m]);
      if (injected_uncorrectable[m] == 0 || far_announced[m] == 0)
        fail($sformatf("module %0d: the counter check saw no events", m));
    end
    for (int m = 0; m < MODULES; m++)
      for (int kind = 0; kind < 4; kind++) begin
        expect_write(counter_address(kind, m), 32'(below(TEST_STREAM, 1 << 30)), counter_name(kind, m));
        expect_counter(kind, m, 0);
      end

    // a clear that meets increments
    rx_correctable_permille[1] = 1000;
    rx_single_byte[1] = 1;
    for (int round = 0; round < plus_int("clear_rounds", 12); round++) begin
      cycles(1 + below(TEST_STREAM, 9));
      clear_race(1);
    end
    rx_correctable_permille[1] = 0;
    rx_single_byte[1] = 0;

    // waiting for a replay: every frame into module 1 is lost after a bad one
    cmd_corrupt_far_data[1]++;
    cycles(40);
    rx_lost_permille[1] = 1000;
    cycles(200);
    read_status(status);
    if (status[4 +: 4] != 4'b1011)
      fail($sformatf("STATUS %h: module 1 does not show that it waits for a replay", status));
    rx_lost_permille[1] = 0;
    cycles(600);

    // replay in progress: module 2 fills its window unseen, then replays it
    tx_lost_permille[2] = 1000;
    cycles(500);
    tx_lost_permille[2] = 0;
    seen = 0;
    for (int k = 0; k < 6; k++) begin
      read_status(status);
      if (status[10])
        seen++;
    end
    if (seen == 0)
      fail("STATUS never showed module 2 replaying its window");
    cycles(600);
    read_status(status);
    for (int m = 0; m < MODULES; m++)
      if (status[4 * m +: 4] != 4'b0011)
        fail($sformatf("STATUS %h: module %0d has not settled", status, m));

    // accesses during a core reset finish at once with an error and no effect (every transfer has one wait state)
    fork
      core_reset_pulse(400.0);
      begin
        #(80.0);
        apb_access(0, ADDRESS_ID, 0, rdata, error, waited);
        if (!error || rdata != 0 || waited > 1)
          fail($sformatf("APB read during a core reset: data %h, error %0d, %0d wait cycles", rdata, error, waited));
        apb_access(1, ADDRESS_CONTROL, 32'h0000_0055, rdata, error, waited);
        if (!error || waited > 1)
          fail($sformatf("APB write during a core reset: error %0d, %0d wait cycles", error, waited));
        apb_access(0, counter_address(0, 0), 0, rdata, error, waited);
        if (!error || rdata != 0 || waited > 1)
          fail($sformatf("APB counter read during a core reset: data %h, error %0d, %0d wait cycles", rdata, error, waited));
      end
    join
    wait_link(LINK_UP_CYCLES);
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after a write during core reset");

    // an access while the apb side is in reset is answered with an error
    fork
      begin
        apb_rst_n = 0;
        apb_psel = 0;
        apb_penable = 0;
        #(apb_period * 8.5);
        apb_rst_n = 1;
      end
      begin
        #(apb_period * 2.2);
        @(negedge apb_clk);
        apb_psel = 1;
        apb_pwrite = 0;
        apb_paddr = ADDRESS_ID;
        @(negedge apb_clk);
        apb_penable = 1;
        waited = 0;
        forever begin
          @(posedge apb_clk);
          if (apb_pready || waited == 3)
            break;
          waited++;
        end
        if (!apb_pready || !apb_pslverr)
          fail("APB access during an APB reset was not answered with an error");
        @(negedge apb_clk);
        apb_psel = 0;
        apb_penable = 0;
      end
    join
    apb_cycles(4);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an APB reset");
    drain(4000);
  endtask

  // run

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_seed = 32'(plus_int("seed", 1));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    seed_streams();
    verbose = plus_int("verbose", 0);
    hdr_depth_min = plus_int("hdr_depth_min", HDR_DEPTH_MIN);
    trace_module = plus_int("trace_module", 0);
    rx_drift = plus_int("rx_drift", 1) != 0;
    gf_init();
    defaults();
    check_vectors();
    $display("test %s, seed %0d, core period %0.3f ns", test, run_seed, core_period);
    case (test)
      "workload": test_workload();
      "errors": test_errors();
      "replay": test_replay();
      "stalls": test_stalls();
      "nak_positions": test_nak_positions();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_apb": test_reset_apb();
      "resets_together": test_resets_together();
      "init": test_init();
      "apb": test_apb();
      "corners": test_corners();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    int limit_us;
    limit_us = plus_int("watchdog_us", 200);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
