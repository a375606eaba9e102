// Result port.
// A record taken from the table has its code phase computed for the exact
// cycle in which res_valid will first be high: the elapsed stamp is taken
// Lead cycles ahead, multiplied serially, and the record is presented when the
// product is ready. It is then held unchanged until res_ready.
module acq_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] stamp,

  // entry read bus of the table
  output logic        send_ready,
  input  logic        send_start,
  input  logic        read_valid,
  input  logic [1:0]  read_beat,
  input  logic [4:0]  read_entry,
  input  logic [31:0] read_word,
  output logic        send_done,
  output logic [4:0]  send_done_entry,
  output logic [1:0]  send_done_gen,

  // north port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // Cycles from send_start to the first res_valid: 33 in the multiplier, one
  // to form the record.
  localparam logic [31:0] Lead = 32'd34;
  localparam logic [28:0] SamplesPerCycle = 29'd83772314;

  typedef enum logic [1:0] {
    ResultIdle,
    ResultMultiply,
    ResultPresent
  } result_state_t;

  result_state_t state;
  logic [10:0] lag;
  logic [31:0] home_stamp;
  logic        done;
  logic signed [60:0] product;
  logic [10:0] advance;

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (29),
    .MULTIPLIER_WIDTH   (32)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (send_start && state == ResultIdle),
    .multiplicand (SamplesPerCycle),
    .multiplier   (stamp + Lead - home_stamp),
    .busy         (),
    .done         (done),
    .product      (product)
  );

  // BOC runs 2,048 samples in half the time, so its phase advances twice as fast.
  assign advance = res_data[62] ? product[41:31] : product[42:32];

  assign send_ready = state == ResultIdle;

  // The record's fields other than the phase are gathered in place while idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ResultIdle;
      lag <= '0;
      home_stamp <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
      send_done <= 1'b0;
      send_done_entry <= '0;
      send_done_gen <= '0;
    end else begin
      send_done <= 1'b0;
      case (state)
        ResultIdle: begin
          if (read_valid && read_beat == 2'd0) begin
            res_data[63:62] <= read_word[22:21];
            res_data[61:56] <= read_word[16:11];
            res_data[55:54] <= read_word[24:23];
            lag <= read_word[10:0];
            send_done_entry <= read_entry;
            send_done_gen <= read_word[26:25];
          end
          if (read_valid && read_beat == 2'd1) begin
            res_data[42:19] <= read_word[23:0];
          end
          if (read_valid && read_beat == 2'd2) begin
            home_stamp <= read_word;
          end
          if (send_start) begin
            res_data[18:0] <= read_word[31:13];
            state <= ResultMultiply;
          end
        end

        ResultMultiply: begin
          if (done) begin
            res_valid <= 1'b1;
            res_data[53:43] <= advance - lag;
            state <= ResultPresent;
          end
        end

        default: begin
          if (res_ready) begin
            res_valid <= 1'b0;
            send_done <= 1'b1;
            state <= ResultIdle;
          end
        end
      endcase
    end
  end

endmodule
