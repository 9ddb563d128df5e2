module hb_rx_deliver #(
  parameter int RX_FIFO_BEATS = 6
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         decision_valid,
  input  logic         decision_deliver,

  input  logic [255:0] dec_data,
  input  logic         dec_valid,
  input  logic         dec_start,
  input  logic         dec_uncorrectable,
  output logic         dec_ready,

  output logic [255:0] adp_rx_data,
  output logic         adp_rx_valid,
  input  logic         adp_rx_ready
);

  // one decision per flit, from hdr_valid to dec_start
  localparam int QUEUE_FLITS = 8;

  logic [QUEUE_FLITS-1:0] queue;
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [3:0]             queue_count;

  // a beat is new when the partition saw dec_ready high in the cycle before
  logic dec_ready_seen;
  logic take;
  logic take_start;
  logic flit_deliver;
  logic deliver_now;
  logic beat_in;

  assign take = dec_valid & dec_ready_seen;
  assign take_start = take & dec_start;
  assign deliver_now = dec_start ? queue[queue_read] : flit_deliver;
  assign beat_in = take & deliver_now;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      flit_deliver <= 1'b0;
      dec_ready_seen <= 1'b0;
    end else begin
      dec_ready_seen <= dec_ready;
      if (decision_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (take_start) begin
        queue_read <= queue_read + 3'd1;
        flit_deliver <= queue[queue_read];
      end
      queue_count <= queue_count + {3'd0, decision_valid} - {3'd0, take_start};
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      queue[queue_write] <= decision_deliver;
    end
  end

  // header bytes leave as zero
  logic [255:0] beat_data;

  assign beat_data = {dec_data[255:16], dec_start ? 16'd0 : dec_data[15:0]};

  // output fifo, bypassed when empty. the port register counts as one of the
  // RX_FIFO_BEATS entries
  localparam int STORAGE = RX_FIFO_BEATS - 1;

  logic [255:0] selected [STORAGE];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic         fifo_empty;
  logic         out_free;
  logic         to_fifo;
  logic         from_fifo;

  assign fifo_empty = fifo_count == 4'd0;
  assign out_free = ~adp_rx_valid | adp_rx_ready;
  assign to_fifo = beat_in & ~(fifo_empty & out_free);
  assign from_fifo = out_free & ~fifo_empty;

  // the slot at write_pointer is free, so it is written even when the beat bypasses
  for (genvar e = 0; e < STORAGE; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in & (write_pointer == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign selected[e] = entry & {256{read_pointer == 4'(e)}};
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (to_fifo) begin
        write_pointer <= (write_pointer == 4'(STORAGE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_fifo) begin
        read_pointer <= (read_pointer == 4'(STORAGE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + {3'd0, to_fifo} - {3'd0, from_fifo};
    end
  end

  logic [255:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < STORAGE; e++) begin
      fifo_head = fifo_head | selected[e];
    end
  end

  // adapter port register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    adp_rx_data <= fifo_empty ? beat_data : fifo_head;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      adp_rx_valid <= 1'b0;
    end else begin
      adp_rx_valid <= (adp_rx_valid & ~adp_rx_ready) | ~fifo_empty | beat_in;
    end
  end

  // dec_ready leaves room for two beats in flight, ignoring this cycle's output
  logic [4:0] committed;

  assign committed = {1'b0, fifo_count} + {4'd0, adp_rx_valid} + {4'd0, take} + {4'd0, dec_ready} + 5'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= committed <= 5'(RX_FIFO_BEATS);
    end
  end

  // checks on the partition's side of the interface, simulation only. They judge
  // only once the logic has been reset: flops power up in any state, and srst_n
  // comes through the reset pipeline, so it is high for its first cycles.
`ifndef SYNTHESIS
  bit checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && checks_armed) begin
      if (take_start) begin
        assert (queue_count != 4'd0);
        assert (!(queue[queue_read] && dec_uncorrectable));
      end
      if (decision_valid && !take_start) begin
        assert (queue_count != 4'(QUEUE_FLITS));
      end
      if (beat_in) begin
        assert (fifo_count != 4'(STORAGE) || out_free);
      end
    end
  end

`endif

endmodule
