// Complex product lane with three multipliers, beside the butterfly's own.
// In the first inverse stage it multiplies the even point of each butterfly by
// the code point of the same index, shifts by the product shift and clamps. In
// the magnitude pass it multiplies a point by its own conjugate, whose real part
// is re^2 + im^2, and returns that sum shifted right by 4. Otherwise its operands
// are held at zero so that the multipliers stay still.
module search_product (
  input  logic        clock,
  input  logic        code_mode,
  input  logic        square_mode,
  input  logic [3:0]  product_shift,
  input  logic [31:0] point,
  input  logic [31:0] code_point,
  output logic [31:0] result
);

  function automatic logic [15:0] clamp(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      clamp = 16'h7fff;
    end else if (value < -33'sd32768) begin
      clamp = 16'h8000;
    end else begin
      clamp = value[15:0];
    end
  endfunction

  logic signed [15:0] point_re;
  logic signed [15:0] point_im;
  logic signed [15:0] code_re;
  logic signed [15:0] code_im;

  logic signed [15:0] common_left;
  logic signed [16:0] common_right;
  logic signed [15:0] im_left;
  logic signed [16:0] im_right;
  logic signed [15:0] re_left;
  logic signed [16:0] re_right;
  logic               square_first;

  logic signed [32:0] product_common;
  logic signed [32:0] product_im;
  logic signed [32:0] product_re;
  logic               square_second;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign point_re = point[15:0];
  assign point_im = point[31:16];
  assign code_re = code_point[15:0];
  assign code_im = code_point[31:16];

  // For (a + jb)(c + jd): k1 = c(a + b), k2 = a(d - c), k3 = b(c + d), exact in integers.
  // Squaring takes c = a and d = -b, where k2 is not needed.
  always_ff @(posedge clock) begin
    if (code_mode) begin
      common_left <= code_re;
      common_right <= 17'(point_re) + 17'(point_im);
      im_left <= point_re;
      im_right <= 17'(code_im) - 17'(code_re);
      re_left <= point_im;
      re_right <= 17'(code_re) + 17'(code_im);
    end else if (square_mode) begin
      common_left <= point_re;
      common_right <= 17'(point_re) + 17'(point_im);
      im_left <= 16'sd0;
      im_right <= 17'sd0;
      re_left <= point_im;
      re_right <= 17'(point_re) - 17'(point_im);
    end else begin
      common_left <= 16'sd0;
      common_right <= 17'sd0;
      im_left <= 16'sd0;
      im_right <= 17'sd0;
      re_left <= 16'sd0;
      re_right <= 17'sd0;
    end
    square_first <= square_mode;
  end

  // partial products
  always_ff @(posedge clock) begin
    product_common <= common_left * common_right;
    product_im <= im_left * im_right;
    product_re <= re_left * re_right;
    square_second <= square_first;
  end

  // Both sums fit in 33 bits, so they may wrap there.
  assign sum_re = product_common - product_re;
  assign sum_im = product_common + product_im;

  always_ff @(posedge clock) begin
    if (square_second) begin
      result <= {4'd0, sum_re[31:4]};
    end else begin
      result <= {clamp(sum_im >>> product_shift), clamp(sum_re >>> product_shift)};
    end
  end

endmodule
