`timescale 1ns/1ps

module adapter_driver #(
  parameter int INDEX = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [255:0] adp_tx_data,
  output logic         adp_tx_valid,
  input  logic         adp_tx_ready,
  input  logic [255:0] adp_rx_data,
  input  logic         adp_rx_valid,
  output logic         adp_rx_ready
);

  import holbaek_tb_pkg::*;

  // transmit

  flit_t tx_flit = '0;
  bit [31:0] tx_tag = 0;
  bit have_flit = 0;
  int tx_beat = 0;
  int gap_left = 0;
  int pause_left = 0;
  int flit_count = 0;
  int reset_cycles = 0;
  bit tx_valid_next = 0;
  logic [255:0] tx_data_next = '0;
  localparam int TX_STREAM = 9 + INDEX;

  // receive

  flit_t rx_flit = '0;
  int rx_beat = 0;
  real rx_first_time = 0.0;
  bit last_valid = 0;
  bit last_ready = 0;
  bit last_seen = 0;
  logic [255:0] last_data = '0;
  int stall_left = 0;
  int run_left = 0;
  bit ready_next = 0;
  bit valid_at_fall = 0;
  localparam int RX_STREAM = 13 + INDEX;

  initial begin
    adp_tx_data = '0;
    adp_tx_valid = 0;
    adp_rx_ready = 0;
  end

  // pauses after beat b of flit number n
  function automatic int pause_after(int beat_index);
    int beat_chosen;
    int length;
    case (drv_gap_mode[INDEX])
      1: return below(TX_STREAM, 8) == 0 ? 1 + below(TX_STREAM, 3) : 0;
      2: begin
        if (flit_count % 3 == 1 && beat_index == 3)
          return 2;
        if (flit_count % 3 == 2 && below(TX_STREAM, 6) == 0)
          return 1 + below(TX_STREAM, 3);
        return 0;
      end
      3: begin
        sweep_pause(INDEX, drv_tx_started[INDEX] - 1 - drv_sweep_first[INDEX], beat_chosen, length);
        return beat_index == beat_chosen ? length : 0;
      end
      4: return beat_index == drv_pause_beat[INDEX] ? drv_pause_cycles[INDEX] : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int gap_before(int number);
    case (drv_gap_mode[INDEX])
      1: return below(TX_STREAM, 4) == 0 ? below(TX_STREAM, 12) : 0;
      2: return number % 10;
      3: return drv_sweep_gap[INDEX];
      default: return 0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit next_valid;
    bit [31:0] garbage;

    if (!core_rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;
    // the reset reaches the port registers through the design's own pipeline, so allow it some cycles
    if (reset_cycles > 20 && adp_tx_ready)
      fail($sformatf("module %0d: adp_tx_ready high during core reset", INDEX));

    if (adp_tx_valid && adp_tx_ready && !dut_in_reset) begin
      if (verbose > 2 && INDEX == trace_module)
        $display("module %0d: adapter beat %0d of flit %h accepted", INDEX, tx_beat, tx_tag);
      if (tx_beat == 0) begin
        if (dut_in_init[INDEX])
          fail($sformatf("module %0d: the dut accepted a flit before the link was confirmed", INDEX));
        sb_push(TO_FAR, INDEX, tx_tag);
      end
      tx_beat++;
      drv_tx_beats[INDEX]++;
      if (tx_beat == 8) begin
        have_flit = 0;
        tx_beat = 0;
        flit_count++;
        gap_left = gap_before(flit_count);
      end else
        pause_left = pause_after(tx_beat - 1);
    end

    // a core reset starts the beat count over
    if (!core_rst_n) begin
      have_flit = 0;
      tx_beat = 0;
      pause_left = 0;
    end

    if (!have_flit && core_rst_n && drv_tx_enable[INDEX] && gap_left == 0
        && drv_tx_started[INDEX] < drv_tx_limit[INDEX] && $realtime >= drv_not_before[INDEX]) begin
      tx_tag = random_tag(TO_FAR, INDEX, drv_tx_started[INDEX]);
      drv_tx_started[INDEX]++;
      tx_flit = make_flit(tx_tag);
      garbage = random_word(TX_STREAM);
      // header bytes are the block's own and must be ignored
      tx_flit[15:0] = garbage[15:0];
      have_flit = 1;
      tx_beat = 0;
    end
    if (gap_left > 0)
      gap_left--;
    next_valid = have_flit && pause_left == 0 && core_rst_n;
    if (pause_left > 0)
      pause_left--;
    tx_valid_next = next_valid;
    if (have_flit)
      tx_data_next = tx_flit[256 * tx_beat +: 256];
  end

  // inputs change on the falling edge, away from the design's gated clocks
  always @(negedge core_clk) begin
    adp_tx_valid = tx_valid_next;
    adp_tx_data = tx_data_next;
  end

  // receive: stability, header bytes, payload and decode latency

  flit_t expected_flit = '0;

  always @(posedge core_clk) begin
    bit [31:0] tag;
    bit [33:0] key;
    int latency;

    if (!core_rst_n || dut_in_reset) begin
      if (reset_cycles > 20 && adp_rx_valid)
        fail($sformatf("module %0d: adp_rx_valid high during core reset", INDEX));
      rx_beat = 0;
      last_valid = 0;
      last_seen = 0;
    end else begin
      if (last_valid && !last_ready && (!adp_rx_valid || adp_rx_data != last_data))
        fail($sformatf("module %0d: adp_rx valid or data changed while ready was low", INDEX));
      if (reset_cycles == 0 && last_seen && adp_rx_valid != valid_at_fall)
        fail($sformatf("module %0d: adp_rx_valid changed between core_clk edges", INDEX));
      if (adp_rx_valid && adp_rx_ready) begin
        if (rx_beat == 0) begin
          rx_first_time = $realtime - core_period;
          if (adp_rx_data[15:0] != 0)
            fail($sformatf("module %0d: adp_rx header bytes %h, not zero", INDEX, adp_rx_data[15:0]));
        end
        rx_flit[256 * rx_beat +: 256] = adp_rx_data;
        rx_beat++;
        if (rx_beat == 8 && drv_rx_capture[INDEX]) begin
          // directed cases judge the flit themselves
          rx_beat = 0;
          drv_rx_captured[INDEX].push_back(rx_flit);
        end else if (rx_beat == 8) begin
          rx_beat = 0;
          tag = rx_flit[47:16];
          expected_flit = make_flit(tag);
          if (rx_flit != expected_flit)
            fail($sformatf("module %0d: adp_rx flit %h differs from the flit sent", INDEX, tag));
          sb_deliver(TO_ADAPTER, INDEX, tag, rx_first_time);
          key = {2'(INDEX), tag};
          if (measure_latency[INDEX] && tag_sends.exists(key) && tag_sends[key] == 1 && tag_launch.exists(key)) begin
            latency = int'($ceil((rx_first_time - tag_launch[key]) / core_period - 0.001));
            decode_samples[INDEX]++;
            if (latency > decode_latency_max[INDEX])
              decode_latency_max[INDEX] = latency;
          end
          if (tag_launch.exists(key))
            tag_launch.delete(key);
          if (tag_sends.exists(key))
            tag_sends.delete(key);
        end
      end
      last_valid = adp_rx_valid;
      last_ready = adp_rx_ready;
      last_data = adp_rx_data;
      last_seen = 1;
    end
  end

  // ready moves on the falling edge, so a path from ready to valid shows as a change of valid before the next edge
  always @(posedge core_clk) begin
    case (drv_rx_mode[INDEX])
      1: ready_next = below(RX_STREAM, 100) >= 30;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_next = 0;
        end else if (run_left > 0) begin
          run_left--;
          ready_next = 1;
        end else begin
          stall_left = 10 + below(RX_STREAM, 190);
          run_left = 20 + below(RX_STREAM, 200);
          ready_next = 0;
        end
      end
      default: ready_next = 1;
    endcase
    if (drv_rx_hold[INDEX])
      ready_next = 0;
  end

  always @(negedge core_clk) begin
    valid_at_fall = adp_rx_valid;
    adp_rx_ready = ready_next;
  end

endmodule
