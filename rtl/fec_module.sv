module fec_module #(
  parameter int NUM_SOLVERS = 4
) (
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_start,
  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_start,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  output logic [15:0]  hdr_data,
  output logic         hdr_valid,
  output logic [5:0]   hdr_status,
  output logic [255:0] dec_data,
  output logic         dec_valid,
  output logic         dec_start,
  output logic [5:0]   dec_status,
  input  logic         dec_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         rx_sync_n;
  logic         rx_srst_n;

  logic         rx_alive;
  logic         request_toggle;
  logic         beat_enable;
  logic         beat_first;
  logic         holding_load;
  logic         write_enable;
  logic [5:0]   write_addr;
  logic [255:0] beat_data;
  logic [255:0] holding_syndromes;
  logic [15:0]  holding_header;

  logic         permit;
  logic         ack_toggle;
  logic         clear;
  logic [3:0]   capture_ptr;
  logic [3:0]   solved_ptr;
  logic [15:0]  raw_header;
  logic         drained;
  logic [3:0]   free_gray;

  logic                         solver_load;
  logic                         solver_step;
  logic [NUM_SOLVERS-1:0][31:0] solver_syndromes;
  logic [NUM_SOLVERS-1:0][23:0] lambda;
  logic [NUM_SOLVERS-1:0][15:0] omega;
  logic [NUM_SOLVERS-1:0][3:0]  length_count;

  logic [NUM_SOLVERS-1:0]       input_load;
  logic [NUM_SOLVERS-1:0]       search_load;
  logic [NUM_SOLVERS-1:0]       forney_load;
  logic                         forney_valid;
  logic                         forney_round;
  logic [2:0]                   forney_slot;
  logic [NUM_SOLVERS-1:0]       forney_unit_valid;
  logic [NUM_SOLVERS-1:0][29:0] pattern;
  logic [NUM_SOLVERS-1:0]       uncorrectable;
  logic [NUM_SOLVERS-1:0][1:0]  corrected;
  logic [1:0][7:0]              header_fix;
  logic [2:0]                   hdr_slot;

  logic         read_enable;
  logic [5:0]   read_addr;
  logic         read_capture;
  logic [255:0] read_data;

  // chains are stitched in the flow
  assign scan_out = 4'b0000;

  fec_tx_encoder u_tx_encoder (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .scan_en      (scan_en),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_start (phy_tx_start)
  );

  // rx_clk side
  reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_sync_n)
  );

  // the synchronizer's output falls as soon as rx_rst_n is asserted, between
  // clock edges; the receive registers take it from a pipeline, so that they
  // all see it at the same rx_clk edge
  hb_reset_pipe #(.STAGES(2)) u_rx_reset_pipe (
    .clk     (rx_clk),
    .in_n    (rx_sync_n),
    .out_n   (rx_srst_n)
  );

  fec_rx_slots u_rx_slots (
    .clk            (rx_clk),
    .srst_n         (rx_srst_n),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_start   (phy_rx_start),
    .permit         (permit),
    .ack_toggle     (ack_toggle),
    .free_gray      (free_gray),
    .rx_alive       (rx_alive),
    .request_toggle (request_toggle),
    .beat_enable    (beat_enable),
    .beat_first     (beat_first),
    .holding_load   (holding_load),
    .write_enable   (write_enable),
    .write_addr     (write_addr)
  );

  fec_rx_syndrome u_rx_syndrome (
    .clk               (rx_clk),
    .scan_en           (scan_en),
    .phy_rx_data       (phy_rx_data),
    .beat_enable       (beat_enable),
    .beat_first        (beat_first),
    .holding_load      (holding_load),
    .beat_data         (beat_data),
    .holding_syndromes (holding_syndromes),
    .holding_header    (holding_header)
  );

  fec_decode_buffer u_decode_buffer (
    .write_clk    (rx_clk),
    .read_clk     (core_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (beat_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_capture (read_capture),
    .read_data    (read_data)
  );

  // core_clk side
  fec_dispatch #(
    .NUM_SOLVERS (NUM_SOLVERS)
  ) u_dispatch (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .scan_en           (scan_en),
    .rx_alive          (rx_alive),
    .request_toggle    (request_toggle),
    .holding_syndromes (holding_syndromes),
    .holding_header    (holding_header),
    .drained           (drained),
    .permit            (permit),
    .ack_toggle        (ack_toggle),
    .clear             (clear),
    .capture_ptr       (capture_ptr),
    .solved_ptr        (solved_ptr),
    .raw_header        (raw_header),
    .solver_load       (solver_load),
    .solver_step       (solver_step),
    .solver_syndromes  (solver_syndromes),
    .input_load        (input_load),
    .search_load       (search_load),
    .forney_load       (forney_load),
    .forney_valid      (forney_valid),
    .forney_round      (forney_round),
    .forney_slot       (forney_slot),
    .forney_unit_valid (forney_unit_valid)
  );

  for (genvar s = 0; s < NUM_SOLVERS; s++) begin : g_solver
    logic [7:0] unit_header_fix;

    fec_solver u_solver (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .load         (solver_load),
      .step         (solver_step),
      .syndromes    (solver_syndromes[s]),
      .lambda       (lambda[s]),
      .omega        (omega[s]),
      .length_count (length_count[s])
    );

    fec_chien_forney u_chien_forney (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .input_load    (input_load[s]),
      .search_load   (search_load[s]),
      .forney_load   (forney_load[s]),
      .lambda        (lambda[s]),
      .omega         (omega[s]),
      .length_count  (length_count[s]),
      .pattern       (pattern[s]),
      .uncorrectable (uncorrectable[s]),
      .corrected     (corrected[s]),
      .header_fix    (unit_header_fix)
    );

    // only codewords 0 and 1 carry header bytes
    if (s < 2) begin : g_header_fix
      assign header_fix[s] = unit_header_fix;
    end
  end

  fec_header #(
    .NUM_SOLVERS (NUM_SOLVERS)
  ) u_header (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .scan_en           (scan_en),
    .forney_valid      (forney_valid),
    .forney_round      (forney_round),
    .forney_slot       (forney_slot),
    .forney_unit_valid (forney_unit_valid),
    .uncorrectable     (uncorrectable),
    .corrected         (corrected),
    .header_fix        (header_fix),
    .raw_header        (raw_header),
    .hdr_data          (hdr_data),
    .hdr_valid         (hdr_valid),
    .hdr_status        (hdr_status),
    .hdr_slot          (hdr_slot)
  );

  fec_correct #(
    .NUM_SOLVERS (NUM_SOLVERS)
  ) u_correct (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .forney_valid (forney_valid),
    .forney_round (forney_round),
    .forney_slot  (forney_slot),
    .pattern      (pattern),
    .hdr_valid    (hdr_valid),
    .hdr_status   (hdr_status),
    .hdr_slot     (hdr_slot),
    .capture_ptr  (capture_ptr),
    .solved_ptr   (solved_ptr),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_capture (read_capture),
    .read_data    (read_data),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_start    (dec_start),
    .dec_status   (dec_status),
    .free_gray    (free_gray),
    .drained      (drained)
  );

endmodule
