module fec_rx_slots (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       phy_rx_valid,
  input  logic       phy_rx_start,
  input  logic       permit,
  input  logic       ack_toggle,
  input  logic [3:0] free_gray,
  output logic       rx_alive,
  output logic       request_toggle,
  output logic       beat_enable,
  output logic       beat_first,
  output logic       holding_load,
  output logic       write_enable,
  output logic [5:0] write_addr
);

  logic       valid_q;
  logic       start_q;
  logic       permit_sync;
  logic       ack_sync;
  logic [3:0] free_sync;
  logic [3:0] free_ptr;
  logic       running;

  logic [3:0] commit_ptr;
  logic       holding_busy;
  logic       holding_fresh;
  logic       slots_full;

  logic       in_flit;
  logic [3:0] next_index;
  logic       admitted;
  logic       first;
  logic       framed;
  logic [3:0] beat_index;
  logic       admit;
  logic       beat_admitted;
  logic       last;
  logic       commit;

  // input register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= phy_rx_valid;
      start_q <= phy_rx_start;
    end
  end

  // crossings from core_clk
  sync_bit u_permit_sync (
    .clk      (clk),
    .data_in  (permit),
    .data_out (permit_sync)
  );

  sync_bit u_ack_sync (
    .clk      (clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_free_sync
    sync_bit u_free_sync (
      .clk      (clk),
      .data_in  (free_gray[i]),
      .data_out (free_sync[i])
    );
  end

  assign free_ptr = {free_sync[3], ^free_sync[3:2], ^free_sync[3:1], ^free_sync[3:0]};

  // reset handshake: alive rises only while the core withholds its permit
  always_ff @(posedge clk) begin
    if (!srst_n)
      rx_alive <= 1'b0;
    else if (!permit_sync)
      rx_alive <= 1'b1;
  end

  assign running = srst_n & rx_alive & permit_sync;

  // flit framing
  assign first = valid_q & start_q;
  assign framed = first | (valid_q & in_flit);
  assign beat_index = first ? 4'd0 : next_index;
  assign last = framed & (beat_index == 4'd8);

  always_ff @(posedge clk) begin
    if (!running) begin
      in_flit <= 1'b0;
      next_index <= 4'd0;
      admitted <= 1'b0;
    end else if (framed) begin
      in_flit <= ~last;
      next_index <= beat_index + 4'd1;
      if (first)
        admitted <= admit;
    end
  end

  // admission at the first beat. The holding register may still hold the
  // previous flit, whose acknowledge returns well within nine beats; it counts
  // as busy only once a later flit has reached its last beat.
  assign holding_busy = request_toggle ^ ack_sync;
  assign slots_full = (commit_ptr[3] != free_ptr[3]) & (commit_ptr[2:0] == free_ptr[2:0]);
  assign admit = ~slots_full & (~holding_busy | holding_fresh);
  assign beat_admitted = first ? admit : admitted;

  assign beat_enable = running & framed & beat_admitted;
  assign beat_first = first;
  assign write_enable = beat_enable & ~beat_index[3];
  assign write_addr = {commit_ptr[2:0], beat_index[2:0]};

  // the holding register must be free again by the last beat
  assign commit = beat_enable & last & ~holding_busy;
  assign holding_load = commit;

  // crossing state, held until the core side withdraws its permit
  always_ff @(posedge clk) begin
    if (!permit_sync) begin
      request_toggle <= 1'b0;
      commit_ptr <= 4'd0;
      holding_fresh <= 1'b0;
    end else begin
      if (commit) begin
        request_toggle <= ~request_toggle;
        commit_ptr <= commit_ptr + 4'd1;
      end
      if (commit)
        holding_fresh <= 1'b1;
      else if (beat_enable & last)
        holding_fresh <= 1'b0;
    end
  end

endmodule
