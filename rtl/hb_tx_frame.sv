module hb_tx_frame (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         header_update,
  input  logic [5:0]   header_ack,
  input  logic         header_nak,
  input  logic         header_req,
  input  logic         restart,

  input  logic         link_init,
  input  logic         peer_seen,
  input  logic         tx_enabled,
  input  logic [5:0]   ack_field,
  input  logic         nak_field,
  input  logic         req_field,

  input  logic [3:0]   available,
  input  logic [255:0] head,
  output logic         pop,

  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_start,

  output logic         event_replay,
  output logic         replay_in_progress
);

  localparam logic [1:0] KIND_NOP = 2'd0;
  localparam logic [1:0] KIND_INIT = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_REPLAY = 2'd3;

  // frame and sequence state
  logic [3:0] phase;
  logic [1:0] frame_kind;
  logic [5:0] frame_seq;
  logic       frame_init3;
  logic [5:0] next_seq;
  logic [5:0] stored_next;
  logic [5:0] oldest;
  logic       partial;
  logic [3:0] partial_written;
  logic       replay_active;
  logic [5:0] replay_seq;
  logic       last_req;

  // ack window from oldest to stored_next, both included
  logic wrapped;
  logic above_oldest;
  logic up_to_stored;
  logic below_stored;
  logic ack_in_window;
  logic replay_from_ack;
  logic new_request;
  logic replay_go;
  logic abandon;

  assign wrapped = stored_next < oldest;
  assign above_oldest = header_ack >= oldest;
  assign up_to_stored = header_ack <= stored_next;
  assign below_stored = header_ack < stored_next;
  assign ack_in_window = wrapped ? (above_oldest | up_to_stored) : (above_oldest & up_to_stored);
  assign replay_from_ack = wrapped ? (above_oldest | below_stored) : (above_oldest & below_stored);

  assign new_request = header_update & header_nak & (header_req != last_req) & ack_in_window;
  assign replay_go = new_request & replay_from_ack;
  assign abandon = new_request | restart;

  // regular frame choice, prepared from registers
  logic [3:0] needed;
  logic [5:0] next_offset;
  logic       data_go;
  logic       regular_start;
  logic [1:0] regular_choice;
  logic [1:0] regular_kind;
  logic [5:0] regular_seq;
  logic [3:0] regular_written;
  logic       regular_read;
  logic       regular_write;

  assign needed = partial ? 4'd8 - partial_written : 4'd8;
  assign next_offset = next_seq - oldest;
  assign data_go = tx_enabled & (available >= needed) & (partial | (next_offset < 6'd32));

  always_comb begin
    if (replay_active) begin
      regular_choice = KIND_REPLAY;
    end else if (data_go) begin
      regular_choice = KIND_DATA;
    end else if (link_init) begin
      regular_choice = KIND_INIT;
    end else begin
      regular_choice = KIND_NOP;
    end
  end

  assign regular_start = phase == 4'd0;
  assign regular_kind = regular_start ? regular_choice : frame_kind;
  assign regular_written = (regular_start & ~partial) ? 4'd0 : partial_written;

  always_comb begin
    if (!regular_start) begin
      regular_seq = frame_seq;
    end else if (regular_choice == KIND_REPLAY) begin
      regular_seq = replay_seq;
    end else begin
      regular_seq = stored_next;
    end
  end

  assign regular_read = (phase != 4'd8) & ((regular_kind == KIND_REPLAY) | ((regular_kind == KIND_DATA) & (phase < regular_written)));
  assign regular_write = (phase != 4'd8) & (regular_kind == KIND_DATA) & (phase >= regular_written);

  // a request with nothing to replay still cuts the frame, and the next one is
  // chosen in the usual order, so a partly sent flit is resumed at once
  logic [1:0] empty_choice;
  logic       empty_read;
  logic       empty_write;

  always_comb begin
    if (data_go) begin
      empty_choice = KIND_DATA;
    end else if (link_init) begin
      empty_choice = KIND_INIT;
    end else begin
      empty_choice = KIND_NOP;
    end
  end

  assign empty_read = (empty_choice == KIND_DATA) & partial;
  assign empty_write = (empty_choice == KIND_DATA) & ~partial;

  // operation of this cycle, where a replay request or a restart arrives late and
  // only selects
  logic [1:0] abandon_kind;
  logic [5:0] abandon_seq;
  logic       abandon_read;
  logic       abandon_write;
  logic [2:0] beat_now;
  logic       frame_start;
  logic [1:0] chosen_kind;
  logic [1:0] kind_now;
  logic [5:0] seq_now;
  logic       beat_active;
  logic       read_op;
  logic       write_op;
  logic       data_start;
  logic       regular_replay;

  always_comb begin
    if (restart) begin
      abandon_kind = KIND_INIT;
      abandon_seq = stored_next;
      abandon_read = 1'b0;
      abandon_write = 1'b0;
    end else if (replay_from_ack) begin
      abandon_kind = KIND_REPLAY;
      abandon_seq = header_ack;
      abandon_read = 1'b1;
      abandon_write = 1'b0;
    end else begin
      abandon_kind = empty_choice;
      abandon_seq = stored_next;
      abandon_read = empty_read;
      abandon_write = empty_write;
    end
  end

  assign beat_now = abandon ? 3'd0 : phase[2:0];
  assign frame_start = abandon | regular_start;
  assign chosen_kind = abandon ? abandon_kind : regular_choice;
  assign kind_now = abandon ? abandon_kind : regular_kind;
  assign seq_now = abandon ? abandon_seq : regular_seq;
  assign beat_active = abandon | (phase != 4'd8);
  assign read_op = abandon ? abandon_read : regular_read;
  assign write_op = abandon ? abandon_write : regular_write;
  assign data_start = frame_start & (chosen_kind == KIND_DATA) & ~partial;
  assign regular_replay = regular_start & (regular_choice == KIND_REPLAY);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase <= 4'd0;
      frame_kind <= KIND_INIT;
      frame_seq <= 6'd0;
      frame_init3 <= 1'b0;
    end else begin
      if (abandon) begin
        phase <= 4'd1;
      end else if (phase == 4'd8) begin
        phase <= 4'd0;
      end else begin
        phase <= phase + 4'd1;
      end
      if (frame_start) begin
        frame_kind <= chosen_kind;
        frame_seq <= seq_now;
        frame_init3 <= peer_seen | restart;
      end
    end
  end

  // replay pointer
  logic [5:0] last_stored;

  assign last_stored = stored_next - 6'd1;

  always_ff @(posedge clk) begin
    if (!srst_n || restart) begin
      replay_active <= 1'b0;
      replay_seq <= 6'd0;
    end else if (replay_go) begin
      replay_active <= header_ack != last_stored;
      replay_seq <= header_ack + 6'd1;
    end else if (new_request) begin
      replay_active <= 1'b0;
    end else if (regular_replay) begin
      replay_active <= replay_seq != last_stored;
      replay_seq <= replay_seq + 6'd1;
    end
  end

  // sequence numbers, the partly sent flit and acknowledgements
  always_ff @(posedge clk) begin
    if (!srst_n || restart) begin
      next_seq <= 6'd0;
      stored_next <= 6'd0;
      oldest <= 6'd0;
      partial <= 1'b0;
      partial_written <= 4'd0;
      last_req <= 1'b0;
    end else begin
      if (data_start) begin
        next_seq <= next_seq + 6'd1;
        partial <= 1'b1;
      end
      if (write_op) begin
        if (beat_now == 3'd7) begin
          partial <= 1'b0;
          partial_written <= 4'd0;
          stored_next <= stored_next + 6'd1;
        end else begin
          partial_written <= {1'b0, beat_now} + 4'd1;
        end
      end
      if (header_update) begin
        last_req <= header_req;
        if (ack_in_window) begin
          oldest <= header_ack;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      event_replay <= 1'b0;
    end else begin
      event_replay <= replay_go;
    end
  end

  assign replay_in_progress = replay_active | (frame_kind == KIND_REPLAY);

  // issue stage: memory port registers
  logic         issue_enable;
  logic         issue_write;
  logic [7:0]   issue_address;
  logic [2:0]   issue_beat;
  logic         issue_valid;
  logic         issue_start;
  logic [1:0]   issue_kind;
  logic         issue_init3;
  logic [5:0]   issue_seq;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issue_enable <= 1'b0;
      issue_write <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_enable <= read_op | write_op;
      issue_write <= write_op;
      issue_valid <= beat_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_beat <= beat_now;
    issue_start <= frame_start;
    issue_kind <= kind_now;
    issue_init3 <= frame_start ? (peer_seen | restart) : frame_init3;
    issue_seq <= seq_now;
  end

  // the address's upper bits are the sequence number's lower ones, from the
  // same register: synthesis had merged a register of their own into
  // issue_seq, which left the RTL's registers without a partner in the
  // netlist (holbaek_fec sign-off 1, rtl)
  assign issue_address = {issue_seq[4:0], issue_beat};

  // the buffer is read one cycle after the decision, straight into the macro, and
  // advances then. beat 0 takes the type and sequence number before it is stored
  logic [255:0] write_data;
  logic [255:0] read_data;

  assign pop = issue_write;
  assign write_data[255:16] = head[255:16];
  assign write_data[15:0] = (issue_address[2:0] == 3'd0) ? {8'd0, issue_seq, 2'b01} : head[15:0];

  hb_replay_ram u_ram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (issue_enable),
    .write      (issue_write),
    .address    (issue_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // memory stage: write data delayed to line up with read data
  logic         memory_read;
  logic         memory_write;
  logic         memory_valid;
  logic         memory_start;
  logic [1:0]   memory_kind;
  logic         memory_init3;
  logic [5:0]   memory_seq;
  logic [255:0] memory_data;
  logic         memory_clk;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      memory_valid <= 1'b0;
    end else begin
      memory_read <= issue_enable & ~issue_write;
      memory_write <= issue_write;
      memory_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_start <= issue_start;
    memory_kind <= issue_kind;
    memory_init3 <= issue_init3;
    memory_seq <= issue_seq;
  end

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_data <= write_data;
  end

  // capture stage, placed next to the macro. NOP and init beats capture zero
  logic [255:0] capture;
  logic         capture_clk;
  logic         capture_valid;
  logic         capture_start;
  logic [1:0]   capture_kind;
  logic         capture_init3;
  logic [5:0]   capture_seq;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (memory_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= (read_data & {256{memory_read}}) | (memory_data & {256{memory_write}});
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_start <= memory_start;
    capture_kind <= memory_kind;
    capture_init3 <= memory_init3;
    capture_seq <= memory_seq;
  end

  // current ack, nak and req go in on the way to the partition's input register
  logic [15:0] header;

  always_comb begin
    case (capture_kind)
      KIND_NOP:  header = {req_field, nak_field, ack_field, capture_seq, 2'b00};
      KIND_INIT: header = {14'd0, 1'b1, capture_init3};
      default:   header = {req_field, nak_field, ack_field, capture[7:0]};
    endcase
  end

  assign tx_data[255:16] = capture[255:16];
  assign tx_data[15:0] = capture_start ? header : capture[15:0];
  assign tx_valid = capture_valid;
  assign tx_start = capture_valid & capture_start;

endmodule
