// Band watchdog: pointer moves, window completions and the stopped state.
// A band is stopped after 64 core cycles without a pointer move, or at once while its reset is
// asserted; a move clears it. The window count restarts at every stop.
module acq_watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_rst_core_n,
  input  logic [10:0] ptr_gray,
  input  logic        ptr_ignore,
  output logic        complete_full,
  output logic        complete_half,
  output logic        stopped,
  output logic        stop_event,
  output logic [15:0] windows
);

  // Gray codes of word counts 0 and 1024
  localparam logic [10:0] GRAY_FULL = 11'h000;
  localparam logic [10:0] GRAY_HALF = 11'h600;

  logic [10:0] ptr_seen;
  logic        moved;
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
  assign complete_full = moved & (ptr_gray == GRAY_FULL);
  assign complete_half = moved & (ptr_gray == GRAY_HALF);

  // Stop detection
  assign stopped_next = ~band_rst_core_n | (~moved & (stopped | (quiet == 6'd63)));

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

  // Whole-ring windows since the last stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows <= '0;
    end else if (stopped_next & ~stopped) begin
      windows <= '0;
    end else if (complete_full && windows != 16'hFFFF) begin
      windows <= windows + 16'd1;
    end
  end

endmodule
