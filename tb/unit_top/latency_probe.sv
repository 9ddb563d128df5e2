module latency_probe (
  input logic         clk,
  input logic         srst_n,
  input logic         hdr_valid,
  input logic [15:0]  hdr_data,
  input logic         replay_go,
  input logic         phy_tx_start,
  input logic [255:0] phy_tx_data,
  input logic [3:0]   phase,
  input logic [1:0]   frame_kind,
  input logic         frame_start,
  input logic         resumed
);

  longint cycle = 0;
  bit     searching = 0;
  longint request_cycle = 0;
  logic [5:0] request_ack = 0;
  int     measured = 0;
  int     unmatched = 0;
  int     misaligned = 0;
  int     worst = 0;
  int     best = 1000;
  int     data_phase_hits [9];
  int     other_hits = 0;
  int     resumes = 0;
  longint frame_cycles [$];
  longint origin;

  initial begin
    for (int p = 0; p < 9; p++) begin
      data_phase_hits[p] = 0;
    end
  end

  // every frame start leaves the partition as one phy_tx start, in order, so a start
  // is matched to the cycle of its frame. a frame that began before the request
  // and was cut by it still shows its first beat, and does not count
  always @(posedge clk) begin
    cycle <= cycle + 1;
    origin = -1;
    if (!srst_n) begin
      frame_cycles.delete();
      searching <= 0;
    end else begin
      if (phy_tx_start && frame_cycles.size() != 0) begin
        origin = frame_cycles.pop_front();
      end
      if (frame_start) begin
        frame_cycles.push_back(cycle);
      end
    end
    if (resumed) begin
      resumes <= resumes + 1;
    end
    if (searching && phy_tx_start && origin >= request_cycle && phy_tx_data[1:0] == 2'd1 && phy_tx_data[7:2] == request_ack) begin
      searching <= 0;
      measured <= measured + 1;
      if (int'(cycle - request_cycle) > worst) begin
        worst <= int'(cycle - request_cycle);
      end
      if (int'(cycle - request_cycle) < best) begin
        best <= int'(cycle - request_cycle);
      end
    end
    if (replay_go) begin
      if (!(hdr_valid && hdr_data[14])) begin
        misaligned <= misaligned + 1;
      end
      if (searching) begin
        unmatched <= unmatched + 1;
      end
      searching <= 1;
      request_cycle <= cycle;
      request_ack <= hdr_data[13:8];
      if (frame_kind == 2'd2) begin
        data_phase_hits[phase] <= data_phase_hits[phase] + 1;
      end else begin
        other_hits <= other_hits + 1;
      end
    end
  end

endmodule
