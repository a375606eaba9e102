// One band's ring: even words in one macro, odd words in the other
module acq_ring (
  input  logic        wr_clk,
  input  logic        wr_en_even,
  input  logic        wr_en_odd,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en_even,
  input  logic        rd_en_odd,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data_even,
  output logic [31:0] rd_data_odd
);

  logic [31:0] dout_even;
  logic [31:0] dout_odd;

  ram_2p_1024x32 u_ram_even (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en_even),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en_even),
    .rd_addr (rd_addr),
    .rd_data (dout_even)
  );

  ram_2p_1024x32 u_ram_odd (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en_odd),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en_odd),
    .rd_addr (rd_addr),
    .rd_data (dout_odd)
  );

  // Read data registered beside the macros
  always_ff @(posedge rd_clk) begin
    rd_data_even <= dout_even;
    rd_data_odd <= dout_odd;
  end

endmodule
