// Result port.
// A record taken from the table has its code phase computed for the exact
// cycle in which res_valid will first be high: the elapsed stamp is taken
// Lead cycles ahead, multiplied serially, and the record is presented when the
// product is ready. It is then held unchanged until res_ready.
module acq_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] stamp,

  // from the table
  output logic        send_ready,
  input  logic        send_start,
  input  logic [4:0]  send_entry,
  input  logic [1:0]  send_gen,
  input  logic        send_band,
  input  logic        send_mode,
  input  logic [5:0]  send_sat,
  input  logic [1:0]  send_check,
  input  logic [23:0] send_mag,
  input  logic [11:0] send_lag2,
  input  logic [31:0] send_stamp,
  input  logic [31:0] send_doppler,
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
  logic        band;
  logic        mode;
  logic [5:0]  sat;
  logic [1:0]  check;
  logic [23:0] mag;
  logic [11:0] lag2;
  logic [18:0] doppler;
  logic        start;
  logic        done;
  logic signed [60:0] product;
  logic [31:0] elapsed;
  logic [10:0] advance;
  logic [11:0] phase2;

  assign start = send_start && state == ResultIdle;
  assign elapsed = stamp + Lead - send_stamp;

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (29),
    .MULTIPLIER_WIDTH   (32)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .multiplicand (SamplesPerCycle),
    .multiplier   (elapsed),
    .busy         (),
    .done         (done),
    .product      (product)
  );

  // BOC runs 2,048 samples in half the time, so its phase advances twice as fast.
  // The lag is kept in half samples after a bump-jump move, and the half is dropped here.
  assign advance = mode ? product[41:31] : product[42:32];
  assign phase2 = {advance, 1'b0} - lag2;


  assign send_ready = state == ResultIdle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ResultIdle;
      band <= 1'b0;
      mode <= 1'b0;
      sat <= '0;
      check <= '0;
      mag <= '0;
      lag2 <= '0;
      doppler <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
      send_done <= 1'b0;
      send_done_entry <= '0;
      send_done_gen <= '0;
    end else begin
      send_done <= 1'b0;
      case (state)
        ResultIdle: begin
          if (send_start) begin
            band <= send_band;
            mode <= send_mode;
            sat <= send_sat;
            check <= send_check;
            mag <= send_mag;
            lag2 <= send_lag2;
            doppler <= send_doppler[31:13];
            send_done_entry <= send_entry;
            send_done_gen <= send_gen;
            state <= ResultMultiply;
          end
        end

        ResultMultiply: begin
          if (done) begin
            res_valid <= 1'b1;
            res_data <= {band, mode, sat, check, phase2[11:1], mag, doppler};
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
