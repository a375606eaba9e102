// Radix-2 butterfly with its complex multiplier, one butterfly a cycle.
// A forward stage pairs the words j and j + 512 as they arrive and gives
// a + b and (a - b) W; an inverse stage takes both points of one word and
// gives a + b conj(W) and a - b conj(W). Results are halved by the stage's
// mask bit, clamped to 16 bits and packed into the words that the stage writes.
module search_butterfly (
  input  logic               clock,
  input  logic [63:0]        word_in,
  input  logic               inverse,
  input  logic               half,
  input  logic               select_odd,
  input  logic               write_odd,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic [63:0]        word_out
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

  logic [63:0]        word_delayed;
  logic [31:0]        word_twice;
  logic [31:0]        point_a;
  logic [31:0]        point_b;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;

  logic signed [16:0] multiplicand_re;
  logic signed [16:0] multiplicand_im;
  logic signed [16:0] pass_re;
  logic signed [16:0] pass_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [32:0] product_ri;
  logic signed [32:0] product_ir;
  logic signed [16:0] pass_re_first;
  logic signed [16:0] pass_im_first;

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [19:0] turned_re;
  logic signed [19:0] turned_im;
  logic signed [16:0] pass_re_second;
  logic signed [16:0] pass_im_second;
  logic               inverse_second;
  logic               half_second;
  logic               inverse_first;
  logic               half_first;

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

  // sum and difference, conjugate twiddle for the inverse
  always_ff @(posedge clock) begin
    if (inverse) begin
      multiplicand_re <= b_re;
      multiplicand_im <= b_im;
      pass_re <= a_re;
      pass_im <= a_im;
      factor_im <= -twiddle_im;
    end else begin
      multiplicand_re <= a_re - b_re;
      multiplicand_im <= a_im - b_im;
      pass_re <= a_re + b_re;
      pass_im <= a_im + b_im;
      factor_im <= twiddle_im;
    end
    factor_re <= twiddle_re;
    inverse_first <= inverse;
    half_first <= half;
  end

  // partial products
  always_ff @(posedge clock) begin
    product_rr <= multiplicand_re * factor_re;
    product_ii <= multiplicand_im * factor_im;
    product_ri <= multiplicand_re * factor_im;
    product_ir <= multiplicand_im * factor_re;
    pass_re_first <= pass_re;
    pass_im_first <= pass_im;
    inverse_second <= inverse_first;
    half_second <= half_first;
  end

  // product sums scaled by 2^-14
  assign sum_re = 34'(product_rr) - 34'(product_ii);
  assign sum_im = 34'(product_ri) + 34'(product_ir);

  always_ff @(posedge clock) begin
    turned_re <= 20'(sum_re >>> 14);
    turned_im <= 20'(sum_im >>> 14);
    pass_re_second <= pass_re_first;
    pass_im_second <= pass_im_first;
  end

  // outputs of the butterfly
  logic inverse_third;
  logic half_third;

  always_ff @(posedge clock) begin
    inverse_third <= inverse_second;
    half_third <= half_second;
  end

  always_comb begin
    if (inverse_third) begin
      lower_re = 21'(pass_re_second) + 21'(turned_re);
      lower_im = 21'(pass_im_second) + 21'(turned_im);
      upper_re = 21'(pass_re_second) - 21'(turned_re);
      upper_im = 21'(pass_im_second) - 21'(turned_im);
    end else begin
      lower_re = 21'(pass_re_second);
      lower_im = 21'(pass_im_second);
      upper_re = 21'(turned_re);
      upper_im = 21'(turned_im);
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
