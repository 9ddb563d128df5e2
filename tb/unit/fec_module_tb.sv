`timescale 1ns / 1ps

module fec_module_tb;

  parameter int NUM_SOLVERS = 4;

  localparam int MAX_FLITS = 4096;

  // clocks
  real core_period = 1.0;
  real rx_period = 1.0;
  real rx_phase = 0.9;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  logic         core_srst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [255:0] phy_rx_data = '0;
  logic         phy_rx_valid = 1'b0;
  logic         phy_rx_start = 1'b0;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_start;
  logic [255:0] tx_data = '0;
  logic         tx_valid = 1'b0;
  logic         tx_start = 1'b0;
  logic [15:0]  hdr_data;
  logic         hdr_valid;
  logic [5:0]   hdr_status;
  logic [255:0] dec_data;
  logic         dec_valid;
  logic         dec_start;
  logic [5:0]   dec_status;
  logic         dec_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  // the unit builds pass the size on, and a build without UNIT_SOLVERS takes the default, as the
  // sign-off's flattened netlists, which have no parameters, need
  fec_module
`ifdef UNIT_SOLVERS
  #(
    .NUM_SOLVERS (NUM_SOLVERS)
  )
`endif
  dut (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_start (phy_rx_start),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_start (phy_tx_start),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start),
    .hdr_data     (hdr_data),
    .hdr_valid    (hdr_valid),
    .hdr_status   (hdr_status),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_start    (dec_start),
    .dec_status   (dec_status),
    .dec_ready    (dec_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("rx_phase=%f", rx_phase)) begin
    end
    if ($value$plusargs("rx_period=%f", rx_period)) begin
    end
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // reference field arithmetic
  int exp_table [512];
  int log_table [256];
  logic [7:0] gen [5];

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return 8'(exp_table[log_table[a] + log_table[b]]);
  endfunction

  function automatic logic [7:0] power(input int e);
    int r;
    r = e % 255;
    if (r < 0)
      r = r + 255;
    return 8'(exp_table[r]);
  endfunction

  initial begin
    int x;
    logic [7:0] next [5];
    x = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x;
      log_table[x] = i;
      x = x << 1;
      if (x & 256)
        x = x ^ 'h11D;
    end
    for (int i = 255; i < 512; i++)
      exp_table[i] = exp_table[i-255];
    // gen[0] is the x^4 coefficient
    gen[0] = 8'h01;
    for (int i = 1; i < 5; i++)
      gen[i] = 8'h00;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++)
        next[i] = gen[i];
      for (int i = 1; i < 5; i++)
        next[i] = next[i] ^ mul(gen[i-1], power(k));
      for (int i = 0; i < 5; i++)
        gen[i] = next[i];
    end
  end

  // flit records
  logic [255:0] flit_beats [MAX_FLITS][9];
  logic [255:0] flit_errors [MAX_FLITS][9];
  logic [255:0] flit_expected [MAX_FLITS][8];
  int           flit_length [MAX_FLITS];
  logic [5:0]   flit_status [MAX_FLITS];
  bit           flit_droppable [MAX_FLITS];
  bit           flit_delivered [MAX_FLITS];
  realtime      flit_rx_time [MAX_FLITS];
  int           flit_count = 1;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  function automatic void encode(input int id);
    logic [7:0] parity [8][4];
    logic [7:0] feedback;
    logic [7:0] symbol;
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < 4; m++)
        parity[c][m] = 8'h00;
      for (int i = 0; i < 32; i++) begin
        symbol = flit_beats[id][i/4][8*(c+8*(i%4)) +: 8];
        feedback = symbol ^ parity[c][0];
        for (int m = 0; m < 3; m++)
          parity[c][m] = parity[c][m+1] ^ mul(feedback, gen[m+1]);
        parity[c][3] = mul(feedback, gen[4]);
      end
      for (int m = 0; m < 4; m++)
        flit_beats[id][8][8*(c+8*m) +: 8] = parity[c][m];
    end
  endfunction

  function automatic void add_error(input int id, input int codeword, input int position, input logic [7:0] value);
    int beat;
    int lane;
    beat = (position < 32) ? position / 4 : 8;
    lane = (position < 32) ? position % 4 : position - 32;
    flit_errors[id][beat][8*(codeword+8*lane) +: 8] = flit_errors[id][beat][8*(codeword+8*lane) +: 8] ^ value;
  endfunction

  // mode 0 clean, 1 up to two errors per codeword, 2 one codeword beyond correction
  function automatic int new_flit(input int mode, input int length, input bit droppable);
    int id;
    int count;
    int total;
    int bad_codeword;
    int offset;
    int positions [$];
    int candidate;
    logic [7:0] burst [4];
    id = flit_count;
    flit_count++;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++)
        flit_beats[id][b][32*w +: 32] = $urandom;
    end
    flit_beats[id][0][15:0] = 16'(id);
    encode(id);
    for (int b = 0; b < 9; b++)
      flit_errors[id][b] = '0;
    flit_length[id] = length;
    flit_droppable[id] = droppable;
    flit_delivered[id] = 1'b0;
    total = 0;
    bad_codeword = (mode == 2) ? 2 + ($urandom % 6) : -1;
    for (int c = 0; c < 8; c++) begin
      if (c == bad_codeword) begin
        // (x + 1)(x + alpha)(x + alpha^2) leaves S0 to S2 zero and S3 nonzero
        burst[0] = 8'h01;
        burst[1] = 8'h07;
        burst[2] = 8'h0E;
        burst[3] = 8'h08;
        offset = $urandom % 33;
        for (int i = 0; i < 4; i++)
          add_error(id, c, offset + i, burst[i]);
      end else if (mode != 0) begin
        count = $urandom % 3;
        positions.delete();
        while (positions.size() < count) begin
          candidate = $urandom % 36;
          if (!(candidate inside {positions}))
            positions.push_back(candidate);
        end
        foreach (positions[i])
          add_error(id, c, positions[i], 8'(1 + ($urandom % 255)));
        total += count;
      end
    end
    flit_status[id] = (mode == 2) ? 6'b100000 : 6'(total);
    for (int b = 0; b < 8; b++)
      flit_expected[id][b] = flit_beats[id][b];
    if (mode == 2) begin
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 32; j++) begin
          if (j % 8 == bad_codeword)
            flit_expected[id][b][8*j +: 8] = flit_beats[id][b][8*j +: 8] ^ flit_errors[id][b][8*j +: 8];
        end
      end
    end
    return id;
  endfunction

  // transmit driver
  int tx_queue [$];
  bit tx_gaps = 1'b0;

  typedef struct {
    logic [255:0] data;
    logic         start;
    int           id;
    int           beat;
    longint       cycle;
  } beat_t;

  beat_t expected_tx [$];
  beat_t loop_beats [$];
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  initial begin
    int id;
    beat_t entry;
    forever begin
      @(negedge core_clk);
      tx_valid = 1'b0;
      tx_start = 1'b0;
      if (core_srst_n && tx_queue.size() > 0) begin
        id = tx_queue.pop_front();
        for (int b = 0; b < flit_length[id]; b++) begin
          tx_valid = 1'b1;
          tx_start = (b == 0);
          tx_data = flit_beats[id][b];
          entry.data = flit_beats[id][b];
          entry.start = (b == 0);
          entry.id = id;
          entry.beat = b;
          entry.cycle = core_cycle + 3;
          expected_tx.push_back(entry);
          @(negedge core_clk);
          if (!core_srst_n)
            break;
        end
        tx_valid = 1'b0;
        tx_start = 1'b0;
        if (core_srst_n && flit_length[id] == 8) begin
          entry.data = flit_beats[id][8];
          entry.start = 1'b0;
          entry.id = id;
          entry.beat = 8;
          entry.cycle = core_cycle + 3;
          expected_tx.push_back(entry);
          @(negedge core_clk);
        end
        if (tx_gaps) begin
          repeat ($urandom % 4)
            @(negedge core_clk);
        end
      end
    end
  end

  // phy_tx check, then loopback
  always @(negedge core_clk) begin
    beat_t entry;
    if (!core_srst_n) begin
      expected_tx.delete();
    end else if (phy_tx_valid) begin
      checks++;
      if (expected_tx.size() == 0) begin
        fail("phy_tx beat with none expected");
      end else begin
        entry = expected_tx.pop_front();
        if (phy_tx_data !== entry.data || phy_tx_start !== entry.start)
          fail($sformatf("phy_tx flit %0d beat %0d differs", entry.id, entry.beat));
        if (core_cycle != entry.cycle)
          fail($sformatf("phy_tx flit %0d beat %0d at cycle %0d, expected %0d", entry.id, entry.beat, core_cycle, entry.cycle));
        loop_beats.push_back(entry);
      end
    end
  end

  // receive driver, errors are added on the way
  int expected_rx [$];
  bit rx_gaps = 1'b0;

  initial begin
    beat_t entry;
    forever begin
      @(negedge rx_clk);
      phy_rx_valid = 1'b0;
      phy_rx_start = 1'b0;
      if (loop_beats.size() > 0 && !(rx_gaps && ($urandom % 4 == 0))) begin
        entry = loop_beats.pop_front();
        phy_rx_valid = 1'b1;
        phy_rx_start = entry.start;
        phy_rx_data = entry.data ^ flit_errors[entry.id][entry.beat];
        if (entry.beat == 0)
          flit_rx_time[entry.id] = $realtime + rx_period / 2.0;
        if (entry.beat == 8)
          expected_rx.push_back(entry.id);
      end
    end
  end

  // header and decoded beats, as the top sees them
  typedef struct {
    int     id;
    longint cycle;
  } pending_t;

  pending_t pending_dec [$];
  bit       ready_in_dut = 1'b1;
  int       ready_mode = 0;
  int       dec_beat = 0;
  int       dec_id = 0;
  bit       hold_check = 1'b0;
  logic [255:0] held_data;
  bit       measure = 1'b0;
  int       depth_min = 1000;
  int       depth_max = 0;
  int       latency_min = 1000;
  int       latency_max = 0;
  int       delivered = 0;
  int       dropped = 0;
  int       uncorrectable_seen = 0;
  bit       stall_seen = 1'b0;

  function automatic int cycles_since(input realtime start);
    return int'($floor(($realtime + core_period / 2.0 - start) / core_period + 0.001));
  endfunction

  always @(negedge core_clk) begin
    int id;
    int depth;
    pending_t entry;
    bit take;
    if (!core_srst_n) begin
      pending_dec.delete();
      dec_beat = 0;
      hold_check = 1'b0;
    end else begin
      if (hdr_valid) begin
        checks++;
        id = -1;
        while (expected_rx.size() > 0) begin
          id = expected_rx.pop_front();
          if (16'(id) == hdr_data)
            break;
          if (!flit_droppable[id])
            fail($sformatf("flit %0d lost", id));
          dropped++;
          id = -1;
        end
        if (id < 0) begin
          fail($sformatf("hdr_data %h matches no flit", hdr_data));
        end else begin
          if (hdr_status !== flit_status[id])
            fail($sformatf("flit %0d hdr_status %b, expected %b", id, hdr_status, flit_status[id]));
          if (hdr_status[5])
            uncorrectable_seen++;
          depth = cycles_since(flit_rx_time[id]);
          if (measure) begin
            if (depth < depth_min)
              depth_min = depth;
            if (depth > depth_max)
              depth_max = depth;
          end
          entry.id = id;
          entry.cycle = core_cycle;
          pending_dec.push_back(entry);
        end
      end

      take = dec_valid && ready_in_dut;
      if (hold_check) begin
        if (!dec_valid || dec_data !== held_data)
          fail("dec_* changed while dec_ready was low");
      end
      hold_check = dec_valid && !ready_in_dut;
      held_data = dec_data;
      if (take) begin
        checks++;
        if (dec_beat == 0) begin
          if (pending_dec.size() == 0) begin
            fail("dec beat without hdr_valid");
            dec_id = 0;
          end else begin
            entry = pending_dec.pop_front();
            dec_id = entry.id;
            if (core_cycle < entry.cycle + 2)
              fail($sformatf("flit %0d dec_start %0d cycles after hdr_valid", dec_id, core_cycle - entry.cycle));
            if (dec_status !== flit_status[dec_id])
              fail($sformatf("flit %0d dec_status %b", dec_id, dec_status));
            depth = cycles_since(flit_rx_time[dec_id]);
            if (measure && !stall_seen) begin
              if (depth < latency_min)
                latency_min = depth;
              if (depth > latency_max)
                latency_max = depth;
            end
          end
        end
        if (dec_start !== (dec_beat == 0))
          fail($sformatf("flit %0d dec_start wrong at beat %0d", dec_id, dec_beat));
        if (dec_id > 0 && dec_data !== flit_expected[dec_id][dec_beat])
          fail($sformatf("flit %0d beat %0d data differs", dec_id, dec_beat));
        dec_beat++;
        if (dec_beat == 8) begin
          dec_beat = 0;
          if (dec_id > 0)
            flit_delivered[dec_id] = 1'b1;
          delivered++;
        end
      end

      // ready pattern for the next cycle
      case (ready_mode)
        0: dec_ready = 1'b1;
        1: dec_ready = ($urandom % 4) != 0;
        default: dec_ready = 1'b0;
      endcase
      ready_in_dut = dec_ready;
    end
  end

  // flit generator, one call site keeps the simulator build small
  typedef struct {
    int mode;
    int length;
    bit droppable;
  } request_t;

  request_t requests [$];

  always @(negedge core_clk) begin
    request_t request;
    while (requests.size() > 0) begin
      request = requests.pop_front();
      tx_queue.push_back(new_flit(request.mode, request.length, request.droppable));
    end
  end

  task automatic request(input int mode, input int length, input bit droppable);
    request_t entry;
    entry.mode = mode;
    entry.length = length;
    entry.droppable = droppable;
    requests.push_back(entry);
  endtask

  // test sequence
  task automatic send(input int count, input int mode, input bit droppable);
    for (int i = 0; i < count; i++)
      request(mode, 8, droppable);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(negedge core_clk);
      if (requests.size() == 0 && tx_queue.size() == 0 && loop_beats.size() == 0 && expected_tx.size() == 0 && !dec_valid && pending_dec.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic mark_droppable();
    foreach (requests[i])
      requests[i].droppable = 1'b1;
    foreach (tx_queue[i])
      flit_droppable[tx_queue[i]] = 1'b1;
    foreach (expected_tx[i])
      flit_droppable[expected_tx[i].id] = 1'b1;
    foreach (loop_beats[i])
      flit_droppable[loop_beats[i].id] = 1'b1;
    foreach (expected_rx[i])
      flit_droppable[expected_rx[i]] = 1'b1;
  endtask

  initial begin
    int first_id;
    int last_id;
    int lost;
    bit lost_ok;
    #(0.1);
    repeat (6)
      @(negedge core_clk);
    rx_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
    core_srst_n = 1'b1;
    repeat (20)
      @(negedge core_clk);

    // back-to-back flits, clean and correctable
    first_id = flit_count;
    measure = 1'b1;
    send(20, 0, 1'b0);
    send(150, 1, 1'b0);
    wait_idle();
    measure = 1'b0;
    $display("phase correctable: %0d flits, hdr depth %0d to %0d, dec latency %0d to %0d core cycles",
             flit_count - first_id, depth_min, depth_max, latency_min, latency_max);

    // uncorrectable flits mixed in
    for (int i = 0; i < 60; i++)
      request((i % 3 == 0) ? 2 : 1, 8, 1'b0);
    wait_idle();
    $display("phase uncorrectable: %0d flagged", uncorrectable_seen);

    // abandoned flits and receive gaps
    tx_gaps = 1'b1;
    rx_gaps = 1'b1;
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 2)
        request(1, 1 + ($urandom % 7), 1'b1);
      request(1, 8, 1'b0);
    end
    wait_idle();
    tx_gaps = 1'b0;
    rx_gaps = 1'b0;
    $display("phase gaps and abandoned flits done");

    // random dec_ready stalls
    stall_seen = 1'b1;
    ready_mode = 1;
    send(120, 1, 1'b1);
    wait_idle();
    ready_mode = 0;

    // long stall fills every slot
    ready_mode = 2;
    send(80, 1, 1'b1);
    repeat (500)
      @(negedge core_clk);
    ready_mode = 0;
    wait_idle();
    $display("phase stalls: %0d flits dropped so far", dropped);

    // rx reset in mid-traffic
    send(60, 1, 1'b0);
    repeat (200)
      @(negedge core_clk);
    mark_droppable();
    rx_rst_n = 1'b0;
    repeat (5)
      @(negedge rx_clk);
    rx_rst_n = 1'b1;
    wait_idle();
    send(40, 1, 1'b0);
    wait_idle();
    $display("phase rx reset done");

    // rx reset while dec_ready holds flits back
    send(30, 1, 1'b1);
    repeat (150)
      @(negedge core_clk);
    ready_mode = 2;
    repeat (30)
      @(negedge core_clk);
    mark_droppable();
    rx_rst_n = 1'b0;
    repeat (5)
      @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (100)
      @(negedge core_clk);
    ready_mode = 0;
    wait_idle();
    send(30, 1, 1'b0);
    wait_idle();
    $display("phase rx reset under stall done");

    // core reset in mid-traffic
    send(60, 1, 1'b1);
    repeat (250)
      @(negedge core_clk);
    mark_droppable();
    core_srst_n = 1'b0;
    requests.delete();
    tx_queue.delete();
    repeat (40)
      @(negedge core_clk);
    core_srst_n = 1'b1;
    wait_idle();
    send(40, 1, 1'b0);
    wait_idle();
    $display("phase core reset done");

    // every flit that was not allowed to drop has arrived
    lost = 0;
    for (int id = first_id; id < flit_count; id++) begin
      lost_ok = flit_droppable[id] || flit_length[id] != 8;
      if (!lost_ok && !flit_delivered[id])
        lost++;
    end
    if (lost != 0)
      fail($sformatf("%0d flits never delivered", lost));
    if (expected_rx.size() != 0 && !flit_droppable[expected_rx[0]])
      fail("flits left undelivered");

    $display("NUM_SOLVERS %0d, rx phase %0.3f ns: %0d flits delivered, %0d dropped, %0d checks",
             NUM_SOLVERS, rx_phase, delivered, dropped, checks);
    $display("HDR_DEPTH_MIN %0d (max %0d), phy_rx to dec_start %0d to %0d core cycles",
             depth_min, depth_max, latency_min, latency_max);
    if (errors == 0) begin
      $display("fec_module: 1 passed, 0 failed");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("fec_module: 0 passed, 1 failed (%0d errors)", errors);
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "unit test failed");
    end
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

endmodule
