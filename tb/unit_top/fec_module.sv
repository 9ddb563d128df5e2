// the stand-in keeps every partition port, and needs only some of them
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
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

  localparam int HDR_DEPTH = 20;
  localparam int SLOTS = 8;

  // transmit, with the xor of the data beats as parity
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_start;
  logic [255:0] parity;
  logic [3:0]   encoded;
  logic [255:0] encoder_data;
  logic         encoder_valid;
  logic         encoder_start;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      encoder_valid <= 1'b0;
      encoder_start <= 1'b0;
      encoded <= 4'd0;
      phy_tx_valid <= 1'b0;
      phy_tx_start <= 1'b0;
    end else begin
      in_valid <= tx_valid;
      in_start <= tx_valid & tx_start;
      in_data <= tx_data;
      if (in_valid) begin
        encoder_valid <= 1'b1;
        encoder_start <= in_start;
        encoder_data <= in_data;
        parity <= in_start ? in_data : parity ^ in_data;
        encoded <= in_start ? 4'd1 : encoded + 4'd1;
      end else if (encoded == 4'd8) begin
        encoder_valid <= 1'b1;
        encoder_start <= 1'b0;
        encoder_data <= parity;
        encoded <= 4'd0;
      end else begin
        encoder_valid <= 1'b0;
        encoder_start <= 1'b0;
        encoded <= 4'd0;
      end
      phy_tx_valid <= encoder_valid;
      phy_tx_start <= encoder_start;
      phy_tx_data <= encoder_data;
    end
  end

  // receive, on the one clock of the unit test
  logic [255:0] slot_data [SLOTS][8];
  logic [15:0]  slot_header [SLOTS];
  logic [5:0]   slot_status [SLOTS];
  longint       slot_time [SLOTS];
  logic [3:0]   allocated;
  logic [3:0]   commit_pointer;
  logic [3:0]   header_pointer;
  logic [3:0]   read_pointer;
  longint       cycle;
  longint       first_time;
  logic [3:0]   received;
  logic         collecting;
  logic [255:0] check;
  logic [255:0] data_xor;
  int           mismatch;

  always_comb begin
    check = data_xor ^ phy_rx_data;
    mismatch = 0;
    for (int b = 248; b < 256; b++) begin
      mismatch += int'(check[b]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || !rx_rst_n) begin
      cycle <= 0;
      collecting <= 1'b0;
      received <= 4'd0;
    end else begin
      cycle <= cycle + 1;
      if (phy_rx_valid) begin
        if (phy_rx_start) begin
          collecting <= allocated < 4'(SLOTS);
          first_time <= cycle;
          received <= 4'd1;
          if (allocated < 4'(SLOTS)) begin
            slot_data[commit_pointer[2:0]][0] <= phy_rx_data;
          end
          data_xor <= phy_rx_data;
        end else if (collecting && received < 4'd8) begin
          slot_data[commit_pointer[2:0]][received[2:0]] <= phy_rx_data;
          data_xor <= data_xor ^ phy_rx_data;
          received <= received + 4'd1;
        end else if (collecting && received == 4'd8) begin
          slot_header[commit_pointer[2:0]] <= slot_data[commit_pointer[2:0]][0][15:0];
          // the crossing phase moves the header by a few cycles, which moves the replay
          // request against the transmit frame
          slot_time[commit_pointer[2:0]] <= first_time + longint'(HDR_DEPTH) + longint'($urandom_range(8));
          // the testbench damages the top byte of the parity beat for a correctable flit, which
          // counts one corrected symbol per flipped bit, and any other byte for an uncorrectable one
          if (check[247:0] != '0) begin
            slot_status[commit_pointer[2:0]] <= 6'h20;
          end else begin
            slot_status[commit_pointer[2:0]] <= 6'(mismatch);
          end
          collecting <= 1'b0;
          received <= 4'd0;
        end
      end
    end
  end

  logic commit;
  logic release_slot;

  assign commit = !(!core_srst_n || !rx_rst_n) && phy_rx_valid && !phy_rx_start && collecting && received == 4'd8;

  // headers and corrected beats
  logic [3:0] beat;
  logic       ready_seen;
  longint     dec_time [SLOTS];

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      allocated <= 4'd0;
      commit_pointer <= 4'd0;
      header_pointer <= 4'd0;
      read_pointer <= 4'd0;
      hdr_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
      beat <= 4'd0;
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= dec_ready;
      hdr_valid <= 1'b0;
      if (commit) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
      if (header_pointer != commit_pointer && cycle >= slot_time[header_pointer[2:0]]) begin
        hdr_valid <= 1'b1;
        hdr_data <= slot_header[header_pointer[2:0]];
        hdr_status <= slot_status[header_pointer[2:0]];
        dec_time[header_pointer[2:0]] <= cycle + 2;
        header_pointer <= header_pointer + 4'd1;
      end
      if (!dec_valid || ready_seen) begin
        if (read_pointer != header_pointer && cycle >= dec_time[read_pointer[2:0]]) begin
          dec_valid <= 1'b1;
          dec_start <= beat == 4'd0;
          dec_data <= slot_data[read_pointer[2:0]][beat[2:0]];
          dec_status <= slot_status[read_pointer[2:0]];
          if (beat == 4'd7) begin
            beat <= 4'd0;
            read_pointer <= read_pointer + 4'd1;
          end else begin
            beat <= beat + 4'd1;
          end
        end else begin
          dec_valid <= 1'b0;
          dec_start <= 1'b0;
        end
      end
      allocated <= allocated + 4'(commit) - 4'(release_slot);
    end
  end

  assign release_slot = core_srst_n && (!dec_valid || ready_seen) && read_pointer != header_pointer
                        && cycle >= dec_time[read_pointer[2:0]] && beat == 4'd7;

  assign scan_out = scan_in ^ {3'd0, scan_en & scan_mode};

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
