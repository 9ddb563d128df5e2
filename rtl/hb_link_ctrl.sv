module hb_link_ctrl (
  input  logic        clk,
  input  logic        srst_n,

  input  logic [15:0] hdr_data,
  input  logic        hdr_valid,
  input  logic [5:0]  hdr_status,
  input  logic [11:0] replay_timeout,

  output logic        header_update,
  output logic [5:0]  header_ack,
  output logic        header_nak,
  output logic        header_req,
  output logic        restart,

  output logic        link_active,
  output logic        peer_seen,
  output logic        peer_confirmed,
  output logic        tx_enabled,
  output logic [5:0]  expected,
  output logic        waiting,
  output logic        req,

  output logic        decision_valid,
  output logic        decision_deliver,

  output logic [4:0]  event_corrected,
  output logic        event_uncorrectable,
  output logic        event_request
);

  localparam logic [1:0] TYPE_NOP = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_INIT_SEEN = 2'd3;

  // hdr_* leaves a register in the partition, so the header is used as it arrives
  logic [1:0] flit_type;
  logic [5:0] seq;
  logic       flushing;
  logic       seen;
  logic       good;
  logic       is_nop;
  logic       is_data;
  logic       is_flit;

  assign flit_type = hdr_data[1:0];
  assign seq = hdr_data[7:2];
  assign header_ack = hdr_data[13:8];
  assign header_nak = hdr_data[14];
  assign header_req = hdr_data[15];

  assign seen = hdr_valid & ~flushing;
  assign good = seen & ~hdr_status[5];
  assign is_nop = flit_type == TYPE_NOP;
  assign is_data = flit_type == TYPE_DATA;
  assign is_flit = is_nop | is_data;

  // link state events
  logic go_active;

  assign go_active = ~link_active & good & ((flit_type == TYPE_INIT_SEEN) | (is_flit & peer_seen));
  assign restart = link_active & good & (flit_type == TYPE_INIT);
  assign header_update = link_active & good & is_flit;

  // delivery rules
  logic [5:0] behind;
  logic       in_order;
  logic       duplicate;
  logic       out_of_order;
  logic       deliver;
  logic [11:0] timer;
  logic       timer_done;
  logic       new_request;

  assign behind = expected - seq;
  assign in_order = behind == 6'd0;
  assign duplicate = (behind != 6'd0) & (behind <= 6'd32);
  assign deliver = header_update & is_data & in_order;
  assign out_of_order = (is_nop & ~in_order) | (is_data & ~in_order & ~duplicate);
  assign timer_done = timer[11:1] == 11'd0;
  assign new_request = link_active & ((seen & (hdr_status[5] | out_of_order) & ~waiting) | (waiting & timer_done & ~deliver));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      link_active <= 1'b0;
      peer_seen <= 1'b0;
      peer_confirmed <= 1'b0;
      flushing <= 1'b1;
      expected <= 6'd0;
      waiting <= 1'b0;
      req <= 1'b0;
    end else if (restart) begin
      link_active <= 1'b0;
      peer_seen <= 1'b1;
      peer_confirmed <= 1'b0;
      expected <= 6'd0;
      waiting <= 1'b0;
      req <= 1'b0;
    end else begin
      if (~link_active & good & ~is_flit) begin
        peer_seen <= 1'b1;
      end
      if (go_active) begin
        link_active <= 1'b1;
      end
      if (header_update) begin
        peer_confirmed <= 1'b1;
      end
      if (flushing & timer_done) begin
        flushing <= 1'b0;
      end
      if (deliver) begin
        expected <= expected + 6'd1;
        waiting <= 1'b0;
      end
      if (new_request) begin
        waiting <= 1'b1;
        req <= ~req;
      end
    end
  end

  // one timer serves the flush after reset and the replay wait
  always_ff @(posedge clk) begin
    if (!srst_n || new_request) begin
      timer <= replay_timeout;
    end else if ((flushing || waiting) && !timer_done) begin
      timer <= timer - 12'd1;
    end
  end

  assign tx_enabled = link_active & peer_confirmed;

  assign decision_valid = hdr_valid;
  assign decision_deliver = deliver;

  // counter events, in the active state only
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      event_corrected <= 5'd0;
      event_uncorrectable <= 1'b0;
      event_request <= 1'b0;
    end else begin
      event_corrected <= (hdr_valid & link_active) ? hdr_status[4:0] : 5'd0;
      event_uncorrectable <= hdr_valid & link_active & hdr_status[5];
      event_request <= new_request;
    end
  end

endmodule
