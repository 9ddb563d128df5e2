module fec_tx_encoder (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_start
);

  import fec_gf_pkg::*;

  localparam logic [32*32-1:0] ENCODER_MASK = encoder_masks();

  logic [255:0] tx_data_q;
  logic         tx_valid_q;
  logic         tx_start_q;

  logic [255:0]     parity;
  logic [255:0]     parity_next;
  logic [3:0]       beat_count;
  logic             in_flit;
  logic             take_start;
  logic             take_beat;
  logic             parity_due;
  logic             parity_send;
  logic             parity_clk;
  logic [255:0]     parity_beat;

  logic [255:0] encoded_data;
  logic         encoded_valid;
  logic         encoded_start;
  logic         encoded_load;
  logic         encoded_clk;
  logic         output_clk;

  // input register
  always_ff @(posedge clk) begin
    tx_data_q <= tx_data;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_valid_q <= 1'b0;
      tx_start_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      tx_start_q <= tx_start;
    end
  end

  // flit framing
  assign take_start = tx_valid_q & tx_start_q;
  assign take_beat = tx_valid_q & ~tx_start_q & in_flit & (beat_count != 4'd8);
  assign parity_due = in_flit & (beat_count == 4'd8);

  // a start in the parity cycle abandons the flit before its parity
  assign parity_send = parity_due & ~take_start;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_flit <= 1'b0;
      beat_count <= 4'd0;
    end else if (take_start) begin
      in_flit <= 1'b1;
      beat_count <= 4'd1;
    end else if (take_beat) begin
      beat_count <= beat_count + 4'd1;
    end else if (parity_due) begin
      in_flit <= 1'b0;
      beat_count <= 4'd0;
    end
  end

  // parity of the eight codewords
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [31:0] feedback;
      for (int s = 0; s < 4; s++)
        feedback[8*s +: 8] = (take_start ? 8'h00 : parity[32*c+8*s +: 8]) ^ tx_data_q[8*(c+8*s) +: 8];
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 8; k++)
          parity_next[32*c+8*m+k] = ^(feedback & ENCODER_MASK[32*(8*m+k) +: 32]);
      end
    end
  end

  clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (take_start | take_beat),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity <= parity_next;
  end

  // parity beat byte j is symbol 32 + j/8 of codeword j mod 8
  always_comb begin
    for (int j = 0; j < 32; j++)
      parity_beat[8*j +: 8] = parity[32*(j%8)+8*(j/8) +: 8];
  end

  // encoder register. The parity beat takes the cycle after the eighth beat,
  // so a beat other than a start that the top sends in that cycle is not
  // passed on.
  assign encoded_load = parity_send | tx_valid_q;

  clock_gate u_encoded_gate (
    .clk         (clk),
    .enable      (encoded_load),
    .test_enable (scan_en),
    .gated_clk   (encoded_clk)
  );

  always_ff @(posedge encoded_clk) begin
    encoded_data <= parity_send ? parity_beat : tx_data_q;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      encoded_valid <= 1'b0;
      encoded_start <= 1'b0;
    end else begin
      encoded_valid <= encoded_load;
      encoded_start <= take_start;
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (encoded_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    phy_tx_data <= encoded_data;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phy_tx_valid <= 1'b0;
      phy_tx_start <= 1'b0;
    end else begin
      phy_tx_valid <= encoded_valid;
      phy_tx_start <= encoded_start;
    end
  end

endmodule
