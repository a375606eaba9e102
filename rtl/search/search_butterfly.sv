// Radix-2 butterfly with its complex multiplier, one butterfly a cycle.
// A forward stage pairs the words j and j + 512 as they arrive and gives
// a + b and (a - b) W; an inverse stage takes both points of one word and
// gives a + b conj(W) and a - b conj(W). In the first inverse stage our own
// multiplier takes b times its code point and the product lane beside it takes
// a times its code point, so the code product costs no extra cycle. Results are
// halved by the stage's mask bit, clamped to 16 bits and packed into the words
// that the stage writes.
module search_butterfly (
  input  logic               clock,
  input  logic [63:0]        word_in,
  input  logic [63:0]        code_word,
  input  logic               inverse,
  input  logic               product,
  input  logic               square,
  input  logic               half,
  input  logic [3:0]         product_shift,
  input  logic               select_odd,
  input  logic               write_odd,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic [63:0]        word_out,
  output logic [27:0]        magnitude
);

  function automatic logic [15:0] clamp(input logic signed [20:0] value, input logic halve);
    logic signed [20:0] scaled;
    scaled = halve ? value >>> 1 : value;
    if (scaled > 21'sd32767) begin
      clamp = 16'h7fff;
    end else if (scaled < -21'sd32768) begin
      clamp = 16'h8000;
    end else begin
      clamp = scaled[15:0];
    end
  endfunction

  function automatic logic signed [18:0] clamp_product(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      clamp_product = 19'sd32767;
    end else if (value < -33'sd32768) begin
      clamp_product = -19'sd32768;
    end else begin
      clamp_product = 19'(value);
    end
  endfunction

  logic [63:0]        word_delayed;
  logic [31:0]        word_twice;
  logic [31:0]        point_a;
  logic [31:0]        point_b;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;

  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [16:0] factor_sum;
  logic signed [16:0] factor_difference;
  logic               conjugate;

  logic signed [16:0] multiplicand_re;
  logic signed [16:0] multiplicand_im;
  logic signed [17:0] multiplicand_sum;
  logic signed [15:0] common_factor;
  logic signed [16:0] re_factor;
  logic signed [16:0] im_factor;
  logic signed [16:0] pass_re;
  logic signed [16:0] pass_im;
  logic               inverse_first;
  logic               conjugate_first;
  logic               product_first;
  logic               half_first;

  logic signed [32:0] product_common;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [16:0] pass_re_first;
  logic signed [16:0] pass_im_first;
  logic               inverse_second;
  logic               conjugate_second;
  logic               product_second;
  logic               half_second;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic [3:0]         shift;
  logic signed [18:0] turned_re;
  logic signed [18:0] turned_im;
  logic signed [16:0] pass_re_second;
  logic signed [16:0] pass_im_second;
  logic               inverse_third;
  logic               product_third;
  logic               half_third;
  logic [31:0]        lane;

  logic signed [19:0] residue_re;
  logic signed [19:0] residue_im;
  logic signed [18:0] rotated_re;
  logic signed [18:0] rotated_im;
  logic signed [18:0] left_re;
  logic signed [18:0] left_im;
  logic signed [18:0] right_re;
  logic signed [18:0] right_im;
  logic signed [20:0] upper_re;
  logic signed [20:0] upper_im;
  logic signed [20:0] lower_re;
  logic signed [20:0] lower_im;
  logic [63:0]        result;
  logic [63:0]        result_delayed;
  logic [31:0]        lower_twice;

  // operand pairing
  always_ff @(posedge clock) begin
    word_delayed <= word_in;
    word_twice <= word_delayed[63:32];
  end

  always_comb begin
    if (!inverse && select_odd) begin
      point_a = word_twice;
      point_b = word_delayed[63:32];
    end else if (!inverse) begin
      point_a = word_delayed[31:0];
      point_b = word_in[31:0];
    end else begin
      point_a = word_delayed[31:0];
      point_b = word_delayed[63:32];
    end
    a_re = 17'(signed'(point_a[15:0]));
    a_im = 17'(signed'(point_a[31:16]));
    b_re = 17'(signed'(point_b[15:0]));
    b_im = 17'(signed'(point_b[31:16]));
  end

  // Factor: the twiddle, or in the product stage the code point of b.
  // For (p + jq)(c + js): k1 = c(p + q), k2 = p(s - c), k3 = q(c + s).
  // The conjugate swaps the two factor sums and turns the signs of k2 and k3.
  assign factor_re = product ? signed'(code_word[47:32]) : twiddle_re;
  assign factor_im = product ? signed'(code_word[63:48]) : twiddle_im;
  assign factor_sum = 17'(factor_re) + 17'(factor_im);
  assign factor_difference = 17'(factor_im) - 17'(factor_re);
  assign conjugate = inverse && !product;

  // sum and difference, factor sums
  always_ff @(posedge clock) begin
    if (inverse) begin
      multiplicand_re <= b_re;
      multiplicand_im <= b_im;
      multiplicand_sum <= 18'(b_re) + 18'(b_im);
      pass_re <= a_re;
      pass_im <= a_im;
    end else begin
      multiplicand_re <= a_re - b_re;
      multiplicand_im <= a_im - b_im;
      multiplicand_sum <= 18'(a_re - b_re) + 18'(a_im - b_im);
      pass_re <= a_re + b_re;
      pass_im <= a_im + b_im;
    end
    common_factor <= factor_re;
    re_factor <= conjugate ? factor_difference : factor_sum;
    im_factor <= conjugate ? factor_sum : factor_difference;
    inverse_first <= inverse;
    conjugate_first <= conjugate;
    product_first <= product;
    half_first <= half;
  end

  // partial products
  always_ff @(posedge clock) begin
    product_common <= multiplicand_sum * common_factor;
    product_re <= multiplicand_im * re_factor;
    product_im <= multiplicand_re * im_factor;
    pass_re_first <= pass_re;
    pass_im_first <= pass_im;
    inverse_second <= inverse_first;
    conjugate_second <= conjugate_first;
    product_second <= product_first;
    half_second <= half_first;
  end

  // Product sums fit in 33 bits; scaled by 2^-14, or by the product shift and clamped.
  assign sum_re = conjugate_second ? product_common + product_re : product_common - product_re;
  assign sum_im = conjugate_second ? product_common - product_im : product_common + product_im;
  assign shift = product_second ? product_shift : 4'd14;
  assign shifted_re = sum_re >>> shift;
  assign shifted_im = sum_im >>> shift;

  always_ff @(posedge clock) begin
    if (product_second) begin
      turned_re <= clamp_product(shifted_re);
      turned_im <= clamp_product(shifted_im);
    end else begin
      turned_re <= 19'(shifted_re);
      turned_im <= 19'(shifted_im);
    end
    pass_re_second <= pass_re_first;
    pass_im_second <= pass_im_first;
    inverse_third <= inverse_second;
    product_third <= product_second;
    half_third <= half_second;
  end

  search_product u_product (
    .clock         (clock),
    .code_mode     (product),
    .square_mode   (square),
    .product_shift (product_shift),
    .point         (point_a),
    .code_point    (code_word[31:0]),
    .result        (lane)
  );

  assign magnitude = lane[27:0];

  // In the product stage every twiddle is W(0) = 16383 + 4j, so b conj(W) is
  // ((16384 p - p + 4q) >>> 14) + j((16384 q - q - 4p) >>> 14), a shift and add.
  assign residue_re = 20'(turned_im) * 20'sd4 - 20'(turned_re);
  assign residue_im = -20'(turned_im) - 20'(turned_re) * 20'sd4;
  assign rotated_re = turned_re + 19'(residue_re >>> 14);
  assign rotated_im = turned_im + 19'(residue_im >>> 14);

  // outputs of the butterfly
  always_comb begin
    if (product_third) begin
      left_re = 19'(signed'(lane[15:0]));
      left_im = 19'(signed'(lane[31:16]));
      right_re = rotated_re;
      right_im = rotated_im;
    end else begin
      left_re = 19'(pass_re_second);
      left_im = 19'(pass_im_second);
      right_re = turned_re;
      right_im = turned_im;
    end
    if (inverse_third) begin
      lower_re = 21'(left_re) + 21'(right_re);
      lower_im = 21'(left_im) + 21'(right_im);
      upper_re = 21'(left_re) - 21'(right_re);
      upper_im = 21'(left_im) - 21'(right_im);
    end else begin
      lower_re = 21'(left_re);
      lower_im = 21'(left_im);
      upper_re = 21'(right_re);
      upper_im = 21'(right_im);
    end
  end

  always_ff @(posedge clock) begin
    result <= {clamp(upper_im, half_third), clamp(upper_re, half_third), clamp(lower_im, half_third), clamp(lower_re, half_third)};
    result_delayed <= result;
    lower_twice <= result_delayed[63:32];
  end

  // A forward butterfly fills one word; an inverse pair fills words j and j + 512.
  always_comb begin
    if (!inverse) begin
      word_out = result_delayed;
    end else if (!write_odd) begin
      word_out = {result[31:0], result_delayed[31:0]};
    end else begin
      word_out = {result_delayed[63:32], lower_twice};
    end
  end

endmodule
