module fec_correct #(
  parameter int NUM_SOLVERS = 4
) (
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         clear,
  input  logic                         scan_en,
  input  logic                         forney_valid,
  input  logic                         forney_round,
  input  logic [2:0]                   forney_slot,
  input  logic [NUM_SOLVERS-1:0][29:0] pattern,
  input  logic                         hdr_valid,
  input  logic [5:0]                   hdr_status,
  input  logic [2:0]                   hdr_slot,
  input  logic [3:0]                   capture_ptr,
  input  logic [3:0]                   solved_ptr,
  output logic                         read_enable,
  output logic [5:0]                   read_addr,
  output logic                         read_capture,
  input  logic [255:0]                 read_data,
  input  logic                         dec_ready,
  output logic [255:0]                 dec_data,
  output logic                         dec_valid,
  output logic                         dec_start,
  output logic [5:0]                   dec_status,
  output logic [3:0]                   free_gray,
  output logic                         drained
);

  // pattern of one codeword: {valid, position, value} for the high and low root
  logic [7:0][7:0][29:0] patterns;
  logic [7:0][5:0]       statuses;

  logic       dec_ready_q;
  logic [3:0] issue_ptr;
  logic [2:0] issue_beat;
  logic [2:0] in_flight;
  logic       take;
  logic       issue;

  logic       read_valid;
  logic [2:0] read_slot;
  logic [2:0] read_beat;
  logic       held_valid;
  logic [2:0] held_slot;
  logic [2:0] held_beat;
  logic       push;

  logic [7:0][29:0] slot_pattern;
  logic [7:0][29:0] held_pattern;
  logic [255:0]     corrected_data;
  logic             corrected_start;
  logic [5:0]       corrected_status;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_start;
  logic [5:0]   skid_status;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;

  logic [3:0] free_ptr;

  // pattern store, one entry per slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    for (genvar c = 0; c < 8; c++) begin : g_codeword
      logic        write;
      logic        pattern_clk;
      logic [29:0] entry;

      assign write = forney_valid & (forney_slot == 3'(slot)) & (32'(forney_round) == c / NUM_SOLVERS);

      clock_gate u_pattern_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (pattern_clk)
      );

      always_ff @(posedge pattern_clk) begin
        entry <= pattern[c % NUM_SOLVERS];
      end

      assign patterns[slot][c] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid)
      statuses[hdr_slot] <= hdr_status;
  end

  // read issue. The macro output is not held, so every read must find room in
  // the read data register one cycle later; at most three beats are in flight.
  always_ff @(posedge clk) begin
    if (!srst_n)
      dec_ready_q <= 1'b0;
    else
      dec_ready_q <= dec_ready;
  end

  assign take = dec_valid & dec_ready_q;
  assign issue = (issue_ptr != solved_ptr) & ((in_flight <= 3'd2) | ((in_flight == 3'd3) & take));

  assign read_enable = issue;
  assign read_addr = {issue_ptr[2:0], issue_beat};
  assign read_capture = read_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_ptr <= 4'd0;
      issue_beat <= 3'd0;
      in_flight <= 3'd0;
    end else begin
      if (issue) begin
        issue_beat <= issue_beat + 3'd1;
        if (issue_beat == 3'd7)
          issue_ptr <= issue_ptr + 4'd1;
      end
      in_flight <= in_flight + 3'(issue) - 3'(take);
    end
  end

  // macro output, then the read data register inside the decode buffer
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      held_valid <= read_valid | (held_valid & ~push);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot <= issue_ptr[2:0];
      read_beat <= issue_beat;
    end
    if (read_valid) begin
      held_slot <= read_slot;
      held_beat <= read_beat;
      held_pattern <= patterns[read_slot];
    end
  end

  // correction of the held beat. Its slot's patterns are selected while the
  // macro reads, so that the correction starts from a register: selected from
  // held_slot, the fan-out of three bits to 240 pattern multiplexers took
  // 0.37 ns and the path missed setup at the slow corner. A slot's last
  // patterns are stored one cycle after it becomes readable, which is before
  // its first read_valid cycle, and they stay until the slot is freed.
  assign slot_pattern = held_pattern;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [29:0] entry;
      logic [5:0]  position;
      logic [7:0]  error;
      entry = slot_pattern[j % 8];
      position = {1'b0, held_beat, 2'(j / 8)};
      error = 8'h00;
      if (entry[14] & (entry[13:8] == position))
        error = error ^ entry[7:0];
      if (entry[29] & (entry[28:23] == position))
        error = error ^ entry[22:15];
      corrected_data[8*j +: 8] = read_data[8*j +: 8] ^ error;
    end
  end

  assign corrected_start = (held_beat == 3'd0);
  assign corrected_status = statuses[held_slot];

  // two-entry output queue, dec register at its head
  assign push = held_valid & ~(skid_valid & ~take);
  assign head_free = ~dec_valid | take;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & ~(head_free & ~skid_valid);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    dec_data <= skid_valid ? skid_data : corrected_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= corrected_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
      dec_status <= 6'd0;
      skid_valid <= 1'b0;
      skid_start <= 1'b0;
      skid_status <= 6'd0;
    end else begin
      if (head_free)
        dec_valid <= skid_valid | push;
      if (head_load) begin
        dec_start <= skid_valid ? skid_start : corrected_start;
        dec_status <= skid_valid ? skid_status : corrected_status;
      end
      if (skid_load) begin
        skid_start <= corrected_start;
        skid_status <= corrected_status;
      end
      skid_valid <= skid_load | (skid_valid & ~head_free);
    end
  end

  // slot return once its last beat is corrected
  always_ff @(posedge clk) begin
    if (clear) begin
      free_ptr <= 4'd0;
      free_gray <= 4'd0;
    end else begin
      if (push & (held_beat == 3'd7))
        free_ptr <= free_ptr + 4'd1;
      free_gray <= free_ptr ^ {1'b0, free_ptr[3:1]};
    end
  end

  assign drained = (free_ptr == capture_ptr) & ~dec_valid;

endmodule
