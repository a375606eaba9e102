// Peak record of the partition and the westward peak chain.
// The own record waits in a one-entry buffer and goes west only in a cycle in
// which no record arrives from the east, so records from the east always pass.
module search_report (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [1:0]  part_id,
  input  logic        record_load,
  input  logic [1:0]  record_kind,
  input  logic [5:0]  record_tag,
  input  logic [31:0] peak,
  input  logic [10:0] lag,
  input  logic [42:0] total,
  input  logic        pk_in_valid,
  input  logic [63:0] pk_in_data,
  output logic        pk_out_valid,
  output logic [63:0] pk_out_data,
  output logic        busy
);

  localparam logic [1:0] RECORD_PEAK = 2'd2;

  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic [63:0] record;
  logic [18:0] mean;

  // The mean is total >> 11, reported >> 8 and held to 19 bits.
  assign mean = total[42:38] != 5'd0 ? 19'h7ffff : total[37:19];

  always_comb begin
    record = {record_kind, part_id, record_tag, 54'd0};
    if (record_kind == RECORD_PEAK) begin
      record[53:30] = peak[31:8];
      record[29:19] = lag;
      record[18:0] = mean;
    end
  end

  // buffer and chain register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
      buffer_data <= 64'd0;
      pk_out_valid <= 1'b0;
      pk_out_data <= 64'd0;
    end else begin
      if (pk_in_valid) begin
        pk_out_valid <= 1'b1;
        pk_out_data <= pk_in_data;
      end else if (buffer_valid) begin
        pk_out_valid <= 1'b1;
        pk_out_data <= buffer_data;
      end else begin
        pk_out_valid <= 1'b0;
      end
      if (record_load) begin
        buffer_valid <= 1'b1;
        buffer_data <= record;
      end else if (!pk_in_valid) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  assign busy = buffer_valid;

endmodule
