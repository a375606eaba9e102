// Free-running stamp counter shared by both bands
module acq_stamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] stamp
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

endmodule
