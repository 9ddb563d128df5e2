`timescale 1ns/1ps

module link_partner #(
  parameter int INDEX = 0
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic [255:0] phy_tx_data,
  input  logic         phy_tx_valid,
  input  logic         phy_tx_start,
  output logic [255:0] phy_rx_data,
  output logic         phy_rx_valid,
  output logic         phy_rx_start
);

  import holbaek_tb_pkg::*;

  // link and receiver state, written on core_clk

  bit active = 0;
  bit peer_seen = 0;
  bit confirmed = 0;
  int flush = 0;
  bit [5:0] expected = 0;
  bit waiting = 0;
  bit req_bit = 0;
  int timer = 0;
  bit [5:0] oldest = 0;
  bit [5:0] last_req_seen = 0;
  int request_count = 0;
  bit [5:0] request_from = 0;
  int restart_count = 0;
  int seen_force_request = 0;
  int seen_drop_dut_data = 0;
  int seen_corrupt_dut_replay = 0;
  int seen_corrupt_dut_nak = 0;
  localparam int RX_STREAM = 5 + INDEX;

  // transmit state, written on rx_clk

  bit [5:0] next_seq = 0;
  bit [31:0] store_tag [64];
  bit [5:0] replay_ptr = 0;
  bit [5:0] replay_end = 0;
  int request_handled = 0;
  int restart_handled = 0;
  int seen_cut = 0;
  int seen_corrupt_far_data = 0;
  int seen_corrupt_far_replay = 0;
  int seen_corrupt_far_nak = 0;
  int seen_codeword7 = 0;
  int seen_resend = 0;
  int seen_bad_ack = 0;
  frame_t frame = '0;
  int beat = 9;
  int beats_to_send = 9;
  bit frame_lost = 0;
  bit last_sent_req = 0;
  bit last_built_req = 0;
  int sent_kind = 0;
  bit [33:0] sent_key = 0;
  bit [15:0] sent_header = 0;
  int sent_count = 0;
  bit sent_active = 0;
  real sent_launch = 0.0;
  localparam int TX_STREAM = 1 + INDEX;

  // phy_tx monitor

  frame_t raw = '0;
  int raw_beats = 0;
  bit in_frame = 0;
  bit started = 0;
  bit start_late_reported = 0;
  real raw_start_time = 0.0;
  int dut_resets_seen = 0;
  bit [5:0] dut_next_estimate = 0;
  real seq_done_time [64];
  bit seq_done [64];
  bit [5:0] nak_ack = 0;
  real nak_time = 0.0;
  int nak_done = 0;
  bit dut_req_last = 0;
  bit raw_is_replay = 0;
  real last_replay_start = 0.0;
  real stale_mark_time = 0.0;
  bit [17:0] history [16];
  real history_time [16];
  int history_next = 0;
  bit history_shown = 0;

  initial begin
    phy_rx_data = '0;
    phy_rx_valid = 0;
    phy_rx_start = 0;
    for (int s = 0; s < 64; s++) begin
      store_tag[s] = 0;
      seq_done_time[s] = 0.0;
      seq_done[s] = 0;
    end
  end

  function automatic bit [5:0] distance(bit [5:0] from, bit [5:0] to);
    return to - from;
  endfunction

  function automatic void clear_link();
    active = 0;
    peer_seen = 0;
    confirmed = 0;
    expected = 0;
    waiting = 0;
    req_bit = 0;
    timer = 0;
    oldest = 0;
    last_req_seen = 0;
    dut_req_last = 0;
    far_active[INDEX] = 0;
    far_confirmed[INDEX] = 0;
  endfunction

  function automatic void new_request();
    waiting = 1;
    req_bit = !req_bit;
    timer = 0;
    far_requests[INDEX]++;
  endfunction

  // going active and restarting both begin a new sequence space, and the transmit side clears its own part
  function automatic void go_active();
    active = 1;
    confirmed = 0;
    expected = 0;
    waiting = 0;
    req_bit = 0;
    timer = 0;
    oldest = 0;
    last_req_seen = 0;
    dut_req_last = 0;
    restart_count++;
    far_active[INDEX] = 1;
    dut_in_init[INDEX] = 0;
    far_confirmed[INDEX] = 0;
  endfunction

  function automatic void restart();
    clear_link();
    peer_seen = 1;
    restart_count++;
    far_restarts[INDEX]++;
    sb_mark_loss(TO_ADAPTER, INDEX);
  endfunction

  function automatic void deliver(flit_t flit);
    bit [31:0] tag;
    tag = flit[47:16];
    sb_deliver(TO_FAR, INDEX, tag, $realtime);
  endfunction

  // link rules for one received flit
  function automatic void receive(bit [15:0] header, flit_t flit, bit correctable);
    int kind;
    bit [5:0] seq;
    bit [5:0] ack;
    bit nak;
    bit req;
    bit [5:0] behind;
    kind = int'(header[1:0]);
    seq = header[7:2];
    ack = header[13:8];
    nak = header[14];
    req = header[15];
    if (verbose > 3 && INDEX == trace_module)
      $display("module %0d: receive kind %0d seq %0d correctable %0d flush %0d active %0d expected %0d", INDEX, kind, seq, correctable, flush, active, expected);
    if (flush > 0)
      return;

    if (!active) begin
      if (!correctable)
        return;
      if (kind == TYPE_INIT)
        peer_seen = 1;
      else if (kind == TYPE_INIT_SEEN || peer_seen) begin
        peer_seen = 1;
        go_active();
      end
      return;
    end

    if (!correctable) begin
      if (verbose > 1 && !waiting)
        $display("module %0d: far end requests a replay after an uncorrectable frame", INDEX);
      if (!waiting)
        new_request();
      return;
    end
    if (kind == TYPE_INIT) begin
      restart();
      return;
    end
    if (kind == TYPE_INIT_SEEN)
      return;
    confirmed = 1;
    far_confirmed[INDEX] = 1;

    // transmitter side: acknowledgement and replay request
    if (distance(oldest, ack) <= distance(oldest, next_seq))
      oldest = ack;
    if (req != dut_req_last) begin
      dut_req_toggles[INDEX]++;
      if (dut_req_toggle_time[INDEX] > 0.0)
        dut_req_toggle_interval[INDEX] = $realtime - dut_req_toggle_time[INDEX];
      dut_req_toggle_time[INDEX] = $realtime;
      dut_req_last = req;
    end
    if (nak && req != last_req_seen && distance(oldest, ack) <= distance(oldest, next_seq)) begin
      request_from = ack;
      request_count++;
    end
    last_req_seen = req;

    // receiver side
    behind = distance(seq, expected);
    if (kind == TYPE_DATA && behind == 0) begin
      deliver(flit);
      expected = expected + 1;
      waiting = 0;
    end else if (kind == TYPE_DATA && behind >= 1 && behind <= WINDOW) begin
    end else if (kind == TYPE_NOP && behind == 0) begin
    end else if (!waiting) begin
      if (verbose > 1)
        $display("module %0d: far end requests a replay, type %0d seq %0d while %0d is expected", INDEX, kind, seq, expected);
      new_request();
    end
  endfunction

  // checks on a complete frame as the dut sent it
  function automatic void check_raw(frame_t frame_in, bit [255:0] syndrome);
    bit [15:0] header;
    bit [31:0] tag;
    flit_t expected_flit;
    int kind;
    bit [7:0] wrong;
    header = frame_in[15:0];
    kind = int'(header[1:0]);
    if (syndrome != 0) begin
      fail($sformatf("module %0d: phy_tx frame with wrong parity (header %h)", INDEX, header));
      return;
    end
    if (kind == TYPE_INIT || kind == TYPE_INIT_SEEN) begin
      if (header[15:2] != 0)
        fail($sformatf("module %0d: init frame with nonzero fields %h", INDEX, header));
      if (frame_in[2047:16] != 0)
        fail($sformatf("module %0d: init frame with nonzero payload", INDEX));
    end else if (kind == TYPE_NOP) begin
      if (frame_in[2047:16] != 0)
        fail($sformatf("module %0d: NOP frame with nonzero payload", INDEX));
    end else begin
      tag = frame_in[47:16];
      expected_flit = make_flit(tag);
      if (frame_in[2047:16] != expected_flit[2047:16]) begin
        wrong = 0;
        for (int b = 7; b >= 0; b--)
          if (frame_in[256 * b +: 256] != expected_flit[256 * b +: 256] && (b > 0 || frame_in[255:16] != expected_flit[255:16]))
            wrong[b] = 1;
        fail($sformatf("module %0d: phy_tx data frame seq %0d carries wrong payload (tag %h, beats %b differ)", INDEX, header[7:2], tag, wrong));
        if (verbose > 0)
          for (int b = 0; b < 8; b++)
            if (wrong[b])
              $display("module %0d: beat %0d reads %h, expected %h", INDEX, b, frame_in[256 * b +: 256], expected_flit[256 * b +: 256]);
      end
    end
  endfunction

  // frame starts as the dut sent them: sequence order and replay latency
  function automatic void check_start(bit [15:0] header, real launch);
    int kind;
    bit [5:0] seq;
    int latency;
    real earlier_replay;
    earlier_replay = last_replay_start;
    kind = int'(header[1:0]);
    seq = header[7:2];
    raw_is_replay = 0;
    if (kind == TYPE_INIT || kind == TYPE_INIT_SEEN) begin
      dut_next_estimate = 0;
      for (int s = 0; s < 64; s++)
        seq_done[s] = 0;
      return;
    end
    // the estimate is the next flit to be sent whole, which a NOP carries
    if (kind == TYPE_NOP && seq != dut_next_estimate)
      fail($sformatf("module %0d: NOP carries seq %0d, but the next flit to be sent whole is %0d", INDEX, seq, dut_next_estimate));
    if (kind == TYPE_DATA) begin
      if (seq == dut_next_estimate)
        seq_done[6'(seq + 32)] = 0;
      else if (distance(seq, dut_next_estimate) > WINDOW && !far_lenient[INDEX])
        fail($sformatf("module %0d: data frame seq %0d outside the window (next to be sent whole %0d)", INDEX, seq, dut_next_estimate));
      else begin
        dut_replayed_frames[INDEX]++;
        raw_is_replay = 1;
        last_replay_start = launch;
      end
    end

    if (nak_done != far_nak_id[INDEX]) begin
      if (kind == TYPE_DATA && seq == nak_ack && seq_done[seq] && seq_done_time[seq] < nak_time + hdr_depth_min * core_period
          && earlier_replay < nak_time + (hdr_depth_min - 10) * core_period) begin
        // core edges come a whole number of cycles apart, so hdr_valid is no earlier than this
        latency = int'($floor((launch - nak_time) / core_period + 0.001)) - hdr_depth_min;
        if (verbose > 0 && latency > 8)
          $display("module %0d: replay of seq %0d %0d cycles after the NAK at %0.3f ns", INDEX, seq, latency, nak_time);
        replay_samples[INDEX]++;
        if (latency > replay_latency_max[INDEX])
          replay_latency_max[INDEX] = latency;
        nak_done = far_nak_id[INDEX];
      end else if (raw_is_replay && seq == nak_ack) begin
        // a replay that was running when the NAK came gives no figure
        nak_done = far_nak_id[INDEX];
      end else if (launch > nak_time + (hdr_depth_min + 40) * core_period) begin
        if (measure_replay[INDEX] && seq_done[nak_ack] && seq_done_time[nak_ack] < nak_time + hdr_depth_min * core_period)
          fail($sformatf("module %0d: no replay of seq %0d within 40 cycles of the NAK", INDEX, nak_ack));
        nak_done = far_nak_id[INDEX];
      end
    end
  endfunction

  function automatic void show_history();
    int k;
    if (history_shown)
      return;
    history_shown = 1;
    for (int i = 0; i < 16; i++) begin
      k = (history_next + i) % 16;
      $display("  module %0d phy_tx at %0.1f ns: valid %0d start %0d bytes 1 and 0 %h", INDEX, history_time[k], history[k][17], history[k][16], history[k][15:0]);
    end
  endfunction

  // receive side on core_clk

  bit [255:0] syndrome = '0;
  frame_t received = '0;
  flit_t decoded = '0;

  always @(posedge core_clk) begin
    bit [15:0] header;
    int corrected;
    bit lost;
    bit correctable;
    int kind;
    flit_t watched;
    string what;
    bit [7:0] wrong;

    // phy_tx stream checks
    if (dut_in_reset || dut_resets == 0) begin
      in_frame = 0;
      started = 0;
      start_late_reported = 0;
      raw_beats = 0;
    end else begin
      if (!started) begin
        if (phy_tx_valid) begin
          started = 1;
          if (!phy_tx_start)
            fail($sformatf("module %0d: first phy_tx beat after reset without start", INDEX));
        end else if ($realtime > dut_release_time + 24 * core_period && !start_late_reported) begin
          fail($sformatf("module %0d: phy_tx valid not high 24 cycles after core reset", INDEX));
          start_late_reported = 1;
        end
      end else if (!phy_tx_valid)
        fail($sformatf("module %0d: phy_tx valid low after reset", INDEX));

      history[history_next] = {phy_tx_valid, phy_tx_start, phy_tx_data[15:0]};
      history_time[history_next] = $realtime;
      history_next = (history_next + 1) % 16;
      if (started && phy_tx_valid) begin
        if (phy_tx_start) begin
          if (in_frame && raw_beats < 9) begin
            if (verbose > 1)
              $display("module %0d: dut frame %h cut after %0d beats", INDEX, raw[15:0], raw_beats);
            dut_cut_frames[INDEX]++;
            if (raw[1:0] == 2'(TYPE_DATA) && raw[7:2] == dut_next_estimate)
              dut_cut_new_frames[INDEX]++;
            else if (raw[1:0] == 2'(TYPE_DATA))
              dut_cut_data_frames[INDEX]++;
          end
          in_frame = 1;
          raw_beats = 0;
          raw_start_time = $realtime - core_period;
          check_start(phy_tx_data[15:0], raw_start_time);
        end else if (!in_frame || raw_beats == 9) begin
          fail($sformatf("module %0d: phy_tx beat without start after a complete frame", INDEX));
          show_history();
          in_frame = 0;
        end
        if (in_frame) begin
          raw[256 * raw_beats +: 256] = phy_tx_data;
          raw_beats++;
        end
      end
    end

    if (stale_mark_time > 0.0 && $realtime >= stale_mark_time) begin
      sb_mark_stale(TO_ADAPTER, INDEX);
      stale_mark_time = 0.0;
    end

    // link side of the far end
    if (far_reset[INDEX]) begin
      clear_link();
      flush = far_timeout[INDEX];
      seen_force_request = cmd_force_request[INDEX];
    end else begin
      if (flush > 0)
        flush--;
      if (active && waiting) begin
        timer++;
        if (timer >= far_timeout[INDEX])
          new_request();
      end
      if (seen_force_request != cmd_force_request[INDEX]) begin
        seen_force_request = cmd_force_request[INDEX];
        if (active)
          new_request();
      end
    end

    if (in_frame && raw_beats == 9) begin
      in_frame = 0;
      syndrome = frame_syndromes(raw);
      check_raw(raw, syndrome);
      header = raw[15:0];
      kind = int'(header[1:0]);
      if (verbose > 2 && INDEX == trace_module)
        $display("module %0d: dut frame %h from %0.1f ns, parity %s, far end expects %0d", INDEX, header, raw_start_time,
                 syndrome == 0 ? "good" : "bad", expected);
      dut_frames[INDEX]++;

      // directed cases: the next data frames as the adapter gave them
      if (kind == TYPE_DATA && watch_flit[INDEX].size() > 0) begin
        watched = watch_flit[INDEX].pop_front();
        what = watch_what[INDEX].pop_front();
        wrong = 0;
        for (int b = 0; b < 8; b++)
          if (raw[256 * b +: 256] != watched[256 * b +: 256] && (b > 0 || raw[255:16] != watched[255:16]))
            wrong[b] = 1;
        if (syndrome != 0 || wrong != 0)
          fail($sformatf("module %0d: %s: data frame seq %0d (tag %h, parity %s) differs from the flit given (tag %h) in beats %b",
                         INDEX, what, header[7:2], raw[47:16], syndrome == 0 ? "good" : "bad", watched[47:16], wrong));
      end

      // a flit whose codeword 7 failed is not acknowledged before it is sent again
      if (codeword7_armed[INDEX] && syndrome == 0 && (kind == TYPE_NOP || kind == TYPE_DATA)) begin
        if (distance(codeword7_seq[INDEX], header[13:8]) >= 1 && distance(codeword7_seq[INDEX], header[13:8]) <= WINDOW) begin
          fail($sformatf("module %0d: the dut acknowledged seq %0d (ack %0d) before the far end sent it again, but its codeword 7 was uncorrectable",
                         INDEX, codeword7_seq[INDEX], header[13:8]));
          codeword7_armed[INDEX] = 0;
        end
        if (header[14] && distance(header[13:8], codeword7_seq[INDEX]) < WINDOW)
          codeword7_nak[INDEX] = 1;
      end

      if (kind == TYPE_DATA) begin
        seq_done[header[7:2]] = 1;
        seq_done_time[header[7:2]] = $realtime;
        if (header[7:2] == dut_next_estimate)
          dut_next_estimate = dut_next_estimate + 1;
      end
      if (kind == TYPE_INIT || kind == TYPE_INIT_SEEN) begin
        dut_init_frames[INDEX]++;
        // once the dut has restarted, no flit of the far end's earlier session may reach its adapter
        if (!dut_in_init[INDEX] && (!active || kind == TYPE_INIT))
          stale_mark_time = $realtime + 40 * core_period;
        if (!active || kind == TYPE_INIT)
          dut_in_init[INDEX] = 1;
        if (!dut_init_allowed[INDEX])
          fail($sformatf("module %0d: the dut sent an init frame with no reset at either end", INDEX));
        if (kind == TYPE_INIT_SEEN && raw_start_time < dut_flush_until)
          fail($sformatf("module %0d: init type 3 %0.1f cycles after core reset, within the flush of one replay timeout",
                         INDEX, (raw_start_time - dut_release_time) / core_period));
        // flits that the dut accepted before it restarted are dropped with it
        sb_mark_loss(TO_FAR, INDEX);
      end

      // channel from the dut
      lost = 0;
      correctable = (syndrome == 0);
      received = raw;
      if (kind == TYPE_DATA && seen_drop_dut_data != cmd_drop_dut_data[INDEX]) begin
        seen_drop_dut_data = cmd_drop_dut_data[INDEX];
        lost = 1;
      end else if (kind == TYPE_DATA && raw_is_replay && seen_corrupt_dut_replay != cmd_corrupt_dut_replay[INDEX]) begin
        seen_corrupt_dut_replay = cmd_corrupt_dut_replay[INDEX];
        correctable = 0;
      end else if (header[14] && header[15] != last_req_seen && seen_corrupt_dut_nak != cmd_corrupt_dut_nak[INDEX]) begin
        seen_corrupt_dut_nak = cmd_corrupt_dut_nak[INDEX];
        correctable = 0;
      end else if (below(RX_STREAM, 1000) < tx_lost_permille[INDEX])
        lost = 1;
      else if (below(RX_STREAM, 1000) < tx_uncorrectable_permille[INDEX])
        correctable = 0;
      else if (below(RX_STREAM, 1000) < tx_correctable_permille[INDEX]) begin
        received = raw ^ pattern_codewords(RX_STREAM, 0, 2);
        corrected = decode_frame(received, decoded);
        if (corrected <= 0 || decoded != raw[2047:0])
          fail($sformatf("module %0d: testbench decoder did not restore a frame", INDEX));
      end
      if (!lost && !far_reset[INDEX])
        receive(header, raw[2047:0], correctable);
    end
  end

  // transmit side on rx_clk

  function automatic void build_frame();
    flit_t flit;
    frame_t mask;
    bit [15:0] header;
    bit [31:0] tag;
    bit [5:0] seq;
    int kind;
    bit replay;
    bit vector;
    int count;
    bit [33:0] key;

    kind = TYPE_NOP;
    seq = next_seq;
    tag = 0;
    replay = 0;
    vector = 0;
    if (!active) begin
      kind = peer_seen ? TYPE_INIT_SEEN : TYPE_INIT;
      seq = 0;
    end else if (replay_ptr != replay_end) begin
      kind = TYPE_DATA;
      seq = replay_ptr;
      tag = store_tag[replay_ptr];
      replay_ptr = replay_ptr + 1;
      replay = 1;
    end else if (seen_resend != cmd_far_resend[INDEX]) begin
      // a flit sent before, far_resend_behind numbers back, as a late duplicate
      seen_resend = cmd_far_resend[INDEX];
      kind = TYPE_DATA;
      seq = next_seq - 6'(far_resend_behind[INDEX]);
      tag = store_tag[seq];
      replay = 1;
    end else if (confirmed && far_source_on[INDEX] && far_source_count[INDEX] < far_source_limit[INDEX]
                 && distance(oldest, next_seq) < WINDOW) begin
      kind = TYPE_DATA;
      seq = next_seq;
      if (far_source_count[INDEX] >= far_vector_start[INDEX]
          && far_source_count[INDEX] < far_vector_start[INDEX] + far_vector_count[INDEX]) begin
        tag = vector_tag(far_vector_first[INDEX] + far_source_count[INDEX] - far_vector_start[INDEX]);
        vector = 1;
      end else
        tag = random_tag(TO_ADAPTER, INDEX, far_source_count[INDEX]);
      far_source_count[INDEX]++;
      store_tag[next_seq] = tag;
      next_seq = next_seq + 1;
      sb_push(TO_ADAPTER, INDEX, tag);
    end

    if (kind == TYPE_INIT || kind == TYPE_INIT_SEEN)
      header = make_header(kind, 0, 0, 0, 0);
    else
      header = make_header(kind, seq, expected, waiting, req_bit);
    // the first NAK of a new request names a flit outside the dut's window
    if (active && header[14] && header[15] != last_built_req && seen_bad_ack != cmd_far_bad_ack[INDEX]) begin
      seen_bad_ack = cmd_far_bad_ack[INDEX];
      header[13:8] = header[13:8] + 6'd20;
    end
    flit = (kind == TYPE_DATA) ? make_flit(tag) : '0;
    flit[15:0] = header;
    frame = encode_flit(flit);

    // channel into the dut
    mask = '0;
    frame_lost = 0;
    beats_to_send = 9;
    if (kind == TYPE_DATA && !replay && !vector && seen_codeword7 != cmd_codeword7_far_data[INDEX]) begin
      seen_codeword7 = cmd_codeword7_far_data[INDEX];
      mask = pattern_codeword7(TX_STREAM);
      codeword7_seq[INDEX] = seq;
      codeword7_index[INDEX] = sb_pushed[TO_ADAPTER][INDEX] - 1;
      codeword7_sent[INDEX]++;
      codeword7_armed[INDEX] = 1;
      codeword7_nak[INDEX] = 0;
    end else if (kind == TYPE_DATA && !replay && !vector && seen_corrupt_far_data != cmd_corrupt_far_data[INDEX]) begin
      seen_corrupt_far_data = cmd_corrupt_far_data[INDEX];
      mask = pattern_uncorrectable(TX_STREAM);
    end else if (replay && seen_corrupt_far_replay != cmd_corrupt_far_replay[INDEX]) begin
      seen_corrupt_far_replay = cmd_corrupt_far_replay[INDEX];
      mask = pattern_uncorrectable(TX_STREAM);
    end else if (active && header[14] && header[15] != last_sent_req && seen_corrupt_far_nak != cmd_corrupt_far_nak[INDEX]) begin
      seen_corrupt_far_nak = cmd_corrupt_far_nak[INDEX];
      mask = pattern_uncorrectable(TX_STREAM);
    end else if (vector && !replay)
      mask = vector_errors(int'(tag[5:0]));
    else if (below(TX_STREAM, 1000) < rx_lost_permille[INDEX])
      frame_lost = 1;
    else if (below(TX_STREAM, 1000) < rx_cut_permille[INDEX])
      beats_to_send = 1 + below(TX_STREAM, 8);
    else if (below(TX_STREAM, 1000) < rx_uncorrectable_permille[INDEX])
      mask = pattern_uncorrectable(TX_STREAM);
    else if (below(TX_STREAM, 1000) < rx_correctable_permille[INDEX]) begin
      if (rx_single_byte[INDEX])
        mask = pattern_single(TX_STREAM);
      else if (below(TX_STREAM, 1000) < rx_burst_permille[INDEX])
        mask = pattern_burst(TX_STREAM);
      else
        mask = pattern_codewords(TX_STREAM, rx_every_codeword[INDEX], rx_most_per_codeword[INDEX]);
    end
    frame = frame ^ mask;

    key = {2'(INDEX), tag};
    if (kind == TYPE_DATA)
      tag_sends[key] = tag_sends.exists(key) ? tag_sends[key] + 1 : 1;
    if (mask == 0)
      count = 0;
    else
      count = decode_frame(frame, flit);
    // the NAK sweep needs the launch before the frame is complete
    if (active && header[14] && header[15] != last_built_req) begin
      far_nak_built_id[INDEX]++;
      far_nak_built_time[INDEX] = $realtime;
    end
    if (active)
      last_built_req = header[15];
    sent_kind = kind;
    sent_key = key;
    sent_header = header;
    sent_count = count;
    sent_active = active;
    sent_launch = $realtime;
  endfunction

  // the dut sees a frame only once its last beat is out, so that is when it counts
  function automatic void frame_sent();
    if (frame_lost || beats_to_send < 9)
      return;
    if (codeword7_armed[INDEX] && sent_kind == TYPE_DATA && sent_count >= 0 && sent_header[7:2] == codeword7_seq[INDEX])
      codeword7_armed[INDEX] = 0;
    if (sent_count > 0 && count_errors[INDEX]) begin
      injected_corrected[INDEX] += sent_count;
      if (sent_kind != TYPE_DATA)
        injected_corrected_control[INDEX] += sent_count;
    end
    if (sent_count < 0 && count_errors[INDEX])
      injected_uncorrectable[INDEX]++;
    if (verbose > 2 && sent_count != 0)
      $display("module %0d: frame %h with %0d corrected symbols", INDEX, sent_header, sent_count);
    if (sent_kind == TYPE_DATA && sent_count >= 0)
      tag_launch[sent_key] = sent_launch;
    if (sent_count >= 0 && sent_active) begin
      if (sent_header[14] && sent_header[15] != last_sent_req) begin
        if (verbose > 1)
          $display("module %0d: far end NAK from seq %0d, header %h", INDEX, sent_header[13:8], sent_header);
        far_announced[INDEX]++;
        nak_ack = sent_header[13:8];
        nak_time = sent_launch;
        far_nak_id[INDEX]++;
      end
      last_sent_req = sent_header[15];
    end
  endfunction

  logic [255:0] rx_data_next = '0;
  bit rx_valid_next = 0;
  bit rx_start_next = 0;

  // inputs change on the falling edge, away from the design's gated clocks
  always @(negedge rx_clk) begin
    phy_rx_data = rx_data_next;
    phy_rx_valid = rx_valid_next;
    phy_rx_start = rx_start_next;
  end

  always @(posedge rx_clk) begin
    if (far_reset[INDEX]) begin
      rx_valid_next = 0;
      rx_start_next = 0;
      next_seq = 0;
      replay_ptr = 0;
      replay_end = 0;
      beat = 9;
      beats_to_send = 9;
      last_sent_req = 0;
      last_built_req = 0;
      request_handled = request_count;
      restart_handled = restart_count;
      seen_cut = cmd_cut_far_frame[INDEX];
      seen_resend = cmd_far_resend[INDEX];
      seen_bad_ack = cmd_far_bad_ack[INDEX];
    end else begin
      if (restart_handled != restart_count) begin
        restart_handled = restart_count;
        request_handled = request_count;
        next_seq = 0;
        replay_ptr = 0;
        replay_end = 0;
        last_sent_req = 0;
        last_built_req = 0;
        beat = 9;
      end
      if (request_handled != request_count) begin
        request_handled = request_count;
        replay_ptr = request_from;
        replay_end = next_seq;
        if (far_abandon[INDEX])
          beat = 9;
      end
      if (seen_cut != cmd_cut_far_frame[INDEX]) begin
        seen_cut = cmd_cut_far_frame[INDEX];
        beat = 9;
      end

      if (beat >= beats_to_send)
        beat = 9;
      if (far_hold[INDEX] && beat == 9) begin
        rx_valid_next = 0;
        rx_start_next = 0;
      end else if (below(TX_STREAM, 1000) < far_gap_permille[INDEX]) begin
        rx_valid_next = 0;
        rx_start_next = 0;
      end else begin
        if (beat == 9) begin
          build_frame();
          beat = 0;
        end
        rx_data_next = frame[256 * beat +: 256];
        rx_valid_next = !frame_lost;
        rx_start_next = !frame_lost && beat == 0;
        if (beat == 0) begin
          far_frame_starts[INDEX]++;
          if (verbose > 2 && INDEX == trace_module)
            $display("module %0d: far end frame %h%s%s", INDEX, sent_header, frame_lost ? " lost" : "",
                     beats_to_send < 9 ? " cut" : "");
        end
        beat++;
        if (beat == beats_to_send)
          frame_sent();
      end
    end
  end

endmodule
