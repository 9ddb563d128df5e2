module fec_rx_syndrome (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] phy_rx_data,
  input  logic         beat_enable,
  input  logic         beat_first,
  input  logic         holding_load,
  output logic [255:0] beat_data,
  output logic [255:0] holding_syndromes,
  output logic [15:0]  holding_header
);

  import fec_gf_pkg::*;

  localparam logic [32*40-1:0] SYNDROME_MASK = syndrome_masks();

  logic [255:0] syndromes;
  logic [255:0] syndromes_next;
  logic [15:0]  header;
  logic         syndrome_clk;
  logic         header_clk;
  logic         holding_clk;

  // input register, loaded every cycle
  always_ff @(posedge clk) begin
    beat_data <= phy_rx_data;
  end

  // horner step over four symbols of each codeword
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 4; k++) begin
        logic [39:0] terms;
        terms[7:0] = beat_first ? 8'h00 : syndromes[8*(4*c+k) +: 8];
        for (int s = 0; s < 4; s++)
          terms[8*(s+1) +: 8] = beat_data[8*(c+8*s) +: 8];
        for (int b = 0; b < 8; b++)
          syndromes_next[8*(4*c+k)+b] = ^(terms & SYNDROME_MASK[40*(8*k+b) +: 40]);
      end
    end
  end

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndromes <= syndromes_next;
  end

  // raw link header of beat 0
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_enable & beat_first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= beat_data[15:0];
  end

  // holding register, read by core_clk after the request toggle
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_syndromes <= syndromes_next;
    holding_header <= header;
  end

endmodule
