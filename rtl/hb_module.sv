module hb_module #(
  parameter int TX_BUFFER_BEATS = 10,
  parameter int RX_FIFO_BEATS = 6
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic [255:0] adp_tx_data,
  input  logic         adp_tx_valid,
  output logic         adp_tx_ready,
  output logic [255:0] adp_rx_data,
  output logic         adp_rx_valid,
  input  logic         adp_rx_ready,

  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_start,
  input  logic [15:0]  hdr_data,
  input  logic         hdr_valid,
  input  logic [5:0]   hdr_status,
  input  logic [255:0] dec_data,
  input  logic         dec_valid,
  input  logic         dec_start,
  // the count of corrected symbols is taken from hdr_status, so only the flag is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   dec_status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         dec_ready,

  input  logic [11:0]  replay_timeout,
  output logic [3:0]   status,
  output logic [4:0]   event_corrected,
  output logic         event_uncorrectable,
  output logic         event_request,
  output logic         event_replay
);

  logic         header_update;
  logic [5:0]   header_ack;
  logic         header_nak;
  logic         header_req;
  logic         restart;
  logic         link_active;
  logic         peer_seen;
  logic         peer_confirmed;
  logic         tx_enabled;
  logic [5:0]   expected;
  logic         waiting;
  logic         req;
  logic         decision_valid;
  logic         decision_deliver;
  logic         pop;
  logic [3:0]   available;
  logic [255:0] head;
  logic         replay_in_progress;

  hb_link_ctrl u_link (
    .clk                 (clk),
    .srst_n              (srst_n),
    .hdr_data            (hdr_data),
    .hdr_valid           (hdr_valid),
    .hdr_status          (hdr_status),
    .replay_timeout      (replay_timeout),
    .header_update       (header_update),
    .header_ack          (header_ack),
    .header_nak          (header_nak),
    .header_req          (header_req),
    .restart             (restart),
    .link_active         (link_active),
    .peer_seen           (peer_seen),
    .peer_confirmed      (peer_confirmed),
    .tx_enabled          (tx_enabled),
    .expected            (expected),
    .waiting             (waiting),
    .req                 (req),
    .decision_valid      (decision_valid),
    .decision_deliver    (decision_deliver),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_request       (event_request)
  );

  hb_tx_buffer #(
    .TX_BUFFER_BEATS (TX_BUFFER_BEATS)
  ) u_tx_buffer (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .adp_tx_data  (adp_tx_data),
    .adp_tx_valid (adp_tx_valid),
    .adp_tx_ready (adp_tx_ready),
    .enable       (tx_enabled),
    .flush        (restart),
    .pop          (pop),
    .available    (available),
    .head         (head)
  );

  hb_tx_frame u_tx_frame (
    .clk                (clk),
    .srst_n             (srst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .header_update      (header_update),
    .header_ack         (header_ack),
    .header_nak         (header_nak),
    .header_req         (header_req),
    .restart            (restart),
    .link_init          (~link_active),
    .peer_seen          (peer_seen),
    .tx_enabled         (tx_enabled),
    .ack_field          (expected),
    .nak_field          (waiting),
    .req_field          (req),
    .available          (available),
    .head               (head),
    .pop                (pop),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .tx_start           (tx_start),
    .event_replay       (event_replay),
    .replay_in_progress (replay_in_progress)
  );

  hb_rx_deliver #(
    .RX_FIFO_BEATS (RX_FIFO_BEATS)
  ) u_rx_deliver (
    .clk              (clk),
    .srst_n           (srst_n),
    .scan_en          (scan_en),
    .decision_valid   (decision_valid),
    .decision_deliver (decision_deliver),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_start        (dec_start),
    .dec_uncorrectable (dec_status[5]),
    .dec_ready        (dec_ready),
    .adp_rx_data      (adp_rx_data),
    .adp_rx_valid     (adp_rx_valid),
    .adp_rx_ready     (adp_rx_ready)
  );

  assign status = {waiting, replay_in_progress, peer_confirmed, link_active};

endmodule
