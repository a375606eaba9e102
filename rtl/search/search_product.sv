// Complex products of the two points of a memory word, in a three-stage pipeline.
// In the first inverse stage each point is multiplied by the code spectrum and
// shifted by the product shift. In every other transform stage the second factor
// is 2^14 with a shift of 14, which passes the point through unchanged, so all
// stages see the same latency. For the magnitude sum the second factor is the
// point's own (im, re), and the imaginary sum is then re^2 + im^2.
module search_product (
  input  logic        clock,
  input  logic [63:0] data_word,
  input  logic [63:0] code_word,
  input  logic        code_mode,
  input  logic        square_mode,
  input  logic [3:0]  product_shift,
  output logic [63:0] product_word,
  output logic [31:0] square_low,
  output logic [31:0] square_high
);

  function automatic logic signed [15:0] clamp(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      clamp = 16'sh7fff;
    end else if (value < -33'sd32768) begin
      clamp = 16'sh8000;
    end else begin
      clamp = value[15:0];
    end
  endfunction

  logic [3:0]         shift_first;
  logic [3:0]         shift_second;
  logic signed [15:0] data_re [2];
  logic signed [15:0] data_im [2];
  logic signed [15:0] factor_re [2];
  logic signed [15:0] factor_im [2];
  logic signed [31:0] product_rr [2];
  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_ri [2];
  logic signed [31:0] product_ir [2];
  logic signed [32:0] sum_re [2];
  logic signed [32:0] sum_im [2];
  logic signed [32:0] shifted_re [2];
  logic signed [32:0] shifted_im [2];

  // operands
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      data_re[lane] = data_word[32*lane +: 16];
      data_im[lane] = data_word[32*lane+16 +: 16];
      if (square_mode) begin
        factor_re[lane] = data_word[32*lane+16 +: 16];
        factor_im[lane] = data_word[32*lane +: 16];
      end else if (code_mode) begin
        factor_re[lane] = code_word[32*lane +: 16];
        factor_im[lane] = code_word[32*lane+16 +: 16];
      end else begin
        factor_re[lane] = 16'sd16384;
        factor_im[lane] = 16'sd0;
      end
    end
  end

  // partial products, sums, shift and clamp
  always_ff @(posedge clock) begin
    shift_first <= code_mode ? product_shift : 4'd14;
    shift_second <= shift_first;
    for (int lane = 0; lane < 2; lane++) begin
      product_rr[lane] <= data_re[lane] * factor_re[lane];
      product_ii[lane] <= data_im[lane] * factor_im[lane];
      product_ri[lane] <= data_re[lane] * factor_im[lane];
      product_ir[lane] <= data_im[lane] * factor_re[lane];
      sum_re[lane] <= 33'(product_rr[lane]) - 33'(product_ii[lane]);
      sum_im[lane] <= 33'(product_ri[lane]) + 33'(product_ir[lane]);
      product_word[32*lane +: 16] <= clamp(shifted_re[lane]);
      product_word[32*lane+16 +: 16] <= clamp(shifted_im[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted_re[lane] = sum_re[lane] >>> shift_second;
      shifted_im[lane] = sum_im[lane] >>> shift_second;
    end
  end

  // The sum of squares is never negative and below 2^31.
  assign square_low = sum_im[0][31:0];
  assign square_high = sum_im[1][31:0];

endmodule
