// Write pointer into core_clk. The pointer is ignored from the band reset's assertion until two
// cycles after its release in core_clk, because the reset clears every Gray bit at once.
// The same two cycles follow a core reset, while the synchronizer still shows its reset value.
module acq_pointer_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_rst_core_n,
  input  logic [10:0] wr_gray,
  output logic [10:0] ptr_gray,
  output logic        ptr_ignore
);

  logic       hold_rst_n;
  logic [1:0] settle;

  sync_2ff #(
    .WIDTH (11)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (ptr_gray)
  );

  assign hold_rst_n = rst_n & band_rst_core_n;

  // Settling count after either reset
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      settle <= '0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  assign ptr_ignore = (settle != 2'd2);

endmodule
