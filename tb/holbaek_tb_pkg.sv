`timescale 1ns/1ps

package holbaek_tb_pkg;

  typedef logic [255:0] beat_t;
  typedef logic [2047:0] flit_t;
  typedef logic [2303:0] frame_t;

  localparam int MODULES = 4;
  localparam int TO_FAR = 0;
  localparam int TO_ADAPTER = 1;
  // header depth of NUM_SOLVERS 4 to 7, and +hdr_depth_min=19 gives that of 8 solvers
  localparam int HDR_DEPTH_MIN = 23;
  localparam int WINDOW = 32;
  localparam int TYPE_NOP = 0;
  localparam int TYPE_DATA = 1;
  localparam int TYPE_INIT = 2;
  localparam int TYPE_INIT_SEEN = 3;
  localparam int DEFAULT_TIMEOUT = 256;
  localparam int VECTOR_FLITS = 64;
  localparam int VECTOR_CORRECTABLE = 56;

  // run state

  real core_period = 1.0;
  bit [31:0] run_seed = 1;
  int error_count = 0;
  int verbose = 0;
  int hdr_depth_min = HDR_DEPTH_MIN;
  int trace_module = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == 40)
      $display("ERROR limit of printed errors reached");
  endfunction

  // random streams, one per process, kept here so that no state passes through inout arguments
  localparam int TEST_STREAM = 0;
  bit [31:0] random_state [32];

  function automatic bit [31:0] next_random(bit [31:0] state);
    bit [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit [31:0] seed_for(int stream);
    bit [31:0] state;
    state = run_seed * 32'h9E3779B1 + 32'h7F4A7C15 * (stream + 1);
    if (state == 0)
      state = 32'h1234567;
    return state;
  endfunction

  function automatic void seed_streams();
    for (int i = 0; i < 32; i++)
      random_state[i] = seed_for(i);
  endfunction

  function automatic bit [31:0] random_word(int stream);
    random_state[stream] = next_random(random_state[stream]);
    return random_state[stream];
  endfunction

  function automatic int below(int stream, int limit);
    bit [31:0] value;
    value = random_word(stream);
    return int'(value % limit);
  endfunction

  // galois field and code

  bit [7:0] gf_exp [512];
  bit [7:0] gf_log [256];
  bit [7:0] generator [4];

  // parity and syndrome contributions of one symbol value at one position
  bit [31:0] parity_table [32][256];
  bit [31:0] syndrome_table [36][256];

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
  endfunction

  function automatic void gf_init();
    bit [8:0] value;
    bit [7:0] poly [5];
    value = 9'd1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value[7:0];
      gf_log[value[7:0]] = 8'(power);
      value = value << 1;
      if (value[8])
        value = value ^ 9'h11D;
    end
    for (int power = 255; power < 512; power++)
      gf_exp[power] = gf_exp[power - 255];

    // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), lowest degree first
    poly[0] = 8'd1;
    for (int i = 1; i < 5; i++)
      poly[i] = 8'd0;
    for (int root = 0; root < 4; root++) begin
      for (int i = 4; i > 0; i--)
        poly[i] = poly[i - 1] ^ gf_mul(gf_exp[root], poly[i]);
      poly[0] = gf_mul(gf_exp[root], poly[0]);
    end
    for (int i = 0; i < 4; i++)
      generator[i] = poly[i];
    build_tables();
  endfunction

  function automatic void build_tables();
    bit [7:0] r0;
    bit [7:0] r1;
    bit [7:0] r2;
    bit [7:0] r3;
    bit [7:0] feedback;
    bit [7:0] power;
    // the code is linear, so a unit symbol's parity scales to every value
    for (int symbol = 0; symbol < 32; symbol++) begin
      r0 = 0;
      r1 = 0;
      r2 = 0;
      r3 = 0;
      for (int s = 0; s < 32; s++) begin
        feedback = ((s == symbol) ? 8'd1 : 8'd0) ^ r3;
        r3 = r2 ^ gf_mul(generator[3], feedback);
        r2 = r1 ^ gf_mul(generator[2], feedback);
        r1 = r0 ^ gf_mul(generator[1], feedback);
        r0 = gf_mul(generator[0], feedback);
      end
      for (int value = 0; value < 256; value++)
        parity_table[symbol][value] = {gf_mul(8'(value), r0), gf_mul(8'(value), r1), gf_mul(8'(value), r2), gf_mul(8'(value), r3)};
    end
    for (int symbol = 0; symbol < 36; symbol++)
      for (int value = 0; value < 256; value++)
        for (int k = 0; k < 4; k++) begin
          power = gf_exp[(k * (35 - symbol)) % 255];
          syndrome_table[symbol][value][8 * k +: 8] = gf_mul(8'(value), power);
        end
  endfunction

  // codeword and symbol of byte p of a coded flit
  function automatic int byte_codeword(int p);
    return (p % 32) % 8;
  endfunction

  function automatic int byte_symbol(int p);
    if (p < 256)
      return 4 * (p / 32) + (p % 32) / 8;
    return 32 + (p - 256) / 8;
  endfunction

  // byte of the coded flit that holds symbol s of codeword c
  function automatic int symbol_byte(int codeword, int symbol);
    if (symbol < 32)
      return 32 * (symbol / 4) + 8 * (symbol % 4) + codeword;
    return 256 + 8 * (symbol - 32) + codeword;
  endfunction

  function automatic frame_t encode_flit(flit_t flit);
    frame_t frame;
    bit [31:0] parity [8];
    bit [31:0] word;
    int p;
    int c;
    for (int c = 0; c < 8; c++)
      parity[c] = 0;
    for (int k = 0; k < 64; k++) begin
      word = flit[32 * k +: 32];
      for (int q = 0; q < 4; q++) begin
        p = 4 * k + q;
        c = byte_codeword(p);
        parity[c] = parity[c] ^ parity_table[byte_symbol(p)][word[8 * q +: 8]];
      end
    end
    frame[2047:0] = flit;
    // parity byte k of codeword c is byte 8k+c of the ninth beat
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 4; k++)
        frame[2048 + 8 * (8 * k + c) +: 8] = parity[c][8 * k +: 8];
    return frame;
  endfunction

  // S_k of codeword c at bits 32c+8k+7 to 32c+8k
  function automatic bit [255:0] frame_syndromes(frame_t frame);
    bit [31:0] syndrome [8];
    bit [255:0] result;
    bit [31:0] word;
    int p;
    int c;
    for (int c = 0; c < 8; c++)
      syndrome[c] = 0;
    for (int k = 0; k < 72; k++) begin
      word = frame[32 * k +: 32];
      if (word != 0)
        for (int q = 0; q < 4; q++) begin
          p = 4 * k + q;
          c = byte_codeword(p);
          syndrome[c] = syndrome[c] ^ syndrome_table[byte_symbol(p)][word[8 * q +: 8]];
        end
    end
    for (int c = 0; c < 8; c++)
      result[32 * c +: 32] = syndrome[c];
    return result;
  endfunction

  // corrections of one codeword (0 to 2), or -1, with positions as symbol numbers
  function automatic int solve_codeword(input bit [31:0] syndrome, output bit [15:0] positions, output bit [15:0] values);
    bit [7:0] s0;
    bit [7:0] s1;
    bit [7:0] s2;
    bit [7:0] s3;
    bit [7:0] det;
    bit [7:0] lambda1;
    bit [7:0] lambda2;
    bit [7:0] x;
    bit [7:0] x1;
    bit [7:0] x2;
    bit [7:0] e1;
    bit [7:0] e2;
    int roots;
    s0 = syndrome[7:0];
    s1 = syndrome[15:8];
    s2 = syndrome[23:16];
    s3 = syndrome[31:24];
    positions = '0;
    values = '0;
    if (syndrome == 0)
      return 0;

    det = gf_mul(s1, s1) ^ gf_mul(s0, s2);
    if (det == 0) begin
      if (s0 == 0 || s1 == 0)
        return -1;
      x = gf_div(s1, s0);
      if (gf_log[x] > 35)
        return -1;
      if (s2 != gf_mul(s1, x) || s3 != gf_mul(s2, x))
        return -1;
      positions[7:0] = 8'(35 - int'(gf_log[x]));
      values[7:0] = s0;
      return 1;
    end

    lambda1 = gf_div(gf_mul(s2, s1) ^ gf_mul(s0, s3), det);
    lambda2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), det);
    roots = 0;
    x1 = 0;
    x2 = 0;
    for (int p = 0; p < 36; p++) begin
      x = gf_exp[p];
      if ((gf_mul(x, x) ^ gf_mul(lambda1, x) ^ lambda2) == 0) begin
        if (roots == 0)
          x1 = x;
        else
          x2 = x;
        roots++;
      end
    end
    if (roots != 2)
      return -1;
    e1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2);
    e2 = s0 ^ e1;
    if (e1 == 0 || e2 == 0)
      return -1;
    if (s2 != (gf_mul(e1, gf_mul(x1, x1)) ^ gf_mul(e2, gf_mul(x2, x2))))
      return -1;
    if (s3 != (gf_mul(e1, gf_mul(x1, gf_mul(x1, x1))) ^ gf_mul(e2, gf_mul(x2, gf_mul(x2, x2)))))
      return -1;
    positions = {8'(35 - int'(gf_log[x2])), 8'(35 - int'(gf_log[x1]))};
    values = {e2, e1};
    return 2;
  endfunction

  // corrected symbols of the frame, or -1 for an uncorrectable one
  function automatic int decode_frame(input frame_t received, output flit_t flit);
    bit [255:0] syndrome;
    bit [15:0] positions;
    bit [15:0] values;
    frame_t fixed;
    int count;
    int total;
    int place;
    bit failed;
    syndrome = frame_syndromes(received);
    fixed = received;
    total = 0;
    failed = 0;
    if (syndrome != 0) begin
      for (int c = 0; c < 8; c++) begin
        count = solve_codeword(syndrome[32 * c +: 32], positions, values);
        if (count < 0)
          failed = 1;
        for (int j = 0; j < count; j++) begin
          place = symbol_byte(c, int'(positions[8 * j +: 8]));
          fixed[place * 8 +: 8] = fixed[place * 8 +: 8] ^ values[8 * j +: 8];
        end
        if (count > 0)
          total += count;
      end
    end
    flit = fixed[2047:0];
    return failed ? -1 : total;
  endfunction

  function automatic int nonzero_bytes(frame_t mask);
    int count;
    count = 0;
    for (int i = 0; i < 288; i++)
      if (mask[8 * i +: 8] != 0)
        count++;
    return count;
  endfunction

  // header

  function automatic bit [15:0] make_header(int kind, bit [5:0] seq, bit [5:0] ack, bit nak, bit req);
    return {req, nak, ack, seq, 2'(kind)};
  endfunction

  // flits and tags: bytes 2 to 5 hold a tag, the rest follows from it

  logic [255:0] vector_data [512];
  logic [255:0] vector_coded [576];
  logic [255:0] vector_error [576];
  logic [255:0] vector_decoded [512];
  logic [7:0] vector_status [64];

  function automatic bit [31:0] random_tag(int direction, int module_index, int count);
    return {2'b00, 2'(module_index), 1'(direction), 27'(count)};
  endfunction

  function automatic bit [31:0] vector_tag(int index);
    return 32'h4000_0000 | 32'(index);
  endfunction

  function automatic flit_t make_flit(bit [31:0] tag);
    flit_t flit;
    bit [31:0] state;
    if (tag[31:30] == 2'b01) begin
      for (int b = 0; b < 8; b++)
        flit[256 * b +: 256] = vector_data[8 * int'(tag[5:0]) + b];
      flit[15:0] = '0;
      return flit;
    end
    state = tag ^ (run_seed * 32'h85EBCA6B) ^ 32'h5BD1E995;
    if (state == 0)
      state = 32'h1;
    flit = '0;
    flit[47:16] = tag;
    for (int w = 0; w < 62; w++) begin
      state = next_random(state);
      flit[48 + 32 * w +: 32] = state;
    end
    state = next_random(state);
    flit[2047:2032] = state[15:0];
    return flit;
  endfunction

  function automatic frame_t vector_errors(int index);
    frame_t mask;
    for (int b = 0; b < 9; b++)
      mask[256 * b +: 256] = vector_error[9 * index + b];
    return mask;
  endfunction

  // error patterns

  function automatic frame_t with_symbol(frame_t mask, int stream, int codeword, int symbol);
    frame_t result;
    result = mask;
    result[symbol_byte(codeword, symbol) * 8 +: 8] = 8'(1 + below(stream, 255));
    return result;
  endfunction

  // one or two bytes in some or all codewords
  function automatic frame_t pattern_codewords(int stream, bit every, int most);
    frame_t mask;
    int first;
    int second;
    int count;
    mask = '0;
    for (int c = 0; c < 8; c++) begin
      if (every || below(stream, 2) == 1) begin
        count = 1 + below(stream, most);
        first = below(stream, 36);
        mask = with_symbol(mask, stream, c, first);
        if (count == 2) begin
          second = (first + 1 + below(stream, 35)) % 36;
          mask = with_symbol(mask, stream, c, second);
        end
      end
    end
    if (mask == 0)
      mask = with_symbol(mask, stream, below(stream, 8), below(stream, 36));
    return mask;
  endfunction

  // three bytes in codeword 7 alone, so the header's codewords 0 and 1 stay clean
  function automatic frame_t pattern_codeword7(int stream);
    frame_t mask;
    flit_t scratch;
    int symbol;
    for (int attempt = 0; attempt < 100; attempt++) begin
      mask = '0;
      symbol = below(stream, 36);
      for (int j = 0; j < 3; j++) begin
        mask = with_symbol(mask, stream, 7, symbol);
        symbol = (symbol + 1 + below(stream, 11)) % 36;
      end
      if (decode_frame(mask, scratch) < 0)
        return mask;
    end
    fail("no uncorrectable pattern in codeword 7 found in 100 attempts");
    return mask;
  endfunction

  function automatic frame_t pattern_single(int stream);
    return with_symbol('0, stream, below(stream, 8), below(stream, 36));
  endfunction

  // up to 16 consecutive bytes of one beat
  function automatic frame_t pattern_burst(int stream);
    frame_t mask;
    int beat;
    int length;
    int start;
    mask = '0;
    beat = below(stream, 9);
    length = 1 + below(stream, 16);
    start = below(stream, 33 - length);
    for (int j = start; j < start + length; j++)
      mask[(32 * beat + j) * 8 +: 8] = 8'(1 + below(stream, 255));
    return mask;
  endfunction

  // three or four bytes in one to three codewords, checked to be flagged by any decoder of two errors
  function automatic frame_t pattern_uncorrectable(int stream);
    frame_t mask;
    flit_t scratch;
    int codewords;
    int symbol;
    int codeword;
    int hits;
    for (int attempt = 0; attempt < 100; attempt++) begin
      mask = '0;
      codewords = 1 + below(stream, 3);
      for (int k = 0; k < codewords; k++) begin
        codeword = below(stream, 8);
        symbol = below(stream, 36);
        hits = 3 + below(stream, 2);
        for (int j = 0; j < hits; j++) begin
          mask = with_symbol(mask, stream, codeword, symbol);
          symbol = (symbol + 1 + below(stream, 11)) % 36;
        end
      end
      if (decode_frame(mask, scratch) < 0)
        return mask;
    end
    fail("no uncorrectable error pattern found in 100 attempts");
    return mask;
  endfunction

  // scoreboard, one queue per direction and module

  bit [31:0] sb_queue [2][4][$];
  int sb_pushed [2][4];
  int sb_head [2][4];
  int sb_loss_upto [2][4];
  int sb_stale_upto [2][4];
  int sb_delivered [2][4];
  int sb_lost [2][4];
  real sb_time [2][4][$];

  function automatic string direction_name(int direction);
    return direction == TO_FAR ? "adapter to far end" : "far end to adapter";
  endfunction

  function automatic void sb_push(int direction, int module_index, bit [31:0] tag);
    sb_queue[direction][module_index].push_back(tag);
    sb_pushed[direction][module_index]++;
  endfunction

  // flits accepted so far may be lost to a link reset
  function automatic void sb_mark_loss(int direction, int module_index);
    sb_loss_upto[direction][module_index] = sb_pushed[direction][module_index];
  endfunction

  // no flit accepted so far may be delivered from now on
  function automatic void sb_mark_stale(int direction, int module_index);
    sb_stale_upto[direction][module_index] = sb_pushed[direction][module_index];
  endfunction

  function automatic void sb_mark_loss_all();
    for (int d = 0; d < 2; d++)
      for (int m = 0; m < MODULES; m++)
        sb_mark_loss(d, m);
  endfunction

  function automatic int sb_find(int direction, int module_index, bit [31:0] tag);
    foreach (sb_queue[direction][module_index][i])
      if (sb_queue[direction][module_index][i] == tag)
        return i;
    return -1;
  endfunction

  function automatic void sb_deliver(int direction, int module_index, bit [31:0] tag, real when);
    int place;
    int allowed;
    place = sb_find(direction, module_index, tag);
    if (place < 0) begin
      fail($sformatf("module %0d %s: flit %h delivered twice or never accepted", module_index, direction_name(direction), tag));
      return;
    end
    if (sb_head[direction][module_index] + place < sb_stale_upto[direction][module_index])
      fail($sformatf("module %0d %s: flit %h, sent before a link restart, delivered after it",
                     module_index, direction_name(direction), tag));
    allowed = sb_loss_upto[direction][module_index] - sb_head[direction][module_index];
    if (allowed < 0)
      allowed = 0;
    if (place > allowed)
      fail($sformatf("module %0d %s: flit %h delivered, but %0d accepted flits before it were lost (first %h)",
                     module_index, direction_name(direction), tag, place - allowed, sb_queue[direction][module_index][allowed]));
    for (int i = 0; i < place; i++) begin
      void'(sb_queue[direction][module_index].pop_front());
      sb_head[direction][module_index]++;
      sb_lost[direction][module_index]++;
    end
    void'(sb_queue[direction][module_index].pop_front());
    sb_head[direction][module_index]++;
    sb_delivered[direction][module_index]++;
    sb_time[direction][module_index].push_back(when);
  endfunction

  // accepted flits that must still arrive
  function automatic int sb_owed(int direction, int module_index);
    int first;
    first = sb_head[direction][module_index];
    if (sb_loss_upto[direction][module_index] > first)
      first = sb_loss_upto[direction][module_index];
    return sb_pushed[direction][module_index] - first;
  endfunction

  // far end controls and status, one entry per module

  bit far_reset [4];
  int far_timeout [4];
  bit far_source_on [4];
  int far_source_limit [4];
  int far_source_count [4];
  int far_vector_start [4];
  int far_vector_count [4];
  int far_vector_first [4];
  int far_gap_permille [4];
  bit far_abandon [4];

  int rx_correctable_permille [4];
  int rx_burst_permille [4];
  bit rx_every_codeword [4];
  int rx_most_per_codeword [4];
  bit rx_single_byte [4];
  int rx_uncorrectable_permille [4];
  int rx_lost_permille [4];
  int rx_cut_permille [4];
  int tx_correctable_permille [4];
  int tx_uncorrectable_permille [4];
  int tx_lost_permille [4];

  int cmd_force_request [4];
  int cmd_drop_dut_data [4];
  int cmd_corrupt_far_data [4];
  int cmd_corrupt_far_replay [4];
  int cmd_corrupt_far_nak [4];
  int cmd_corrupt_dut_replay [4];
  int cmd_corrupt_dut_nak [4];
  int cmd_cut_far_frame [4];
  int cmd_codeword7_far_data [4];
  int cmd_far_resend [4];
  int far_resend_behind [4];
  int cmd_far_bad_ack [4];
  bit far_hold [4];
  bit far_lenient [4];

  bit count_errors [4];
  bit measure_replay [4];
  bit measure_latency [4];

  bit far_active [4];
  bit far_confirmed [4];
  int far_restarts [4];
  int far_requests [4];
  int far_announced [4];
  int far_nak_id [4];
  int far_nak_built_id [4];
  real far_nak_built_time [4];
  int far_frame_starts [4];
  int dut_req_toggles [4];
  real dut_req_toggle_time [4];
  real dut_req_toggle_interval [4];
  int dut_init_frames [4];
  bit dut_init_allowed [4];
  bit dut_in_init [4];
  int dut_frames [4];
  int dut_cut_frames [4];
  int dut_cut_data_frames [4];
  int dut_cut_new_frames [4];
  int dut_replayed_frames [4];
  int injected_corrected [4];
  int injected_corrected_control [4];
  int injected_uncorrectable [4];
  int replay_samples [4];
  int replay_latency_max [4];
  int decode_samples [4];
  int decode_latency_max [4];

  // far end flit with an uncorrectable codeword 7, from its first sending until it is sent clean
  bit [5:0] codeword7_seq [4];
  int codeword7_index [4];
  int codeword7_sent [4];
  bit codeword7_armed [4];
  bit codeword7_nak [4];

  // whole data frames that the dut must send next, in order
  flit_t watch_flit [4][$];
  string watch_what [4][$];

  // keyed by module and tag, since vector flits share tags across modules
  real tag_launch [bit [33:0]];
  int tag_sends [bit [33:0]];

  // adapter driver controls

  bit drv_tx_enable [4];
  int drv_tx_limit [4];
  int drv_tx_started [4];
  real drv_not_before [4];
  int drv_gap_mode [4];
  int drv_rx_mode [4];
  bit drv_rx_hold [4];
  int drv_pause_beat [4];
  int drv_pause_cycles [4];
  int drv_sweep_first [4];
  int drv_sweep_gap [4];
  int drv_tx_beats [4];
  bit drv_rx_capture [4];
  flit_t drv_rx_captured [4][$];

  // flit n of the pause sweep waits after one beat for 1 to 9 cycles, and 63 flits cover every pair
  function automatic void sweep_pause(int module_index, int number, output int beat_index, output int length);
    int place;
    place = number + 5 * module_index;
    beat_index = place % 7;
    length = 1 + (place / 7) % 9;
  endfunction

  // core reset as the far ends and drivers see it

  bit dut_in_reset = 1;
  int dut_resets = 0;
  real dut_release_time = 0.0;
  real dut_flush_until = 0.0;

  function automatic void defaults();
    for (int m = 0; m < MODULES; m++) begin
      far_reset[m] = 1;
      far_timeout[m] = DEFAULT_TIMEOUT;
      far_source_on[m] = 0;
      far_source_limit[m] = 0;
      far_source_count[m] = 0;
      far_vector_start[m] = 0;
      far_vector_count[m] = 0;
      far_vector_first[m] = 0;
      far_gap_permille[m] = 0;
      far_abandon[m] = 1;
      rx_correctable_permille[m] = 0;
      rx_burst_permille[m] = 0;
      rx_every_codeword[m] = 0;
      rx_most_per_codeword[m] = 2;
      rx_single_byte[m] = 0;
      rx_uncorrectable_permille[m] = 0;
      rx_lost_permille[m] = 0;
      rx_cut_permille[m] = 0;
      tx_correctable_permille[m] = 0;
      tx_uncorrectable_permille[m] = 0;
      tx_lost_permille[m] = 0;
      cmd_force_request[m] = 0;
      cmd_drop_dut_data[m] = 0;
      cmd_corrupt_far_data[m] = 0;
      cmd_corrupt_far_replay[m] = 0;
      cmd_corrupt_far_nak[m] = 0;
      cmd_corrupt_dut_replay[m] = 0;
      cmd_corrupt_dut_nak[m] = 0;
      cmd_cut_far_frame[m] = 0;
      cmd_codeword7_far_data[m] = 0;
      cmd_far_resend[m] = 0;
      far_resend_behind[m] = 1;
      cmd_far_bad_ack[m] = 0;
      far_hold[m] = 0;
      far_lenient[m] = 0;
      codeword7_seq[m] = 0;
      codeword7_index[m] = 0;
      codeword7_sent[m] = 0;
      codeword7_armed[m] = 0;
      codeword7_nak[m] = 0;
      watch_flit[m].delete();
      watch_what[m].delete();
      count_errors[m] = 0;
      measure_replay[m] = 0;
      measure_latency[m] = 0;
      far_active[m] = 0;
      far_confirmed[m] = 0;
      far_restarts[m] = 0;
      far_requests[m] = 0;
      far_announced[m] = 0;
      far_nak_id[m] = 0;
      far_nak_built_id[m] = 0;
      far_nak_built_time[m] = 0.0;
      far_frame_starts[m] = 0;
      dut_req_toggles[m] = 0;
      dut_req_toggle_time[m] = 0.0;
      dut_req_toggle_interval[m] = 0.0;
      dut_init_frames[m] = 0;
      dut_init_allowed[m] = 1;
      dut_in_init[m] = 1;
      dut_frames[m] = 0;
      dut_cut_frames[m] = 0;
      dut_cut_data_frames[m] = 0;
      dut_cut_new_frames[m] = 0;
      dut_replayed_frames[m] = 0;
      injected_corrected[m] = 0;
      injected_corrected_control[m] = 0;
      injected_uncorrectable[m] = 0;
      replay_samples[m] = 0;
      replay_latency_max[m] = 0;
      decode_samples[m] = 0;
      decode_latency_max[m] = 0;
      drv_tx_enable[m] = 0;
      drv_tx_limit[m] = 0;
      drv_tx_started[m] = 0;
      drv_not_before[m] = 0.0;
      drv_gap_mode[m] = 0;
      drv_rx_mode[m] = 0;
      drv_rx_hold[m] = 0;
      drv_pause_beat[m] = 0;
      drv_pause_cycles[m] = 0;
      drv_sweep_first[m] = 0;
      drv_sweep_gap[m] = 0;
      drv_tx_beats[m] = 0;
      drv_rx_capture[m] = 0;
      drv_rx_captured[m].delete();
      for (int d = 0; d < 2; d++) begin
        sb_pushed[d][m] = 0;
        sb_head[d][m] = 0;
        sb_loss_upto[d][m] = 0;
        sb_stale_upto[d][m] = 0;
        sb_delivered[d][m] = 0;
        sb_lost[d][m] = 0;
      end
    end
  endfunction

endpackage
