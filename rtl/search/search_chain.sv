// Eastward chain registers and the retimed core reset of the partition.
// Each chain is registered once here, and the partition works from these
// registers so that samples and configuration reach it on the same cycle basis.
module search_chain (
  input  logic        core_clk,
  input  logic        rst_in_n,
  input  logic        test_mode,
  output logic        reset_n,
  input  logic [1:0]  smp_in_valid,
  input  logic [1:0]  smp_in_first,
  input  logic [63:0] smp_in_data,
  output logic [1:0]  smp_out_valid,
  output logic [1:0]  smp_out_first,
  output logic [63:0] smp_out_data,
  input  logic        cod_in_valid,
  input  logic        cod_in_first,
  input  logic [1:0]  cod_in_part,
  input  logic [1:0]  cod_in_data,
  output logic        cod_out_valid,
  output logic        cod_out_first,
  output logic [1:0]  cod_out_part,
  output logic [1:0]  cod_out_data,
  input  logic        cfg_in_valid,
  input  logic [1:0]  cfg_in_part,
  input  logic [2:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [1:0]  cfg_out_part,
  output logic [2:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data
);

  logic clear_n;
  logic retimed_n;

  // Reset asserts at once and is released on a clock edge of this partition.
  // In test mode the retiming flop sits on a scan chain, so its clear and its
  // output are both held inactive to keep shifting from resetting the partition.
  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge core_clk or negedge clear_n) begin
    if (!clear_n) begin
      retimed_n <= 1'b0;
    end else begin
      retimed_n <= 1'b1;
    end
  end

  assign reset_n = retimed_n | test_mode;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_out_valid <= 2'd0;
      smp_out_first <= 2'd0;
      smp_out_data <= 64'd0;
      cod_out_valid <= 1'b0;
      cod_out_first <= 1'b0;
      cod_out_part <= 2'd0;
      cod_out_data <= 2'd0;
      cfg_out_valid <= 1'b0;
      cfg_out_part <= 2'd0;
      cfg_out_addr <= 3'd0;
      cfg_out_data <= 32'd0;
    end else begin
      smp_out_valid <= smp_in_valid;
      smp_out_first <= smp_in_first;
      smp_out_data <= smp_in_data;
      cod_out_valid <= cod_in_valid;
      cod_out_first <= cod_in_first;
      cod_out_part <= cod_in_part;
      cod_out_data <= cod_in_data;
      cfg_out_valid <= cfg_in_valid;
      cfg_out_part <= cfg_in_part;
      cfg_out_addr <= cfg_in_addr;
      cfg_out_data <= cfg_in_data;
    end
  end

endmodule
