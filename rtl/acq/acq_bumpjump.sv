// Bump-jump test.
// We take the satellite's restricted-service code once from the code
// generator and keep chips 0 to 256 in a ring of flops. Each pass then reads
// 256 raw words of the home band, one code period after the candidate phase,
// and correlates them with the BOC replica (chip times subcarrier) after a
// carrier wipe-off of one rotation per word. Three passes give prompt, early
// and late power; a stronger side moves the phase two raw samples toward it
// and the test runs once more, and a second move rejects the candidate.
module acq_bumpjump (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       band_enable,
  input  logic [1:0]       band_stopped,

  // from the table
  output logic             test_ready,
  input  logic             test_start,
  input  logic [4:0]       start_entry,
  input  logic [1:0]       start_gen,
  input  logic             start_band,
  input  logic [5:0]       start_sat,
  input  logic [11:0]      start_lag2,
  input  logic [31:0]      start_doppler,
  output logic             test_done,
  output logic [4:0]       test_done_entry,
  output logic [1:0]       test_done_gen,
  output logic             test_pass,
  output logic [11:0]      test_lag2,

  // code stream, granted by the scheduler
  output logic             code_request,
  output logic [5:0]       code_sat,
  output logic             code_band,
  input  logic             code_grant,
  input  logic             cod_valid,
  input  logic             cod_first,
  input  logic [1:0]       cod_data,

  // raw ring read ports of both bands
  input  logic [1:0][10:0] ptr_gray,
  output logic [1:0]       raw_req,
  output logic [10:0]      raw_addr,
  input  logic [1:0]       raw_ready,
  input  logic [1:0]       raw_valid,
  input  logic [1:0][31:0] raw_data
);

  localparam int Chips = 257;
  localparam logic [13:0] SubcarrierStep = 14'd5115;
  localparam logic [13:0] SubcarrierWord = 14'd8152;

  typedef enum logic [2:0] {
    BumpIdle,
    BumpRequest,
    BumpCapture,
    BumpSetup,
    BumpRun,
    BumpPower,
    BumpDecide
  } bump_state_t;

  bump_state_t state;
  logic [5:0]  sat;
  logic        band;
  logic [11:0] lag2;
  logic [31:0] doppler;
  logic        second_try;
  logic [1:0]  pass;
  logic [8:0]  captured;

  // chips 0 to 256, chip j at the head while word j is correlated
  logic [Chips-1:0] chips;
  logic             previous_chip;

  // pass state
  logic [12:0] phase;
  logic [9:0]  first_word;
  logic [2:0]  offset;
  logic [10:0] pointer;
  logic [8:0]  issued;
  logic [8:0]  processed;
  logic [13:0] subcarrier;
  logic [31:0] carrier;
  logic        power_second;
  logic [35:0] power [3];
  logic [35:0] power_sum;

  // accumulated correlation of the pass
  logic signed [17:0] correlation_i;
  logic signed [17:0] correlation_q;

  assign test_ready = state == BumpIdle;
  assign code_request = state == BumpRequest;
  assign code_sat = sat;
  assign code_band = band;

  // phase of pass 0 (prompt), 1 (early) and 2 (late), in raw samples
  always_comb begin
    case (pass)
      2'd1: phase = {lag2, 1'b0} - 13'd2;
      2'd2: phase = {lag2, 1'b0} + 13'd2;
      default: phase = {lag2, 1'b0};
    endcase
  end

  // write pointer in binary
  logic [10:0] pointer_now;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      pointer_now[i] = ^(ptr_gray[band] >> i);
    end
  end

  // Each code position has two copies in the ring. We read the one among the
  // last 1,024 complete words, which the writer reaches only after 0.5 ms.
  logic [9:0] word_index;

  assign word_index = first_word + 10'(issued);
  assign raw_addr = {word_index < pointer[9:0] ? pointer[10] : ~pointer[10], word_index};
  assign raw_req[0] = state == BumpRun && !issued[8] && !band;
  assign raw_req[1] = state == BumpRun && !issued[8] && band;

  // replica of the word being read
  logic        word_valid;
  logic [31:0] word;
  logic [7:0]  replica;

  assign word_valid = raw_valid[band] && state == BumpRun;
  assign word = raw_data[band];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0]  index;
      logic [13:0] half_period;
      logic        chip;
      index = 4'd8 - {1'b0, offset} + 4'(k);
      half_period = subcarrier + 14'(k * 5115);
      case (index[3:2])
        2'd0: chip = previous_chip;
        2'd3: chip = chips[1];
        default: chip = chips[0];
      endcase
      replica[k] = chip ^ half_period[13];
    end
  end

  // correlation pipeline
  function automatic logic signed [2:0] level(input logic [1:0] code);
    case (code)
      2'b00: level = 3'sd1;
      2'b01: level = 3'sd3;
      2'b10: level = -3'sd1;
      default: level = -3'sd3;
    endcase
  endfunction

  function automatic logic signed [4:0] cosine(input logic [3:0] index);
    case (index)
      4'd0: cosine = 5'sd8;
      4'd1, 4'd15: cosine = 5'sd7;
      4'd2, 4'd14: cosine = 5'sd6;
      4'd3, 4'd13: cosine = 5'sd3;
      4'd4, 4'd12: cosine = 5'sd0;
      4'd5, 4'd11: cosine = -5'sd3;
      4'd6, 4'd10: cosine = -5'sd6;
      4'd7, 4'd9: cosine = -5'sd7;
      default: cosine = -5'sd8;
    endcase
  endfunction

  logic               stage1_valid;
  logic [31:0]        stage1_word;
  logic [7:0]         stage1_replica;
  logic [3:0]         stage1_angle;
  logic               stage2_valid;
  logic signed [5:0]  stage2_i;
  logic signed [5:0]  stage2_q;
  logic signed [4:0]  stage2_cos;
  logic signed [4:0]  stage2_sin;
  logic               stage3_valid;
  logic signed [9:0]  stage3_i;
  logic signed [9:0]  stage3_q;
  logic signed [5:0]  sum_i;
  logic signed [5:0]  sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < 8; k++) begin
      if (stage1_replica[k]) begin
        sum_i = sum_i - 6'(level(stage1_word[4*k +: 2]));
        sum_q = sum_q - 6'(level(stage1_word[4*k+2 +: 2]));
      end else begin
        sum_i = sum_i + 6'(level(stage1_word[4*k +: 2]));
        sum_q = sum_q + 6'(level(stage1_word[4*k+2 +: 2]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_word <= '0;
      stage1_replica <= '0;
      stage1_angle <= '0;
      stage2_valid <= 1'b0;
      stage2_i <= '0;
      stage2_q <= '0;
      stage2_cos <= '0;
      stage2_sin <= '0;
      stage3_valid <= 1'b0;
      stage3_i <= '0;
      stage3_q <= '0;
    end else begin
      stage1_valid <= word_valid;
      stage1_word <= word;
      stage1_replica <= replica;
      stage1_angle <= carrier[31:28];
      stage2_valid <= stage1_valid;
      stage2_i <= sum_i;
      stage2_q <= sum_q;
      stage2_cos <= cosine(stage1_angle);
      // sine is the cosine a quarter turn back
      stage2_sin <= cosine(stage1_angle - 4'd4);
      stage3_valid <= stage2_valid;
      stage3_i <= 10'(stage2_i) * 10'(stage2_cos) + 10'(stage2_q) * 10'(stage2_sin);
      stage3_q <= 10'(stage2_q) * 10'(stage2_cos) - 10'(stage2_i) * 10'(stage2_sin);
    end
  end

  // power of the pass, one square after the other
  logic               square_start;
  logic signed [18:0] square_operand;
  logic               square_done;
  logic signed [36:0] square;

  assign square_operand = state == BumpPower ? (correlation_q < 0 ? -19'(correlation_q) : 19'(correlation_q))
                                             : (correlation_i < 0 ? -19'(correlation_i) : 19'(correlation_i));

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (19),
    .MULTIPLIER_WIDTH   (18)
  ) u_square (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (square_start),
    .multiplicand (square_operand),
    .multiplier   (square_operand[17:0]),
    .busy         (),
    .done         (square_done),
    .product      (square)
  );

  assign square_start = state == BumpRun && processed[8] && !stage1_valid && !stage2_valid && !stage3_valid
                        || state == BumpPower && square_done && !power_second;
  assign power_sum = (pass == 2'd0 ? power[0] : pass == 2'd1 ? power[1] : power[2]) + square[35:0];

  // outcome of a try
  logic side_stronger;
  logic late_side;

  assign late_side = power[2] > power[1];
  assign side_stronger = power[1] > power[0] || power[2] > power[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BumpIdle;
      sat <= '0;
      band <= 1'b0;
      lag2 <= '0;
      doppler <= '0;
      second_try <= 1'b0;
      pass <= '0;
      captured <= '0;
      chips <= '0;
      previous_chip <= 1'b0;
      first_word <= '0;
      offset <= '0;
      pointer <= '0;
      issued <= '0;
      processed <= '0;
      subcarrier <= '0;
      carrier <= '0;
      power_second <= 1'b0;
      power[0] <= '0;
      power[1] <= '0;
      power[2] <= '0;
      correlation_i <= '0;
      correlation_q <= '0;
      test_done <= 1'b0;
      test_done_entry <= '0;
      test_done_gen <= '0;
      test_pass <= 1'b0;
      test_lag2 <= '0;
    end else begin
      test_done <= 1'b0;

      case (state)
        BumpIdle: begin
          if (test_start) begin
            test_done_entry <= start_entry;
            test_done_gen <= start_gen;
            sat <= start_sat;
            band <= start_band;
            lag2 <= start_lag2;
            doppler <= start_doppler;
            second_try <= 1'b0;
            state <= BumpRequest;
          end
        end

        BumpRequest: begin
          captured <= '0;
          if (code_grant) begin
            state <= BumpCapture;
          end
        end

        BumpCapture: begin
          if (cod_valid && (cod_first || captured != 9'd0)) begin
            chips <= {cod_data[1], chips[Chips-1:1]};
            captured <= captured + 9'd1;
            if (captured == 9'(Chips - 1)) begin
              pass <= '0;
              state <= BumpSetup;
            end
          end
        end

        BumpSetup: begin
          // Word 0 of the pass is the word after the one holding the phase, so
          // that the early replica never reaches before chip 0.
          first_word <= phase[12:3] + 10'd1;
          offset <= phase[2:0];
          pointer <= pointer_now;
          issued <= '0;
          processed <= '0;
          subcarrier <= 14'({10'd0, 4'd8 - {1'b0, phase[2:0]}} * SubcarrierStep);
          carrier <= '0;
          previous_chip <= chips[0];
          correlation_i <= '0;
          correlation_q <= '0;
          power[pass] <= '0;
          power_second <= 1'b0;
          state <= BumpRun;
        end

        BumpRun: begin
          if (raw_req[band] && raw_ready[band]) begin
            issued <= issued + 9'd1;
          end
          if (word_valid) begin
            processed <= processed + 9'd1;
            subcarrier <= subcarrier + SubcarrierWord;
            carrier <= carrier + doppler;
            previous_chip <= chips[0];
            chips <= {chips[0], chips[Chips-1:1]};
          end
          if (stage3_valid) begin
            correlation_i <= correlation_i + 18'(stage3_i);
            correlation_q <= correlation_q + 18'(stage3_q);
          end
          if (square_start) begin
            // one more turn brings chip 0 back to the head
            chips <= {chips[0], chips[Chips-1:1]};
            state <= BumpPower;
          end
        end

        BumpPower: begin
          if (square_done) begin
            power[pass] <= power_sum;
            if (!power_second) begin
              power_second <= 1'b1;
            end else if (pass != 2'd2) begin
              pass <= pass + 2'd1;
              state <= BumpSetup;
            end else begin
              state <= BumpDecide;
            end
          end
        end

        default: begin
          if (!side_stronger) begin
            test_done <= 1'b1;
            test_pass <= 1'b1;
            test_lag2 <= lag2;
            state <= BumpIdle;
          end else if (second_try) begin
            test_done <= 1'b1;
            test_pass <= 1'b0;
            test_lag2 <= lag2;
            state <= BumpIdle;
          end else begin
            lag2 <= late_side ? lag2 + 12'd1 : lag2 - 12'd1;
            second_try <= 1'b1;
            pass <= '0;
            state <= BumpSetup;
          end
        end
      endcase

      // The table returns the entry to the found state on its own.
      if (state != BumpIdle && (band_stopped[band] || !band_enable[band])) begin
        state <= BumpIdle;
      end
    end
  end

endmodule
