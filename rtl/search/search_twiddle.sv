// Twiddle generator: exp(-j 2 pi e / 2048) for the butterfly, made by the CORDIC
module search_twiddle (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               request,
  input  logic [9:0]         index,
  input  logic [3:0]         shift,
  output logic               angle_valid,
  output logic               angle_upper,
  output logic [19:0]        angle,
  input  logic               rotation_valid,
  input  logic               rotation_upper,
  input  logic signed [15:0] rotation_x,
  input  logic signed [15:0] rotation_y,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  logic [9:0] exponent;
  logic [9:0] exponent_q;

  // exponent of the butterfly
  assign exponent = index & (10'h3ff << shift);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= request;
    end
  end

  always_ff @(posedge clock) begin
    exponent_q <= exponent;
  end

  // The angle is minus the exponent's low nine bits in units of 512.
  assign angle_upper = exponent_q[9];
  assign angle = {-{2'b00, exponent_q[8:0]}, 9'd0};

  // The second half of the circle is the first turned by a quarter.
  always_ff @(posedge clock) begin
    if (rotation_valid && rotation_upper) begin
      twiddle_re <= rotation_y;
      twiddle_im <= -rotation_x;
    end else begin
      twiddle_re <= rotation_x;
      twiddle_im <= rotation_y;
    end
  end

endmodule
