module fec_chien_forney (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        input_load,
  input  logic        search_load,
  input  logic        forney_load,
  input  logic [23:0] lambda,
  input  logic [15:0] omega,
  input  logic [3:0]  length_count,
  output logic [29:0] pattern,
  output logic        uncorrectable,
  output logic [1:0]  corrected,
  output logic [7:0]  header_fix
);

  import fec_gf_pkg::*;

  // anchors at positions 2, 7, ... 32, each serving its neighbours up to three steps away
  function automatic logic [14*64-1:0] anchor_columns();
    logic [14*64-1:0] columns;
    for (int a = 0; a < 7; a++) begin
      columns[128*a +: 64] = constant_columns(gf_pow(5 * a + 2 - 35));
      columns[128*a+64 +: 64] = constant_columns(gf_pow(2 * (5 * a + 2 - 35)));
    end
    return columns;
  endfunction

  function automatic logic [7:0] times_constant(input logic [7:0] a, input logic [63:0] columns);
    logic [7:0] product;
    for (int k = 0; k < 8; k++)
      product[k] = ^(a & columns[8*k +: 8]);
    return product;
  endfunction

  function automatic logic [7:0] times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] times_alpha_inverse(input logic [7:0] a);
    return {1'b0, a[7:1]} ^ (a[0] ? 8'h8E : 8'h00);
  endfunction

  localparam logic [14*64-1:0] ANCHOR_COLUMNS = anchor_columns();
  localparam logic [64*16-1:0] FORNEY_CONSTANT = forney_constants();

  logic        input_clk;
  logic        search_clk;
  logic        forney_clk;

  logic [23:0] lambda_q;
  logic [15:0] omega_q;
  logic [3:0]  length_q;

  logic [35:0] roots;
  logic [7:0]  inverse;
  logic [1:0]  degree;
  logic        length_bad;
  logic [35:0] roots_q;
  logic [7:0]  inverse_q;
  logic [15:0] omega_search_q;
  logic [1:0]  degree_q;
  logic        length_bad_q;

  logic        any_root;
  logic        several_roots;
  logic [5:0]  low_position;
  logic [15:0] low_constant;
  logic [5:0]  high_position;
  logic [15:0] high_constant;
  logic        count_ok;
  logic [7:0]  scale_first;
  logic [7:0]  scale_second;
  logic [7:0]  scale_first_q;
  logic [7:0]  scale_second_q;
  logic [5:0]  low_position_q;
  logic [15:0] low_constant_q;
  logic [5:0]  high_position_q;
  logic [15:0] high_constant_q;
  logic        uncorrectable_q;
  logic [1:0]  degree_forney_q;
  logic        low_at_header_q;

  logic [7:0]  low_value;
  logic [7:0]  high_value;
  logic        low_valid;
  logic        high_valid;

  // solver result
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    lambda_q <= lambda;
    omega_q <= omega;
    length_q <= length_count;
  end

  // chien search over the 36 positions, lambda at alpha^(i-35)
  always_comb begin
    logic [6:0][7:0] anchor_first;
    logic [6:0][7:0] anchor_second;
    for (int a = 0; a < 7; a++) begin
      anchor_first[a] = times_constant(lambda_q[15:8], ANCHOR_COLUMNS[128*a +: 64]);
      anchor_second[a] = times_constant(lambda_q[23:16], ANCHOR_COLUMNS[128*a+64 +: 64]);
    end
    for (int i = 0; i < 36; i++) begin
      int         anchor;
      int         offset;
      logic [7:0] first;
      logic [7:0] second;
      anchor = (i / 5 < 6) ? i / 5 : 6;
      offset = i - (5 * anchor + 2);
      first = anchor_first[anchor];
      second = anchor_second[anchor];
      for (int step = 0; step < 3; step++) begin
        if (step < offset) begin
          first = times_alpha(first);
          second = times_alpha(times_alpha(second));
        end
        if (step < -offset) begin
          first = times_alpha_inverse(first);
          second = times_alpha_inverse(times_alpha_inverse(second));
        end
      end
      roots[i] = ((lambda_q[7:0] ^ first ^ second) == 8'h00);
    end
  end

  assign inverse = gf_inv(lambda_q[15:8]);

  always_comb begin
    if (lambda_q[23:16] != 8'h00)
      degree = 2'd2;
    else if (lambda_q[15:8] != 8'h00)
      degree = 2'd1;
    else
      degree = 2'd0;
  end

  // twice the register length is 4 - count after four steps
  assign length_bad = (length_q != {1'b0, degree == 2'd0, degree == 2'd1, 1'b0});

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_load),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    roots_q <= roots;
    inverse_q <= inverse;
    omega_search_q <= omega_q;
    degree_q <= degree;
    length_bad_q <= length_bad;
  end

  // lowest and highest root
  always_comb begin
    logic [63:0]      found;
    logic [63:0]      several;
    logic [63:0][5:0] low_index;
    logic [63:0][5:0] high_index;
    for (int i = 0; i < 64; i++) begin
      found[i] = (i < 36) ? roots_q[i % 36] : 1'b0;
      several[i] = 1'b0;
      low_index[i] = 6'(i);
      high_index[i] = 6'(i);
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i < (32 >> level)) begin
          several[i] = several[2*i] | several[2*i+1] | (found[2*i] & found[2*i+1]);
          low_index[i] = found[2*i] ? low_index[2*i] : low_index[2*i+1];
          high_index[i] = found[2*i+1] ? high_index[2*i+1] : high_index[2*i];
          found[i] = found[2*i] | found[2*i+1];
        end
      end
    end
    any_root = found[0];
    several_roots = several[0];
    low_position = low_index[0];
    high_position = high_index[0];
  end

  assign low_constant = FORNEY_CONSTANT[16*low_position +: 16];
  assign high_constant = FORNEY_CONSTANT[16*high_position +: 16];

  // a locator of degree d must have exactly d roots among the positions
  always_comb begin
    case (degree_q)
      2'd0:    count_ok = ~any_root;
      2'd1:    count_ok = any_root & ~several_roots;
      2'd2:    count_ok = several_roots;
      default: count_ok = 1'b0;
    endcase
  end

  assign scale_first = gf_mul(omega_search_q[7:0], inverse_q);
  assign scale_second = gf_mul(omega_search_q[15:8], inverse_q);

  clock_gate u_forney_gate (
    .clk         (clk),
    .enable      (forney_load),
    .test_enable (scan_en),
    .gated_clk   (forney_clk)
  );

  always_ff @(posedge forney_clk) begin
    scale_first_q <= scale_first;
    scale_second_q <= scale_second;
    low_position_q <= low_position;
    low_constant_q <= low_constant;
    high_position_q <= high_position;
    high_constant_q <= high_constant;
    uncorrectable_q <= length_bad_q | ~count_ok;
    degree_forney_q <= degree_q;
    low_at_header_q <= (low_position == 6'd0);
  end

  // error values
  assign low_value = gf_mul(scale_first_q, low_constant_q[7:0]) ^ gf_mul(scale_second_q, low_constant_q[15:8]);
  assign high_value = gf_mul(scale_first_q, high_constant_q[7:0]) ^ gf_mul(scale_second_q, high_constant_q[15:8]);
  assign low_valid = ~uncorrectable_q & (degree_forney_q != 2'd0);
  assign high_valid = ~uncorrectable_q & (degree_forney_q == 2'd2);

  assign pattern = {high_valid, high_position_q, high_value, low_valid, low_position_q, low_value};
  assign uncorrectable = uncorrectable_q;
  assign corrected = uncorrectable_q ? 2'd0 : degree_forney_q;
  assign header_fix = (low_valid & low_at_header_q) ? low_value : 8'h00;

endmodule
