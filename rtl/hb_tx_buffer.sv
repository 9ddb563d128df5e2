module hb_tx_buffer #(
  parameter int TX_BUFFER_BEATS = 10
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic [255:0] adp_tx_data,
  input  logic         adp_tx_valid,
  output logic         adp_tx_ready,

  input  logic         enable,
  input  logic         flush,
  input  logic         pop,
  output logic [3:0]   available,
  output logic [255:0] head
);

  // the port register counts as one of the TX_BUFFER_BEATS entries
  localparam int STORAGE = TX_BUFFER_BEATS - 1;

  // port register
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_clk;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adp_tx_valid & adp_tx_ready;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (adp_tx_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= adp_tx_data;
  end

  // flit boundary, and the drop of a flit cut by a link restart
  logic [2:0] beat_count;
  logic [2:0] beat_count_next;
  logic       dropping;
  logic       keep;

  assign beat_count_next = beat_count + {2'd0, in_valid};
  assign keep = in_valid & ~dropping & ~flush;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_count <= 3'd0;
      dropping <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (flush) begin
        dropping <= beat_count_next != 3'd0;
      end else if (beat_count_next == 3'd0) begin
        dropping <= 1'b0;
      end
    end
  end

  // storage
  logic [255:0] selected [STORAGE];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   count;

  for (genvar e = 0; e < STORAGE; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (keep & (write_pointer == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign selected[e] = entry & {256{read_pointer == 4'(e)}};
  end

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (keep) begin
        write_pointer <= (write_pointer == 4'(STORAGE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(STORAGE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'd0, keep} - {3'd0, pop};
    end
  end

  // pop comes one cycle after the frame's decision, so a beat that it names is no
  // longer available. the beat in the port register is written in this cycle and
  // counts, and a flush starts an init frame, so it is left out to keep this path short
  logic [3:0] held;

  assign held = count - {3'd0, pop};
  assign available = held + {3'd0, in_valid & ~dropping};

  always_comb begin
    head = '0;
    for (int e = 0; e < STORAGE; e++) begin
      head = head | selected[e];
    end
  end

  // ready leaves room for the beats already granted
  logic [4:0] committed;

  assign committed = {1'b0, held} + {4'd0, in_valid} + {4'd0, adp_tx_ready} + 5'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      adp_tx_ready <= 1'b0;
    end else begin
      adp_tx_ready <= enable & ~flush & (committed <= 5'(STORAGE));
    end
  end

  // pop only what is held; simulation only, judged once the logic has been reset
  // (flops power up in any state and srst_n comes through the reset pipeline)
`ifndef SYNTHESIS
  bit checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && checks_armed && pop) begin
      assert (count != 4'd0);
    end
  end
`endif

endmodule
