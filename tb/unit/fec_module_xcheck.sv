`timescale 1ns / 1ps

module fec_module_xcheck;

  localparam int FLITS = 120;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  logic         core_srst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [255:0] phy_rx_data = '0;
  logic         phy_rx_valid = 1'b0;
  logic         phy_rx_start = 1'b0;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_start;
  logic [255:0] tx_data = '0;
  logic         tx_valid = 1'b0;
  logic         tx_start = 1'b0;
  logic [15:0]  hdr_data;
  logic         hdr_valid;
  logic [5:0]   hdr_status;
  logic [255:0] dec_data;
  logic         dec_valid;
  logic         dec_start;
  logic [5:0]   dec_status;
  logic         dec_ready = 1'b1;
  logic [3:0]   scan_out;

  fec_module dut (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_start (phy_rx_start),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_start (phy_tx_start),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start),
    .hdr_data     (hdr_data),
    .hdr_valid    (hdr_valid),
    .hdr_status   (hdr_status),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_start    (dec_start),
    .dec_status   (dec_status),
    .dec_ready    (dec_ready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // rx_clk trails core_clk by 0.3 ns
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever
      #0.5 rx_clk = ~rx_clk;
  end

  // flits of eight beats and one idle cycle, random data
  bit sending = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (sending) begin
        for (int b = 0; b < 9; b++) begin
          tx_valid = (b < 8);
          tx_start = (b == 0);
          for (int w = 0; w < 8; w++)
            tx_data[32*w +: 32] = $urandom;
          @(negedge core_clk);
        end
        tx_valid = 1'b0;
        tx_start = 1'b0;
      end
    end
  end

  // loopback with up to three corrupted bytes a beat, so some codewords fail
  always @(negedge rx_clk) begin
    logic [255:0] error;
    error = '0;
    repeat ($urandom % 4) begin
      error[8*($urandom % 32) +: 8] = 8'($urandom);
    end
    phy_rx_data <= phy_tx_data ^ error;
    phy_rx_valid <= phy_tx_valid;
    phy_rx_start <= phy_tx_start;
  end

  // control outputs are checked in every cycle from the end of the first reset
  logic [16:0] controls;
  bit          checking = 1'b0;
  bit          unknown_at_start = 1'b0;
  int          unknown_cycles = 0;
  int          headers = 0;
  int          beats = 0;

  // Icarus evaluates $isunknown of a concatenation only once, so the check reads a net
  assign controls = {phy_tx_valid, phy_tx_start, hdr_valid, hdr_status, dec_valid, dec_start, dec_status};

  // the registers hold x before the first clock edge, which shows that the check can see it
  initial begin
    #0.1;
    unknown_at_start = $isunknown(controls);
  end

  always @(negedge core_clk) begin
    dec_ready <= ($urandom % 4) != 0;
    if (checking) begin
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("ERROR %0t: unknown control output: phy_tx_valid %b phy_tx_start %b hdr_valid %b hdr_status %b dec_valid %b dec_start %b dec_status %b",
                   $realtime, phy_tx_valid, phy_tx_start, hdr_valid, hdr_status, dec_valid, dec_start, dec_status);
      end
      if (hdr_valid === 1'b1)
        headers++;
      if (dec_valid === 1'b1)
        beats++;
    end
  end

  initial begin
    repeat (8)
      @(negedge core_clk);
    rx_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
    core_srst_n = 1'b1;
    checking = 1'b1;
    repeat (20)
      @(negedge core_clk);

    sending = 1'b1;
    repeat (FLITS * 9 / 3)
      @(negedge core_clk);

    // rx reset in traffic
    rx_rst_n = 1'b0;
    repeat (5)
      @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (FLITS * 9 / 3)
      @(negedge core_clk);

    // core reset in traffic
    core_srst_n = 1'b0;
    repeat (10)
      @(negedge core_clk);
    core_srst_n = 1'b1;
    repeat (FLITS * 9 / 3)
      @(negedge core_clk);
    sending = 1'b0;
    repeat (100)
      @(negedge core_clk);

    $display("fec_module xcheck: %0d headers, %0d beats seen, %0d cycles with an unknown control output",
             headers, beats, unknown_cycles);
    if (!unknown_at_start)
      $display("ERROR: control outputs were known before the first clock edge, so the check cannot be trusted");
    if (unknown_at_start && unknown_cycles == 0 && headers >= FLITS / 2 && beats >= 4 * FLITS) begin
      $display("fec_module xcheck: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("fec_module xcheck: 0 passed, 1 failed");
      $fatal(1, "xcheck failed");
    end
  end

  initial begin
    #(20000.0);
    $fatal(1, "watchdog expired");
  end

endmodule
