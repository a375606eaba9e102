// Wipe-off of the carrier from the decimated samples, two samples a beat.
// An NCO steps its phase by the bin's Doppler word for every sample, and two
// rotators turn the even and the odd sample of each beat by minus that phase.
// The first rotator also serves the twiddle generator while no window loads.
module search_wipeoff (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               sample_accept,
  input  logic               sample_start,
  input  logic [31:0]        sample_pair,
  input  logic [31:0]        doppler,
  input  logic               twiddle_valid,
  input  logic               twiddle_upper,
  input  logic [19:0]        twiddle_angle,
  output logic               word_valid,
  output logic [63:0]        word,
  output logic               rotation_valid,
  output logic               rotation_upper,
  output logic signed [15:0] rotation_x,
  output logic signed [15:0] rotation_y
);

  logic [31:0]        phase;
  logic [31:0]        phase_even;
  logic [31:0]        phase_odd;
  logic               pair_valid;
  logic signed [15:0] even_x;
  logic signed [15:0] even_y;
  logic [19:0]        even_z;
  logic signed [15:0] odd_x;
  logic signed [15:0] odd_y;
  logic [19:0]        odd_z;

  logic               lane_valid;
  logic [1:0]         lane_tag;
  logic signed [15:0] lane_x;
  logic signed [15:0] lane_y;
  logic [19:0]        lane_z;

  logic               even_valid;
  logic [1:0]         even_tag;
  logic signed [15:0] even_re;
  logic signed [15:0] even_im;
  logic               odd_valid;
  logic signed [15:0] odd_re;
  logic signed [15:0] odd_im;

  // NCO
  assign phase_even = sample_start ? 32'd0 : phase;
  assign phase_odd = phase_even + doppler;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 32'd0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= sample_accept;
      if (sample_accept) begin
        phase <= phase_even + {doppler[30:0], 1'b0};
      end
    end
  end

  // rotator operands
  always_ff @(posedge clock) begin
    even_x <= {{2{sample_pair[7]}}, sample_pair[7:0], 6'd0};
    even_y <= {{2{sample_pair[15]}}, sample_pair[15:8], 6'd0};
    even_z <= -phase_even[31:12];
    odd_x <= {{2{sample_pair[23]}}, sample_pair[23:16], 6'd0};
    odd_y <= {{2{sample_pair[31]}}, sample_pair[31:24], 6'd0};
    odd_z <= -phase_odd[31:12];
  end

  // The twiddle generator takes the even rotator between windows.
  assign lane_valid = twiddle_valid | pair_valid;
  assign lane_tag = {twiddle_valid, twiddle_upper};
  assign lane_x = twiddle_valid ? 16'sd9949 : even_x;
  assign lane_y = twiddle_valid ? 16'sd0 : even_y;
  assign lane_z = twiddle_valid ? twiddle_angle : even_z;

  search_cordic #(
    .TAG_WIDTH (2)
  ) u_rotator_even (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (lane_valid),
    .in_tag    (lane_tag),
    .in_x      (lane_x),
    .in_y      (lane_y),
    .in_z      (lane_z),
    .out_valid (even_valid),
    .out_tag   (even_tag),
    .out_x     (even_re),
    .out_y     (even_im)
  );

  search_cordic #(
    .TAG_WIDTH (1)
  ) u_rotator_odd (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (pair_valid),
    .in_tag    (1'b0),
    .in_x      (odd_x),
    .in_y      (odd_y),
    .in_z      (odd_z),
    .out_valid (odd_valid),
    .out_tag   (),
    .out_x     (odd_re),
    .out_y     (odd_im)
  );

  // results
  assign word_valid = odd_valid;
  assign word = {odd_im, odd_re, even_im, even_re};
  assign rotation_valid = even_valid & even_tag[1];
  assign rotation_upper = even_tag[0];
  assign rotation_x = even_re;
  assign rotation_y = even_im;

endmodule
