// Radix-2 butterfly

module radix2_butterfly (
  input  logic               clk,
  input  logic               inverse,
  input  logic               extra_shift,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [15:0] p_re,
  output logic signed [15:0] p_im,
  output logic signed [15:0] q_re,
  output logic signed [15:0] q_im
);

  logic signed [15:0] a_re_in;
  logic signed [15:0] a_im_in;
  logic signed [15:0] b_re_in;
  logic signed [15:0] b_im_in;
  logic               inverse_in;
  logic               extra_shift_in;

  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic signed [16:0] factor_re;
  logic signed [16:0] factor_im;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic               inverse_m0;
  logic               extra_shift_m0;

  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;

  logic signed [24:0] re_cosine_high;
  logic signed [25:0] re_cosine_low;
  logic signed [24:0] im_sine_high;
  logic signed [25:0] im_sine_low;
  logic signed [24:0] re_sine_high;
  logic signed [25:0] re_sine_low;
  logic signed [24:0] im_cosine_high;
  logic signed [25:0] im_cosine_low;
  logic signed [16:0] base_re_m1;
  logic signed [16:0] base_im_m1;
  logic               inverse_m1;
  logic               extra_shift_m1;

  logic signed [34:0] re_cosine;
  logic signed [34:0] im_sine;
  logic signed [34:0] re_sine;
  logic signed [34:0] im_cosine;
  logic signed [34:0] twiddled_re;
  logic signed [34:0] twiddled_im;
  logic signed [16:0] base_re_m2;
  logic signed [16:0] base_im_m2;
  logic               inverse_m2;
  logic               extra_shift_m2;

  logic signed [16:0] rounding;
  logic signed [16:0] low_plus_re;
  logic signed [16:0] low_plus_im;
  logic signed [16:0] low_minus_re;
  logic signed [16:0] low_minus_im;
  logic signed [1:0]  carry_plus_re;
  logic signed [1:0]  carry_plus_im;
  logic signed [1:0]  carry_minus_re;
  logic signed [1:0]  carry_minus_im;
  logic signed [19:0] twiddled_high_re;
  logic signed [19:0] twiddled_high_im;
  logic signed [16:0] base_re_m3;
  logic signed [16:0] base_im_m3;
  logic               inverse_m3;
  logic               extra_shift_m3;

  logic signed [20:0] sum_p_re;
  logic signed [20:0] sum_p_im;
  logic signed [20:0] sum_q_re;
  logic signed [20:0] sum_q_im;

  // Shift and saturate to 16 bits
  // The range test reads the sign and bits 19 to 15, so that it takes no comparator chain.
  function automatic logic signed [15:0] scale(input logic signed [20:0] value, input logic shift);
    logic signed [20:0] shifted;
    shifted = shift ? (value >>> 1) : value;
    if (!shifted[20] && (|shifted[19:15])) begin
      return 16'sd32767;
    end
    if (shifted[20] && !(&shifted[19:15])) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction


  // Register the inputs beside the arithmetic
  always_ff @(posedge clk) begin
    a_re_in        <= a_re;
    a_im_in        <= a_im;
    b_re_in        <= b_re;
    b_im_in        <= b_im;
    inverse_in     <= inverse;
    extra_shift_in <= extra_shift;
  end

  // Add and subtract the inputs forward, pass them inverse
  // The twiddle arrives one cycle after its operands, so it is registered here.
  always_ff @(posedge clk) begin
    if (inverse_in) begin
      base_re   <= 17'(a_re_in);
      base_im   <= 17'(a_im_in);
      factor_re <= 17'(b_re_in);
      factor_im <= 17'(b_im_in);
    end else begin
      base_re   <= 17'(a_re_in) + 17'(b_re_in);
      base_im   <= 17'(a_im_in) + 17'(b_im_in);
      factor_re <= 17'(a_re_in) - 17'(b_re_in);
      factor_im <= 17'(a_im_in) - 17'(b_im_in);
    end
    twiddle_cos    <= cosine;
    twiddle_sin    <= sine;
    inverse_m0     <= inverse_in;
    extra_shift_m0 <= extra_shift_in;
  end

  // Split the twiddle into signed high and unsigned low bytes
  assign cosine_high = twiddle_cos[15:8];
  assign cosine_low  = {1'b0, twiddle_cos[7:0]};
  assign sine_high   = twiddle_sin[15:8];
  assign sine_low    = {1'b0, twiddle_sin[7:0]};

  // Form the partial products
  always_ff @(posedge clk) begin
    re_cosine_high <= factor_re * cosine_high;
    re_cosine_low  <= factor_re * cosine_low;
    im_sine_high   <= factor_im * sine_high;
    im_sine_low    <= factor_im * sine_low;
    re_sine_high   <= factor_re * sine_high;
    re_sine_low    <= factor_re * sine_low;
    im_cosine_high <= factor_im * cosine_high;
    im_cosine_low  <= factor_im * cosine_low;
    base_re_m1     <= base_re;
    base_im_m1     <= base_im;
    inverse_m1     <= inverse_m0;
    extra_shift_m1 <= extra_shift_m0;
  end

  // Multiply by the twiddle, conjugated in the forward direction
  assign re_cosine = (35'(re_cosine_high) <<< 8) + 35'(re_cosine_low);
  assign im_sine   = (35'(im_sine_high) <<< 8) + 35'(im_sine_low);
  assign re_sine   = (35'(re_sine_high) <<< 8) + 35'(re_sine_low);
  assign im_cosine = (35'(im_cosine_high) <<< 8) + 35'(im_cosine_low);

  always_ff @(posedge clk) begin
    if (inverse_m1) begin
      twiddled_re <= re_cosine - im_sine;
      twiddled_im <= im_cosine + re_sine;
    end else begin
      twiddled_re <= re_cosine + im_sine;
      twiddled_im <= im_cosine - re_sine;
    end
    base_re_m2     <= base_re_m1;
    base_im_m2     <= base_im_m1;
    inverse_m2     <= inverse_m1;
    extra_shift_m2 <= extra_shift_m1;
  end

  // Round the low 15 bits
  // The sums are base * 2^15 + twiddled + rounding, cut at bit 15 over two cycles. The low 15 bits only
  // give a carry into the high part, which is 1 or 0 when twiddled is added and 1, 0 or -1 when subtracted.
  assign rounding     = extra_shift_m2 ? 17'sd32768 : 17'sd16384;
  assign low_plus_re  = 17'({2'b00, twiddled_re[14:0]}) + rounding;
  assign low_plus_im  = 17'({2'b00, twiddled_im[14:0]}) + rounding;
  assign low_minus_re = rounding - 17'({2'b00, twiddled_re[14:0]});
  assign low_minus_im = rounding - 17'({2'b00, twiddled_im[14:0]});

  always_ff @(posedge clk) begin
    carry_plus_re    <= low_plus_re[16:15];
    carry_plus_im    <= low_plus_im[16:15];
    carry_minus_re   <= low_minus_re[16:15];
    carry_minus_im   <= low_minus_im[16:15];
    twiddled_high_re <= twiddled_re[34:15];
    twiddled_high_im <= twiddled_im[34:15];
    base_re_m3       <= base_re_m2;
    base_im_m3       <= base_im_m2;
    inverse_m3       <= inverse_m2;
    extra_shift_m3   <= extra_shift_m2;
  end

  // Add the high parts, then shift and saturate
  // Inverse: p = base + twiddled + carry, q = base - twiddled + carry, with -twiddled as its complement plus one.
  // Forward: p = base + extra shift, q = twiddled + carry. The operands are chosen first, so one adder serves both.
  logic [20:0] p_re_a, p_re_b, p_re_c, p_im_a, p_im_b, p_im_c;
  logic [20:0] q_re_a, q_re_b, q_re_c, q_im_a, q_im_b, q_im_c;
  logic        p_carry_in, q_carry_in;

  always_comb begin
    if (inverse_m3) begin
      {p_re_a, p_re_b, p_re_c} = {21'(base_re_m3), 21'(twiddled_high_re), 21'(carry_plus_re)};
      {p_im_a, p_im_b, p_im_c} = {21'(base_im_m3), 21'(twiddled_high_im), 21'(carry_plus_im)};
      {q_re_a, q_re_b, q_re_c} = {21'(base_re_m3), ~21'(twiddled_high_re), 21'(carry_minus_re)};
      {q_im_a, q_im_b, q_im_c} = {21'(base_im_m3), ~21'(twiddled_high_im), 21'(carry_minus_im)};
      p_carry_in = 1'b0;
      q_carry_in = 1'b1;
    end else begin
      {p_re_a, p_re_b, p_re_c} = {21'(base_re_m3), 21'd0, 21'd0};
      {p_im_a, p_im_b, p_im_c} = {21'(base_im_m3), 21'd0, 21'd0};
      {q_re_a, q_re_b, q_re_c} = {21'(twiddled_high_re), 21'(carry_plus_re), 21'd0};
      {q_im_a, q_im_b, q_im_c} = {21'(twiddled_high_im), 21'(carry_plus_im), 21'd0};
      p_carry_in = extra_shift_m3;
      q_carry_in = 1'b0;
    end
  end

  butterfly_adder u_add_p_re (.a(p_re_a), .b(p_re_b), .c(p_re_c), .carry_in(p_carry_in), .sum(sum_p_re));
  butterfly_adder u_add_p_im (.a(p_im_a), .b(p_im_b), .c(p_im_c), .carry_in(p_carry_in), .sum(sum_p_im));
  butterfly_adder u_add_q_re (.a(q_re_a), .b(q_re_b), .c(q_re_c), .carry_in(q_carry_in), .sum(sum_q_re));
  butterfly_adder u_add_q_im (.a(q_im_a), .b(q_im_b), .c(q_im_c), .carry_in(q_carry_in), .sum(sum_q_im));

  always_ff @(posedge clk) begin
    p_re <= scale(sum_p_re, extra_shift_m3);
    p_im <= scale(sum_p_im, extra_shift_m3);
    q_re <= scale(sum_q_re, extra_shift_m3);
    q_im <= scale(sum_q_im, extra_shift_m3);
  end

endmodule


// Three-operand 21-bit adder for the butterfly
// One carry-save level, then a parallel-prefix (Kogge-Stone) carry network of five levels. A ripple carry through
// 21 bits took 11.2 ns at ss after global route (run g10). Synthesis re-formed the prefix network of a function into a
// ripple chain again (run g11, -1.105 ns), so each level's generate and propagate terms are kept wires, which the
// logic optimizer must leave as they are. The carry in takes bit 0 of the carry word, which the carry-save level
// leaves free.

module butterfly_adder (
  input  logic [20:0] a,
  input  logic [20:0] b,
  input  logic [20:0] c,
  input  logic        carry_in,
  output logic [20:0] sum
);

  logic [20:0] save_sum;
  logic [20:0] save_carry;
  logic [20:0] x;
  logic [20:0] y;
  (* keep *) logic [20:0] generate_0, generate_1, generate_2, generate_3, generate_4, generate_5;
  (* keep *) logic [20:0] propagate_0, propagate_1, propagate_2, propagate_3, propagate_4;

  assign save_sum   = a ^ b ^ c;
  assign save_carry = (a & b) | (a & c) | (b & c);
  assign x          = save_sum;
  assign y          = {save_carry[19:0], carry_in};

  // Level n joins each bit with the bit 2^(n-1) below it; bits below that distance keep their terms
  assign generate_0  = x & y;
  assign propagate_0 = x ^ y;
  assign generate_1  = generate_0 | (propagate_0 & (generate_0 << 1));
  assign propagate_1 = propagate_0 & ((propagate_0 << 1) | 21'h1);
  assign generate_2  = generate_1 | (propagate_1 & (generate_1 << 2));
  assign propagate_2 = propagate_1 & ((propagate_1 << 2) | 21'h3);
  assign generate_3  = generate_2 | (propagate_2 & (generate_2 << 4));
  assign propagate_3 = propagate_2 & ((propagate_2 << 4) | 21'hf);
  assign generate_4  = generate_3 | (propagate_3 & (generate_3 << 8));
  assign propagate_4 = propagate_3 & ((propagate_3 << 8) | 21'hff);
  assign generate_5  = generate_4 | (propagate_4 & (generate_4 << 16));

  // Bit i takes the carry out of bits i-1 to 0
  assign sum = propagate_0 ^ {generate_5[19:0], 1'b0};

endmodule
