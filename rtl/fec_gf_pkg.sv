package fec_gf_pkg;

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // elaboration-time arithmetic, kept to few steps for the elaborators
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? FIELD_POLY[7:0] : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul_slow(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ term;
      term = gf_xtime(term);
    end
    return product;
  endfunction

  // tables are flat vectors, because some simulators take no packed array parameters
  function automatic logic [8*255-1:0] power_table();
    logic [8*255-1:0] powers;
    logic [7:0] value;
    value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      powers[8*e +: 8] = value;
      value = gf_xtime(value);
    end
    return powers;
  endfunction

  localparam logic [8*255-1:0] POWER = power_table();

  function automatic logic [7:0] gf_pow(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    return POWER[8*reduced +: 8];
  endfunction

  // columns of a constant multiply: bit k of c * x^i at 8*k+i
  function automatic logic [63:0] constant_columns(input logic [7:0] c);
    logic [63:0] columns;
    logic [7:0] term;
    term = c;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++)
        columns[8*k+i] = term[k];
      term = gf_xtime(term);
    end
    return columns;
  endfunction

  // bit 8*i+j selects a[i] & b[j] for output bit k
  function automatic logic [8*64-1:0] pair_masks();
    logic [8*64-1:0] masks;
    logic [7:0] product;
    masks = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        product = gf_mul_slow(8'h01 << i, 8'h01 << j);
        for (int k = 0; k < 8; k++)
          masks[64*k+8*i+j] = product[k];
      end
    end
    return masks;
  endfunction

  localparam logic [8*64-1:0] PAIR_MASK = pair_masks();

  // general multiply as one balanced xor tree per output bit
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [63:0] pairs;
    logic [7:0] product;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++)
        pairs[8*i+j] = a[i] & b[j];
    end
    for (int k = 0; k < 8; k++)
      product[k] = ^(pairs & PAIR_MASK[64*k +: 64]);
    return product;
  endfunction

  function automatic logic [8*256-1:0] inverse_table();
    logic [8*256-1:0] inverses;
    inverses = '0;
    for (int e = 0; e < 255; e++)
      inverses[8*POWER[8*e +: 8] +: 8] = POWER[8*((255 - e) % 255) +: 8];
    return inverses;
  endfunction

  localparam logic [8*256-1:0] INVERSE = inverse_table();

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return INVERSE[8*a +: 8];
  endfunction

  // g(x) = x^4 + G3 x^3 + G2 x^2 + G1 x + G0 as {G3, G2, G1, G0}, roots alpha^0 to alpha^3
  function automatic logic [31:0] generator();
    logic [39:0] poly;
    logic [39:0] next;
    poly = 40'h01;
    for (int root = 0; root < 4; root++) begin
      next = '0;
      for (int p = 0; p < 4; p++) begin
        next[8*(p+1) +: 8] = next[8*(p+1) +: 8] ^ poly[8*p +: 8];
        next[8*p +: 8] = next[8*p +: 8] ^ gf_mul_slow(poly[8*p +: 8], gf_pow(root));
      end
      poly = next;
    end
    return poly[31:0];
  endfunction

  // x^n mod g(x), coefficient of x^p at 8*p
  function automatic logic [31:0] xpow_mod(input int n);
    logic [31:0] gen;
    logic [31:0] value;
    logic [7:0] carry;
    gen = generator();
    value = 32'h01;
    for (int step = 0; step < n; step++) begin
      carry = value[31:24];
      value[31:24] = value[23:16] ^ gf_mul_slow(carry, gen[31:24]);
      value[23:16] = value[15:8] ^ gf_mul_slow(carry, gen[23:16]);
      value[15:8] = value[7:0] ^ gf_mul_slow(carry, gen[15:8]);
      value[7:0] = gf_mul_slow(carry, gen[7:0]);
    end
    return value;
  endfunction

  // parity update: new symbol m = sum over s of f[s] * (x^(7-s) mod g)[3-m]
  function automatic logic [32*32-1:0] encoder_masks();
    logic [32*32-1:0] masks;
    logic [31:0] remainder;
    logic [63:0] columns;
    masks = '0;
    for (int s = 0; s < 4; s++) begin
      remainder = xpow_mod(7 - s);
      for (int m = 0; m < 4; m++) begin
        columns = constant_columns(remainder[8*(3-m) +: 8]);
        for (int k = 0; k < 8; k++)
          masks[32*(8*m+k)+8*s +: 8] = columns[8*k +: 8];
      end
    end
    return masks;
  endfunction

  // S_k * alpha^4k + d0 alpha^3k + d1 alpha^2k + d2 alpha^k + d3, input {d3, d2, d1, d0, S_k}
  function automatic logic [32*40-1:0] syndrome_masks();
    logic [32*40-1:0] masks;
    logic [63:0] columns;
    masks = '0;
    for (int k = 0; k < 4; k++) begin
      for (int term = 0; term < 5; term++) begin
        columns = constant_columns(gf_pow(k * (4 - term)));
        for (int b = 0; b < 8; b++)
          masks[40*(8*k+b)+8*term +: 8] = columns[8*b +: 8];
      end
    end
    return masks;
  endfunction

  // e = (omega0 * alpha^-3(35-i) + omega1 * alpha^-4(35-i)) / lambda1, as {second, first}
  function automatic logic [64*16-1:0] forney_constants();
    logic [64*16-1:0] constants;
    constants = '0;
    for (int position = 0; position < 36; position++)
      constants[16*position +: 16] = {gf_pow(-4 * (35 - position)), gf_pow(-3 * (35 - position))};
    return constants;
  endfunction

endpackage
