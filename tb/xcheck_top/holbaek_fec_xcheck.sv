`timescale 1ns / 1ps

module holbaek_fec_xcheck;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rx_clk [4];

  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rx_rst_n [4];

  logic [255:0] phy_rx_data [4];
  logic         phy_rx_valid [4];
  logic         phy_rx_start [4];
  logic [255:0] phy_tx_data [4];
  logic         phy_tx_valid [4];
  logic         phy_tx_start [4];
  logic [255:0] adp_tx_data [4];
  logic         adp_tx_valid [4];
  logic         adp_tx_ready [4];
  logic [255:0] adp_rx_data [4];
  logic         adp_rx_valid [4];
  logic         adp_rx_ready [4];

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  initial begin
    for (int m = 0; m < 4; m++) begin
      rx_clk[m] = 1'b0;
      rx_rst_n[m] = 1'b0;
      phy_rx_data[m] = '0;
      phy_rx_valid[m] = 1'b0;
      phy_rx_start[m] = 1'b0;
      adp_tx_data[m] = '0;
      adp_tx_valid[m] = 1'b0;
      adp_rx_ready[m] = 1'b1;
    end
  end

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
    .adp_tx0_data  (adp_tx_data[0]),
    .adp_tx0_valid (adp_tx_valid[0]),
    .adp_tx0_ready (adp_tx_ready[0]),
    .adp_rx0_data  (adp_rx_data[0]),
    .adp_rx0_valid (adp_rx_valid[0]),
    .adp_rx0_ready (adp_rx_ready[0]),
    .phy_rx1_data  (phy_rx_data[1]),
    .phy_rx1_valid (phy_rx_valid[1]),
    .phy_rx1_start (phy_rx_start[1]),
    .phy_tx1_data  (phy_tx_data[1]),
    .phy_tx1_valid (phy_tx_valid[1]),
    .phy_tx1_start (phy_tx_start[1]),
    .adp_tx1_data  (adp_tx_data[1]),
    .adp_tx1_valid (adp_tx_valid[1]),
    .adp_tx1_ready (adp_tx_ready[1]),
    .adp_rx1_data  (adp_rx_data[1]),
    .adp_rx1_valid (adp_rx_valid[1]),
    .adp_rx1_ready (adp_rx_ready[1]),
    .phy_rx2_data  (phy_rx_data[2]),
    .phy_rx2_valid (phy_rx_valid[2]),
    .phy_rx2_start (phy_rx_start[2]),
    .phy_tx2_data  (phy_tx_data[2]),
    .phy_tx2_valid (phy_tx_valid[2]),
    .phy_tx2_start (phy_tx_start[2]),
    .adp_tx2_data  (adp_tx_data[2]),
    .adp_tx2_valid (adp_tx_valid[2]),
    .adp_tx2_ready (adp_tx_ready[2]),
    .adp_rx2_data  (adp_rx_data[2]),
    .adp_rx2_valid (adp_rx_valid[2]),
    .adp_rx2_ready (adp_rx_ready[2]),
    .phy_rx3_data  (phy_rx_data[3]),
    .phy_rx3_valid (phy_rx_valid[3]),
    .phy_rx3_start (phy_rx_start[3]),
    .phy_tx3_data  (phy_tx_data[3]),
    .phy_tx3_valid (phy_tx_valid[3]),
    .phy_tx3_start (phy_tx_start[3]),
    .adp_tx3_data  (adp_tx_data[3]),
    .adp_tx3_valid (adp_tx_valid[3]),
    .adp_tx3_ready (adp_tx_ready[3]),
    .adp_rx3_data  (adp_rx_data[3]),
    .adp_rx3_valid (adp_rx_valid[3]),
    .adp_rx3_ready (adp_rx_ready[3]),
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

  // clocks, rx_clk<m> a fixed fraction of a cycle behind core_clk
  always #0.5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  for (genvar m = 0; m < 4; m++) begin : g_rx_clock
    initial begin
      #(0.15 + 0.1 * m);
      forever
        #0.5 rx_clk[m] = ~rx_clk[m];
    end
  end

  // modules 0 and 1 are each other's far end, and so are 2 and 3
  int corrupted_beats = 0;

  for (genvar m = 0; m < 4; m++) begin : g_link
    always @(negedge rx_clk[m]) begin
      logic [255:0] error;
      error = '0;
      if ($urandom % 12 == 0) begin
        corrupted_beats++;
        repeat (1 + $urandom % 3)
          error[8 * ($urandom % 32) +: 8] = 8'($urandom | 1);
      end

      // now and then three bytes in every codeword, so the flit is uncorrectable
      if ($urandom % 150 == 0) begin
        corrupted_beats++;
        error[191:0] = {24{8'h5a}};
      end
      phy_rx_data[m] <= phy_tx_data[m ^ 1] ^ error;
      phy_rx_valid[m] <= phy_tx_valid[m ^ 1];
      phy_rx_start[m] <= phy_tx_start[m ^ 1];
    end
  end

  // adapters on the falling edge
  // a beat offered at a rising edge was taken if ready was high at the falling edge before it
  bit sending = 1'b0;
  bit tx_ready_before [4];
  int tx_beats [4];
  int rx_beats [4];

  always @(negedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (adp_tx_valid[m] === 1'b1 && tx_ready_before[m])
        tx_beats[m]++;
      if (adp_tx_valid[m] !== 1'b1 || tx_ready_before[m]) begin
        adp_tx_valid[m] = sending && ($urandom % 8 != 0);
        for (int w = 0; w < 8; w++)
          adp_tx_data[m][32 * w +: 32] = $urandom;
      end
      tx_ready_before[m] = (adp_tx_ready[m] === 1'b1);

      adp_rx_ready[m] = ($urandom % 4 != 0);
      if (adp_rx_valid[m] === 1'b1 && adp_rx_ready[m])
        rx_beats[m]++;
    end
  end

  // apb master on the falling edge of apb_clk, paused around an apb reset
  bit apb_running = 1'b0;
  bit apb_busy = 1'b0;
  int apb_transfers = 0;
  int apb_errors = 0;
  int apb_stuck = 0;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_pready === 1'b1) begin
      apb_transfers++;
      if (apb_pslverr === 1'b1)
        apb_errors++;
    end else begin
      apb_stuck++;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // reads of every register, writes of CONTROL and the counters, and unmapped addresses
  initial begin
    forever begin
      @(negedge apb_clk);
      if (apb_running && $urandom % 3 == 0) begin
        case ($urandom % 6)
          0: apb_transfer(1'b0, 12'h000, '0);
          1: apb_transfer(1'b0, 12'h008, '0);
          2: apb_transfer(1'b0, 12'h010 + 12'(4 * ($urandom % 16)), '0);
          3: apb_transfer(1'b1, 12'h004, 32'h0000_0100);
          4: apb_transfer(1'b1, 12'h010 + 12'(4 * ($urandom % 16)), $urandom);
          default: apb_transfer($urandom % 2 == 0, 12'h00c, $urandom);
        endcase
      end
    end
  end

  // control outputs, checked at every falling edge of core_clk from the end of the first reset
  logic [51:0] controls;
  bit          checking = 1'b0;
  bit          unknown_at_start = 1'b0;
  int          unknown_cycles = 0;

  // Icarus evaluates $isunknown of a concatenation only once, so the check reads a net
  assign controls = {phy_tx_valid[0], phy_tx_start[0], adp_tx_ready[0], adp_rx_valid[0],
                     phy_tx_valid[1], phy_tx_start[1], adp_tx_ready[1], adp_rx_valid[1],
                     phy_tx_valid[2], phy_tx_start[2], adp_tx_ready[2], adp_rx_valid[2],
                     phy_tx_valid[3], phy_tx_start[3], adp_tx_ready[3], adp_rx_valid[3],
                     apb_pready, apb_pslverr, apb_prdata};

  // the registers hold x before the first clock edge, which shows that the check can see it
  initial begin
    #0.1;
    unknown_at_start = $isunknown(controls);
  end

  always @(negedge core_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("ERROR %0t: unknown control output", $realtime);
        for (int m = 0; m < 4; m++)
          $display("  module %0d: phy_tx_valid %b phy_tx_start %b adp_tx_ready %b adp_rx_valid %b",
                   m, phy_tx_valid[m], phy_tx_start[m], adp_tx_ready[m], adp_rx_valid[m]);
        $display("  apb_pready %b apb_pslverr %b apb_prdata %h", apb_pready, apb_pslverr, apb_prdata);
      end
    end
  end

  // resets at their minimum lengths and longer, then resets of each kind in traffic
  initial begin
    #45;
    for (int m = 0; m < 4; m++)
      rx_rst_n[m] = 1'b1;
    #15;
    apb_rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    checking = 1'b1;
    apb_running = 1'b1;
    sending = 1'b1;

    // the link flushes for one replay timeout (256 cycles) before its init
    repeat (700)
      @(negedge core_clk);

    rx_rst_n[1] = 1'b0;
    repeat (5)
      @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    repeat (250)
      @(negedge core_clk);

    // no transfer may be open when the apb side is reset
    apb_running = 1'b0;
    wait (!apb_busy);
    apb_rst_n = 1'b0;
    #45;
    apb_rst_n = 1'b1;
    apb_running = 1'b1;
    repeat (100)
      @(negedge core_clk);

    core_rst_n = 1'b0;
    #45;
    core_rst_n = 1'b1;
    repeat (350)
      @(negedge core_clk);
    sending = 1'b0;
    repeat (100)
      @(negedge core_clk);

    $display("holbaek_fec xcheck: %0d cycles with an unknown control output", unknown_cycles);
    for (int m = 0; m < 4; m++)
      $display("holbaek_fec xcheck: module %0d took %0d adapter beats and delivered %0d", m, tx_beats[m], rx_beats[m]);
    $display("holbaek_fec xcheck: %0d corrupted beats, %0d apb transfers, %0d with an error, %0d never completed",
             corrupted_beats, apb_transfers, apb_errors, apb_stuck);
    if (!unknown_at_start)
      $display("ERROR: control outputs were known before the first clock edge, so the check cannot be trusted");
    if (unknown_at_start && unknown_cycles == 0 && apb_stuck == 0 && apb_transfers >= 8 && apb_errors > 0 &&
        apb_errors < apb_transfers && rx_beats[0] >= 100 && rx_beats[1] >= 100 && rx_beats[2] >= 100 && rx_beats[3] >= 100) begin
      $display("holbaek_fec xcheck: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("holbaek_fec xcheck: 0 passed, 1 failed");
      $fatal(1, "xcheck failed");
    end
  end

  initial begin
    #(4000.0);
    $fatal(1, "watchdog expired");
  end

endmodule
