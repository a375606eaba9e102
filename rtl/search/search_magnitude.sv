// Non-coherent magnitude sum with peak and mean.
// Magnitudes arrive one a cycle, the even point of a word first. Each pair is
// added with saturation to the word of sums read from u_ram_mag (or replaces it
// in the first window of a bin). The sums then pass one per cycle through the
// peak search, which keeps the lowest lag on a tie, and into the total for the mean.
module search_magnitude (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        first_window,
  input  logic [27:0] magnitude,
  input  logic [63:0] stored_word,
  input  logic        clear,
  input  logic        load,
  input  logic        step,
  input  logic        step_high,
  output logic [63:0] sum_word,
  output logic [31:0] peak,
  output logic [10:0] lag,
  output logic [42:0] total
);

  function automatic logic [31:0] accumulate(input logic [31:0] stored, input logic [27:0] value, input logic replace);
    logic [32:0] widened;
    widened = {1'b0, stored} + {5'd0, value};
    if (replace) begin
      accumulate = {4'd0, value};
    end else if (widened[32]) begin
      accumulate = 32'hffff_ffff;
    end else begin
      accumulate = widened[31:0];
    end
  endfunction

  logic [27:0] magnitude_low;
  logic [31:0] candidate;
  logic [10:0] point;

  // saturating sums
  always_ff @(posedge clock) begin
    magnitude_low <= magnitude;
    if (load) begin
      sum_word[31:0] <= accumulate(stored_word[31:0], magnitude_low, first_window);
      sum_word[63:32] <= accumulate(stored_word[63:32], magnitude, first_window);
    end
  end

  // peak and total
  assign candidate = step_high ? sum_word[63:32] : sum_word[31:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak <= 32'd0;
      lag <= 11'd0;
      point <= 11'd0;
      total <= 43'd0;
    end else if (clear) begin
      peak <= 32'd0;
      lag <= 11'd0;
      point <= 11'd0;
      total <= 43'd0;
    end else if (step) begin
      point <= point + 11'd1;
      total <= total + {11'd0, candidate};
      if (candidate > peak) begin
        peak <= candidate;
        lag <= point;
      end
    end
  end

endmodule
