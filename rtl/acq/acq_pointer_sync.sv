// Write pointer into core_clk, and the band reset as the core side sees it
module acq_pointer_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_rst_core_n,
  input  logic [10:0] wr_gray,
  output logic [10:0] ptr_gray,
  output logic        ptr_ignore,
  output logic        band_reset
);

  logic       band_up;
  logic [1:0] settle;

  sync_2ff #(
    .WIDTH (11)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (ptr_gray)
  );

  // Band reset at a clock edge
  // The reset reaches only band_up's clear pin. band_reset takes its assertion at the next
  // edge, so that every register behind it sees the assertion in the same cycle.
  always_ff @(posedge clk or negedge band_rst_core_n) begin
    if (!band_rst_core_n) begin
      band_up <= 1'b0;
    end else begin
      band_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_reset <= 1'b0;
    end else begin
      band_reset <= ~band_up;
    end
  end

  // Settling count after either reset
  // A band reset clears every Gray bit at once, which is not a Gray step, so the pointer is
  // ignored while band_reset is high and for two cycles after. The same two cycles follow a
  // core reset, while the synchronizer still shows its reset value. band_reset rises no
  // later than the synchronizer can show the cleared pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (band_reset) begin
      settle <= '0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  assign ptr_ignore = band_reset | (settle != 2'd2);

endmodule
