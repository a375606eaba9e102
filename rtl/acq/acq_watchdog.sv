// Band watchdog: pointer moves, window completions and the stopped state.
// A band is stopped after 64 core cycles without a pointer move, or while its reset is seen
// at a clock edge; a move clears it. The window count restarts at every stop, and a window completes
// only when every one of its words was written after the last stop.
module acq_watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_reset,
  input  logic [10:0] ptr_gray,
  input  logic        ptr_ignore,
  output logic        complete_full,
  output logic        complete_half,
  output logic        complete_upper,
  output logic        stopped,
  output logic        stop_event,
  output logic [15:0] windows
);

  // Gray codes of word counts 0 and 1024
  localparam logic [10:0] GRAY_FULL = 11'h000;
  localparam logic [10:0] GRAY_HALF = 11'h600;

  logic [10:0] ptr_seen;
  logic        moved;
  logic        wrap;
  logic        middle;
  logic        lower_fresh;
  logic        upper_fresh;
  logic [5:0]  quiet;
  logic        stopped_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_seen <= '0;
    end else begin
      ptr_seen <= ptr_gray;
    end
  end

  assign moved = ~ptr_ignore & (ptr_gray != ptr_seen);
  assign wrap = moved & (ptr_gray == GRAY_FULL);
  assign middle = moved & (ptr_gray == GRAY_HALF);

  // Stop detection
  assign stopped_next = band_reset | (~moved & (stopped | (quiet == 6'd63)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      stopped <= 1'b0;
      stop_event <= 1'b0;
    end else begin
      if (moved) begin
        quiet <= '0;
      end else if (quiet != 6'd63) begin
        quiet <= quiet + 6'd1;
      end
      stopped <= stopped_next;
      stop_event <= stopped_next & ~stopped;
    end
  end

  // Halves begun after the last stop
  // A window that straddles a stop joins samples from either side of a gap, so its
  // completion is withheld. While stopped, a half counts as fresh only if capture will
  // resume at its first word, and a half becomes fresh again once the pointer enters it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_fresh <= 1'b1;
      upper_fresh <= 1'b1;
    end else if (stopped_next) begin
      lower_fresh <= (ptr_gray == GRAY_FULL);
      upper_fresh <= (ptr_gray == GRAY_HALF);
    end else if (wrap) begin
      lower_fresh <= 1'b1;
    end else if (middle) begin
      upper_fresh <= 1'b1;
    end
  end

  assign complete_full = wrap & lower_fresh;
  assign complete_half = middle & lower_fresh;
  assign complete_upper = wrap & upper_fresh;

  // Whole-ring windows since the last stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows <= '0;
    end else if (stopped_next & ~stopped) begin
      windows <= '0;
    end else if (wrap && windows != 16'hFFFF) begin
      windows <= windows + 16'd1;
    end
  end

endmodule
