// Shift-and-add multiplier, one multiplier bit a cycle
module acq_serial_multiply #(
  parameter int MULTIPLICAND_WIDTH = 33,
  parameter int MULTIPLIER_WIDTH = 32
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  start,
  input  logic signed [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
  input  logic        [MULTIPLIER_WIDTH-1:0]                    multiplier,
  output logic                                                  busy,
  output logic                                                  done,
  output logic signed [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  localparam int CountWidth = $clog2(MULTIPLIER_WIDTH + 1);

  logic signed [MULTIPLICAND_WIDTH-1:0] operand;
  logic signed [MULTIPLICAND_WIDTH:0]   high;
  logic        [MULTIPLIER_WIDTH-1:0]   low;
  logic        [CountWidth-1:0]         count;
  logic signed [MULTIPLICAND_WIDTH:0]   sum;

  // The multiplicand is signed and the multiplier unsigned, so each step adds
  // the multiplicand into the high half and shifts the pair right arithmetically.
  assign sum = low[0] ? high + operand : high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      high <= '0;
      low <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        operand <= multiplicand;
        high <= '0;
        low <= multiplier;
        count <= CountWidth'(MULTIPLIER_WIDTH);
        busy <= 1'b1;
      end else if (busy) begin
        high <= sum >>> 1;
        low <= {sum[0], low[MULTIPLIER_WIDTH-1:1]};
        count <= count - 1'b1;
        if (count == CountWidth'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign product = {high[MULTIPLICAND_WIDTH-1:0], low};

endmodule
