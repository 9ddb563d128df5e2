module holbaek_fec #(
  parameter int TX_BUFFER_BEATS = 10,
  parameter int RX_FIFO_BEATS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [255:0] phy_rx0_data,
  input  logic         phy_rx0_valid,
  input  logic         phy_rx0_start,
  output logic [255:0] phy_tx0_data,
  output logic         phy_tx0_valid,
  output logic         phy_tx0_start,
  input  logic [255:0] adp_tx0_data,
  input  logic         adp_tx0_valid,
  output logic         adp_tx0_ready,
  output logic [255:0] adp_rx0_data,
  output logic         adp_rx0_valid,
  input  logic         adp_rx0_ready,

  input  logic [255:0] phy_rx1_data,
  input  logic         phy_rx1_valid,
  input  logic         phy_rx1_start,
  output logic [255:0] phy_tx1_data,
  output logic         phy_tx1_valid,
  output logic         phy_tx1_start,
  input  logic [255:0] adp_tx1_data,
  input  logic         adp_tx1_valid,
  output logic         adp_tx1_ready,
  output logic [255:0] adp_rx1_data,
  output logic         adp_rx1_valid,
  input  logic         adp_rx1_ready,

  input  logic [255:0] phy_rx2_data,
  input  logic         phy_rx2_valid,
  input  logic         phy_rx2_start,
  output logic [255:0] phy_tx2_data,
  output logic         phy_tx2_valid,
  output logic         phy_tx2_start,
  input  logic [255:0] adp_tx2_data,
  input  logic         adp_tx2_valid,
  output logic         adp_tx2_ready,
  output logic [255:0] adp_rx2_data,
  output logic         adp_rx2_valid,
  input  logic         adp_rx2_ready,

  input  logic [255:0] phy_rx3_data,
  input  logic         phy_rx3_valid,
  input  logic         phy_rx3_start,
  output logic [255:0] phy_tx3_data,
  output logic         phy_tx3_valid,
  output logic         phy_tx3_start,
  input  logic [255:0] adp_tx3_data,
  input  logic         adp_tx3_valid,
  output logic         adp_tx3_ready,
  output logic [255:0] adp_rx3_data,
  output logic         adp_rx3_valid,
  input  logic         adp_rx3_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // chains 16 to 19 are stitched at synthesis, so their inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets
  logic       shared_srst_n;
  logic [3:0] module_srst_n;
  logic [3:0] partition_srst_n;
  logic       apb_srst_n;

  hb_reset_ctrl u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_mode        (scan_mode),
    .shared_srst_n    (shared_srst_n),
    .module_srst_n    (module_srst_n),
    .partition_srst_n (partition_srst_n),
    .apb_srst_n       (apb_srst_n)
  );

  // port vectors of the four modules
  logic         rx_clk [4];
  logic         rx_rst_n [4];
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

  assign rx_clk[0] = rx_clk0;
  assign rx_rst_n[0] = rx_rst0_n;
  assign phy_rx_data[0] = phy_rx0_data;
  assign phy_rx_valid[0] = phy_rx0_valid;
  assign phy_rx_start[0] = phy_rx0_start;
  assign adp_tx_data[0] = adp_tx0_data;
  assign adp_tx_valid[0] = adp_tx0_valid;
  assign adp_rx_ready[0] = adp_rx0_ready;
  assign phy_tx0_data = phy_tx_data[0];
  assign phy_tx0_valid = phy_tx_valid[0];
  assign phy_tx0_start = phy_tx_start[0];
  assign adp_tx0_ready = adp_tx_ready[0];
  assign adp_rx0_data = adp_rx_data[0];
  assign adp_rx0_valid = adp_rx_valid[0];

  assign rx_clk[1] = rx_clk1;
  assign rx_rst_n[1] = rx_rst1_n;
  assign phy_rx_data[1] = phy_rx1_data;
  assign phy_rx_valid[1] = phy_rx1_valid;
  assign phy_rx_start[1] = phy_rx1_start;
  assign adp_tx_data[1] = adp_tx1_data;
  assign adp_tx_valid[1] = adp_tx1_valid;
  assign adp_rx_ready[1] = adp_rx1_ready;
  assign phy_tx1_data = phy_tx_data[1];
  assign phy_tx1_valid = phy_tx_valid[1];
  assign phy_tx1_start = phy_tx_start[1];
  assign adp_tx1_ready = adp_tx_ready[1];
  assign adp_rx1_data = adp_rx_data[1];
  assign adp_rx1_valid = adp_rx_valid[1];

  assign rx_clk[2] = rx_clk2;
  assign rx_rst_n[2] = rx_rst2_n;
  assign phy_rx_data[2] = phy_rx2_data;
  assign phy_rx_valid[2] = phy_rx2_valid;
  assign phy_rx_start[2] = phy_rx2_start;
  assign adp_tx_data[2] = adp_tx2_data;
  assign adp_tx_valid[2] = adp_tx2_valid;
  assign adp_rx_ready[2] = adp_rx2_ready;
  assign phy_tx2_data = phy_tx_data[2];
  assign phy_tx2_valid = phy_tx_valid[2];
  assign phy_tx2_start = phy_tx_start[2];
  assign adp_tx2_ready = adp_tx_ready[2];
  assign adp_rx2_data = adp_rx_data[2];
  assign adp_rx2_valid = adp_rx_valid[2];

  assign rx_clk[3] = rx_clk3;
  assign rx_rst_n[3] = rx_rst3_n;
  assign phy_rx_data[3] = phy_rx3_data;
  assign phy_rx_valid[3] = phy_rx3_valid;
  assign phy_rx_start[3] = phy_rx3_start;
  assign adp_tx_data[3] = adp_tx3_data;
  assign adp_tx_valid[3] = adp_tx3_valid;
  assign adp_rx_ready[3] = adp_rx3_ready;
  assign phy_tx3_data = phy_tx_data[3];
  assign phy_tx3_valid = phy_tx_valid[3];
  assign phy_tx3_start = phy_tx_start[3];
  assign adp_tx3_ready = adp_tx_ready[3];
  assign adp_rx3_data = adp_rx_data[3];
  assign adp_rx3_valid = adp_rx_valid[3];

  // registers and apb
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [11:0] access_wdata;
  logic [31:0] access_rdata;
  logic [11:0] replay_timeout;
  logic [15:0] status;
  logic [19:0] event_corrected;
  logic [3:0]  event_uncorrectable;
  logic [3:0]  event_request;
  logic [3:0]  event_replay;

  hb_apb u_apb (
    .apb_clk      (apb_clk),
    .apb_srst_n   (apb_srst_n),
    .core_clk     (core_clk),
    .core_srst_n  (shared_srst_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  hb_registers u_registers (
    .clk                 (core_clk),
    .srst_n              (shared_srst_n),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .replay_timeout      (replay_timeout),
    .status              (status),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_request       (event_request),
    .event_replay        (event_replay)
  );

  // module columns
  logic [255:0] tx_data [4];
  logic         tx_valid [4];
  logic         tx_start [4];
  logic [15:0]  hdr_data [4];
  logic         hdr_valid [4];
  logic [5:0]   hdr_status [4];
  logic [255:0] dec_data [4];
  logic         dec_valid [4];
  logic         dec_start [4];
  logic [5:0]   dec_status [4];
  logic         dec_ready [4];

  for (genvar m = 0; m < 4; m++) begin : g_column
    hb_module #(
      .TX_BUFFER_BEATS (TX_BUFFER_BEATS),
      .RX_FIFO_BEATS   (RX_FIFO_BEATS)
    ) u_logic (
      .clk                 (core_clk),
      .srst_n              (module_srst_n[m]),
      .scan_en             (scan_en),
      .scan_mode           (scan_mode),
      .adp_tx_data         (adp_tx_data[m]),
      .adp_tx_valid        (adp_tx_valid[m]),
      .adp_tx_ready        (adp_tx_ready[m]),
      .adp_rx_data         (adp_rx_data[m]),
      .adp_rx_valid        (adp_rx_valid[m]),
      .adp_rx_ready        (adp_rx_ready[m]),
      .tx_data             (tx_data[m]),
      .tx_valid            (tx_valid[m]),
      .tx_start            (tx_start[m]),
      .hdr_data            (hdr_data[m]),
      .hdr_valid           (hdr_valid[m]),
      .hdr_status          (hdr_status[m]),
      .dec_data            (dec_data[m]),
      .dec_valid           (dec_valid[m]),
      .dec_start           (dec_start[m]),
      .dec_status          (dec_status[m]),
      .dec_ready           (dec_ready[m]),
      .replay_timeout      (replay_timeout),
      .status              (status[4*m +: 4]),
      .event_corrected     (event_corrected[5*m +: 5]),
      .event_uncorrectable (event_uncorrectable[m]),
      .event_request       (event_request[m]),
      .event_replay        (event_replay[m])
    );
  end

  // partitions, west to east
  fec_module u_module0 (
    .core_clk     (core_clk),
    .core_srst_n  (partition_srst_n[0]),
    .rx_clk       (rx_clk[0]),
    .rx_rst_n     (rx_rst_n[0]),
    .phy_rx_data  (phy_rx_data[0]),
    .phy_rx_valid (phy_rx_valid[0]),
    .phy_rx_start (phy_rx_start[0]),
    .phy_tx_data  (phy_tx_data[0]),
    .phy_tx_valid (phy_tx_valid[0]),
    .phy_tx_start (phy_tx_start[0]),
    .tx_data      (tx_data[0]),
    .tx_valid     (tx_valid[0]),
    .tx_start     (tx_start[0]),
    .hdr_data     (hdr_data[0]),
    .hdr_valid    (hdr_valid[0]),
    .hdr_status   (hdr_status[0]),
    .dec_data     (dec_data[0]),
    .dec_valid    (dec_valid[0]),
    .dec_start    (dec_start[0]),
    .dec_status   (dec_status[0]),
    .dec_ready    (dec_ready[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  fec_module u_module1 (
    .core_clk     (core_clk),
    .core_srst_n  (partition_srst_n[1]),
    .rx_clk       (rx_clk[1]),
    .rx_rst_n     (rx_rst_n[1]),
    .phy_rx_data  (phy_rx_data[1]),
    .phy_rx_valid (phy_rx_valid[1]),
    .phy_rx_start (phy_rx_start[1]),
    .phy_tx_data  (phy_tx_data[1]),
    .phy_tx_valid (phy_tx_valid[1]),
    .phy_tx_start (phy_tx_start[1]),
    .tx_data      (tx_data[1]),
    .tx_valid     (tx_valid[1]),
    .tx_start     (tx_start[1]),
    .hdr_data     (hdr_data[1]),
    .hdr_valid    (hdr_valid[1]),
    .hdr_status   (hdr_status[1]),
    .dec_data     (dec_data[1]),
    .dec_valid    (dec_valid[1]),
    .dec_start    (dec_start[1]),
    .dec_status   (dec_status[1]),
    .dec_ready    (dec_ready[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  fec_module u_module2 (
    .core_clk     (core_clk),
    .core_srst_n  (partition_srst_n[2]),
    .rx_clk       (rx_clk[2]),
    .rx_rst_n     (rx_rst_n[2]),
    .phy_rx_data  (phy_rx_data[2]),
    .phy_rx_valid (phy_rx_valid[2]),
    .phy_rx_start (phy_rx_start[2]),
    .phy_tx_data  (phy_tx_data[2]),
    .phy_tx_valid (phy_tx_valid[2]),
    .phy_tx_start (phy_tx_start[2]),
    .tx_data      (tx_data[2]),
    .tx_valid     (tx_valid[2]),
    .tx_start     (tx_start[2]),
    .hdr_data     (hdr_data[2]),
    .hdr_valid    (hdr_valid[2]),
    .hdr_status   (hdr_status[2]),
    .dec_data     (dec_data[2]),
    .dec_valid    (dec_valid[2]),
    .dec_start    (dec_start[2]),
    .dec_status   (dec_status[2]),
    .dec_ready    (dec_ready[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  fec_module u_module3 (
    .core_clk     (core_clk),
    .core_srst_n  (partition_srst_n[3]),
    .rx_clk       (rx_clk[3]),
    .rx_rst_n     (rx_rst_n[3]),
    .phy_rx_data  (phy_rx_data[3]),
    .phy_rx_valid (phy_rx_valid[3]),
    .phy_rx_start (phy_rx_start[3]),
    .phy_tx_data  (phy_tx_data[3]),
    .phy_tx_valid (phy_tx_valid[3]),
    .phy_tx_start (phy_tx_start[3]),
    .tx_data      (tx_data[3]),
    .tx_valid     (tx_valid[3]),
    .tx_start     (tx_start[3]),
    .hdr_data     (hdr_data[3]),
    .hdr_valid    (hdr_valid[3]),
    .hdr_status   (hdr_status[3]),
    .dec_data     (dec_data[3]),
    .dec_valid    (dec_valid[3]),
    .dec_start    (dec_start[3]),
    .dec_status   (dec_status[3]),
    .dec_ready    (dec_ready[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // top chains
  assign scan_out[19:16] = 4'd0;

endmodule
