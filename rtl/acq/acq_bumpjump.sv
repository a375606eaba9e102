// Bump-jump test.
// The code generator collects the candidate's restricted-service code and keeps
// it in its store for us. Each run waits for the next BOC window of the home band
// to complete and correlates all 8,192 raw samples of it, one sample a cycle, at
// the twelve delays R - 4 to R + 7, six at a time in two passes over the window.
// The six replicas of a pass are one generator's output through a shift register.
// Whole and half-sample centres are then scored from the twelve complex sums, so
// that a delay between raw samples still shows its main peak. The best centre of
// R to R + 3.5 passes if it beats every other by a sixteenth; otherwise R moves
// next to the highest and a second run decides, and a second move rejects the
// candidate.
module acq_bumpjump (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       band_enable,
  input  logic [1:0]       band_stopped,

  // entry read bus of the table
  output logic             test_ready,
  input  logic             test_start,
  input  logic             read_valid,
  input  logic [1:0]       read_beat,
  input  logic [4:0]       read_entry,
  input  logic [31:0]      read_word,
  output logic             test_done,
  output logic [4:0]       test_done_entry,
  output logic [1:0]       test_done_gen,
  output logic             test_pass,
  output logic [10:0]      test_lag,

  // code, collected on request and read from the code generator's store
  output logic             code_request,
  output logic [5:0]       code_sat,
  output logic             code_band,
  input  logic             code_grant,
  output logic             store_hold,
  input  logic             store_kept,
  output logic [6:0]       store_address,
  input  logic [7:0]       store_byte,

  // raw ring read ports of both bands
  input  logic [1:0][10:0] ptr_gray,
  output logic [1:0]       raw_req,
  output logic [10:0]      raw_addr,
  input  logic [1:0]       raw_ready,
  input  logic [1:0]       raw_valid,
  input  logic [1:0][31:0] raw_data
);

  localparam int Lanes = 6;
  localparam logic [12:0] CodeStep = 13'd1023;
  localparam logic [13:0] SubcarrierStep = 14'd5115;

  // Gray codes of word counts 1,024 and 0, where a BOC window completes
  localparam logic [10:0] GrayHalf = 11'h600;
  localparam logic [10:0] GrayFull = 11'h000;

  typedef enum logic [3:0] {
    BumpIdle,
    BumpRequest,
    BumpCode,
    BumpWindow,
    BumpSetup,
    BumpStart,
    BumpPreroll,
    BumpFetch,
    BumpSamples,
    BumpDrain,
    BumpScore,
    BumpDecide
  } bump_state_t;

  bump_state_t state;
  logic        band;
  logic [12:0] delay;
  logic [13:0] start_delay;
  logic [12:0] start_point;
  logic [31:0] doppler;
  logic        second_try;
  logic        upper_half;
  logic        pass;

  // run state
  logic [9:0]  chip;
  logic [12:0] code_phase;
  logic [13:0] subcarrier;
  logic [31:0] carrier_step;
  logic [15:0] carrier_low;
  logic [15:0] carrier_high;
  logic        carrier_carry;
  logic [3:0]  angle;
  logic [9:0]  word_count;
  logic [2:0]  sample;
  logic [5:0]  count;
  logic        requested;
  logic [31:0] word;

  assign test_ready = state == BumpIdle;
  assign code_request = state == BumpRequest;
  assign code_band = band;
  assign store_hold = state != BumpIdle;

  // Start phases for the generator, which begins at the pass's latest delay D
  // (R + 1, then R + 7) and runs five steps ahead of the first sample: the code
  // at (-D) * 1023 in 1/8,192 chips, the subcarrier at (-D) * 5115 = D * 11269
  // in 1/16,384 turns. The subcarrier turns 2,557.5 times in a window, so the
  // first pass takes D as (R + 7 mod 8,192) - 6 in 14 bits. Both passes then
  // agree in sign when R + 7 wraps, which the half centres need.
  logic [22:0] start_code;
  logic [13:0] start_subcarrier;

  assign start_code = {start_point, 10'd0} - {10'd0, start_point};
  assign start_subcarrier = (start_delay << 13) + (start_delay << 11) + (start_delay << 10) + (start_delay << 2) + start_delay;

  // window completions of the home band
  logic [10:0] pointer_seen;
  logic        window_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_seen <= '0;
    end else begin
      pointer_seen <= ptr_gray[band];
    end
  end

  assign window_complete = ptr_gray[band] != pointer_seen && (ptr_gray[band] == GrayHalf || ptr_gray[band] == GrayFull);

  // raw words W to W + 1023
  assign raw_addr = {upper_half, word_count};
  assign raw_req[0] = state == BumpFetch && !requested && !band;
  assign raw_req[1] = state == BumpFetch && !requested && band;

  // The carrier phase is kept in two halves with the low half's carry held for
  // a cycle, to keep the 32-bit sum off the critical path. Its value is
  // {carrier_high + carrier_carry, carrier_low}.
  assign carrier_step = 32'($signed(doppler) >>> 3);
  assign angle = carrier_high[15:12] + 4'(carrier_carry && carrier_high[11:0] == 12'hfff);

  // generator step, read from the store one cycle ahead of its use
  logic        step;
  logic [13:0] code_next;

  assign step = state == BumpPreroll || state == BumpSamples;
  assign code_next = {1'b0, code_phase} + {1'b0, CodeStep};
  assign store_address = chip[9:3];

  // wipe-off, one cycle behind the sample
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

  logic               pipe_step;
  logic               pipe_valid;
  logic [3:0]         pipe_sample;
  logic [3:0]         pipe_angle;
  logic               pipe_subcarrier;
  logic [2:0]         pipe_bit;
  logic signed [2:0]  value_i;
  logic signed [2:0]  value_q;
  logic signed [4:0]  cos_value;
  logic signed [4:0]  sin_value;
  logic signed [6:0]  wiped_re;
  logic signed [6:0]  wiped_im;
  logic               replica_bit;

  assign value_i = level(pipe_sample[1:0]);
  assign value_q = level(pipe_sample[3:2]);
  assign cos_value = cosine(pipe_angle);
  assign sin_value = cosine(pipe_angle - 4'd4);
  assign wiped_re = 7'(value_i * cos_value) + 7'(value_q * sin_value);
  assign wiped_im = 7'(value_q * cos_value) - 7'(value_i * sin_value);
  assign replica_bit = store_byte[pipe_bit] ^ pipe_subcarrier;

  // Replica k, for delay R - 4 + 6 * pass + k, is the generator's output k steps ago.
  logic [Lanes-1:0]   replica;
  logic               add_valid;
  logic signed [6:0]  add_re;
  logic signed [6:0]  add_im;
  logic signed [6:0]  subtract_re;
  logic signed [6:0]  subtract_im;
  logic [9:0]         low_re [Lanes];
  logic [9:0]         low_im [Lanes];
  logic [9:0]         high_re [Lanes];
  logic [9:0]         high_im [Lanes];
  logic [Lanes-1:0]   carry_re;
  logic [Lanes-1:0]   carry_im;

  always_ff @(posedge clk) begin
    if (pipe_step) begin
      replica <= {replica[Lanes-2:0], replica_bit};
    end
    add_re <= wiped_re;
    add_im <= wiped_im;
    subtract_re <= -wiped_re;
    subtract_im <= -wiped_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= pipe_valid;
    end
  end

  // Correlators. Each 20-bit sum is kept in two halves with the low half's carry
  // held for a cycle, to halve the carry chain. Its value is
  // {high + carry, low}, which the score select forms.
  for (genvar k = 0; k < Lanes; k++) begin : g_lane
    logic signed [6:0] addend_re;
    logic signed [6:0] addend_im;

    assign addend_re = replica[k] ? subtract_re : add_re;
    assign addend_im = replica[k] ? subtract_im : add_im;

    always_ff @(posedge clk) begin
      if (state == BumpSetup) begin
        low_re[k] <= '0;
        low_im[k] <= '0;
        high_re[k] <= '0;
        high_im[k] <= '0;
        carry_re[k] <= 1'b0;
        carry_im[k] <= 1'b0;
      end else if (add_valid) begin
        {carry_re[k], low_re[k]} <= {1'b0, low_re[k]} + {1'b0, 10'(addend_re)};
        {carry_im[k], low_im[k]} <= {1'b0, low_im[k]} + {1'b0, 10'(addend_im)};
        high_re[k] <= high_re[k] + {10{addend_re[6]}} + 10'(carry_re[k]);
        high_im[k] <= high_im[k] + {10{addend_im[6]}} + 10'(carry_im[k]);
      end
    end
  end

  // Centre sweep. After each pass the sums S(k), cut to 13 bits, are read out
  // one every second cycle: the first pass keeps its six, and the second reads
  // them back with its own lanes as S(2), S(0) to S(11), S(9), so that the
  // window below meets a mirrored neighbour at either end. Each window position
  // gives a whole centre 7 S(k) and a half centre
  // 6 (S(k) + S(k + 1)) - S(k - 1) - S(k + 2), both as 6 inner - outer.
  logic [4:0]         sweep_step;
  logic               fetch;
  logic [3:0]         fetch_delay;
  logic [3:0]         lane_index;
  logic [12:0]        lane_re;
  logic [12:0]        lane_im;
  logic signed [12:0] kept_re [Lanes];
  logic signed [12:0] kept_im [Lanes];
  logic signed [12:0] fetch_re;
  logic signed [12:0] fetch_im;
  logic signed [12:0] window_re [4];
  logic signed [12:0] window_im [4];
  logic [4:0]         window_step;
  logic               window_new;
  logic               window_old;
  logic               pair_valid;
  logic [4:0]         pair_index;
  logic signed [13:0] inner_re;
  logic signed [13:0] inner_im;
  logic signed [13:0] outer_re;
  logic signed [13:0] outer_im;
  logic               centre_valid;
  logic [4:0]         centre_index;
  logic signed [16:0] centre_re;
  logic signed [16:0] centre_im;
  logic [16:0]        magnitude_re;
  logic [16:0]        magnitude_im;
  logic               score_valid;
  logic [4:0]         score_index;
  logic [16:0]        score;
  logic [3:0]         best_index;
  logic [16:0]        best_score;
  logic [3:0]         main_index;
  logic [16:0]        main_score;
  logic [17:0]        guarded_best;
  logic               home;
  logic               peak_held;

  assign sweep_step = count[5:1];
  assign fetch = state == BumpScore && !count[0] && sweep_step <= 5'd14;

  always_comb begin
    case (sweep_step)
      5'd0: fetch_delay = 4'd2;
      5'd13: fetch_delay = 4'd9;
      default: fetch_delay = 4'(sweep_step - 5'd1);
    endcase
  end

  assign lane_index = pass ? fetch_delay - 4'(Lanes) : fetch_delay;

  always_comb begin
    lane_re = {high_re[0] + 10'(carry_re[0]), low_re[0][9:7]};
    lane_im = {high_im[0] + 10'(carry_im[0]), low_im[0][9:7]};
    for (int k = 1; k < Lanes; k++) begin
      if (lane_index == 4'(k)) begin
        lane_re = {high_re[k] + 10'(carry_re[k]), low_re[k][9:7]};
        lane_im = {high_im[k] + 10'(carry_im[k]), low_im[k][9:7]};
      end
    end
  end

  always_comb begin
    fetch_re = lane_re;
    fetch_im = lane_im;
    for (int k = 0; k < Lanes; k++) begin
      if (pass && fetch_delay == 4'(k)) begin
        fetch_re = kept_re[k];
        fetch_im = kept_im[k];
      end
    end
  end

  // window and centres
  always_ff @(posedge clk) begin
    for (int k = 0; k < Lanes; k++) begin
      if (fetch && !pass && fetch_delay == 4'(k)) begin
        kept_re[k] <= fetch_re;
        kept_im[k] <= fetch_im;
      end
    end

    if (fetch) begin
      window_re <= '{fetch_re, window_re[0], window_re[1], window_re[2]};
      window_im <= '{fetch_im, window_im[0], window_im[1], window_im[2]};
      window_step <= sweep_step;
    end

    if (window_old) begin
      pair_index <= {window_step[3:0], 1'b0} - 5'd5;
      inner_re <= 14'(window_re[1]) + 14'(window_re[2]);
      inner_im <= 14'(window_im[1]) + 14'(window_im[2]);
      outer_re <= 14'(window_re[0]) + 14'(window_re[3]);
      outer_im <= 14'(window_im[0]) + 14'(window_im[3]);
    end else begin
      pair_index <= {window_step[3:0], 1'b0} - 5'd6;
      inner_re <= 14'(window_re[2]);
      inner_im <= 14'(window_im[2]);
      outer_re <= -14'(window_re[2]);
      outer_im <= -14'(window_im[2]);
    end

    centre_index <= pair_index;
    centre_re <= (17'(inner_re) <<< 2) + (17'(inner_re) <<< 1) - 17'(outer_re);
    centre_im <= (17'(inner_im) <<< 2) + (17'(inner_im) <<< 1) - 17'(outer_im);
    score_index <= centre_index;
    score <= magnitude_re + magnitude_im;
  end

  assign magnitude_re = centre_re < 0 ? 17'(-centre_re) : 17'(centre_re);
  assign magnitude_im = centre_im < 0 ? 17'(-centre_im) : 17'(centre_im);

  // Home is R to R + 3.5. A run passes only if the main peak beats the best
  // centre outside by a sixteenth, which keeps noise alone from passing more
  // often than with whole delays.
  assign home = score_index[4:3] == 2'b01;
  assign guarded_best = 18'(best_score) + 18'(best_score[16:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_new <= 1'b0;
      window_old <= 1'b0;
      pair_valid <= 1'b0;
      centre_valid <= 1'b0;
      score_valid <= 1'b0;
      best_index <= '0;
      best_score <= '0;
      main_index <= '0;
      main_score <= '0;
      peak_held <= 1'b0;
    end else begin
      window_new <= fetch;
      window_old <= window_new;
      pair_valid <= pass && window_step >= 5'd3 && (window_new || (window_old && window_step <= 5'd13));
      centre_valid <= pair_valid;
      score_valid <= centre_valid;
      peak_held <= 18'(main_score) >= guarded_best;
      if (score_valid && !home && (score_index == 5'd0 || score > best_score)) begin
        best_index <= score_index[4:1];
        best_score <= score;
      end
      if (score_valid && home && (score_index == 5'd8 || score > main_score)) begin
        main_index <= score_index[4:1];
        main_score <= score;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BumpIdle;
      band <= 1'b0;
      code_sat <= '0;
      delay <= '0;
      start_delay <= '0;
      start_point <= '0;
      doppler <= '0;
      second_try <= 1'b0;
      upper_half <= 1'b0;
      pass <= 1'b0;
      chip <= '0;
      code_phase <= '0;
      subcarrier <= '0;
      carrier_low <= '0;
      carrier_high <= '0;
      carrier_carry <= 1'b0;
      word_count <= '0;
      sample <= '0;
      count <= '0;
      requested <= 1'b0;
      word <= '0;
      pipe_step <= 1'b0;
      pipe_valid <= 1'b0;
      pipe_sample <= '0;
      pipe_angle <= '0;
      pipe_subcarrier <= 1'b0;
      pipe_bit <= '0;
      test_done <= 1'b0;
      test_done_entry <= '0;
      test_done_gen <= '0;
      test_pass <= 1'b0;
      test_lag <= '0;
    end else begin
      test_done <= 1'b0;
      pipe_step <= step;
      pipe_valid <= state == BumpSamples;
      pipe_sample <= word[3:0];
      pipe_angle <= angle;
      pipe_subcarrier <= subcarrier[13];
      pipe_bit <= chip[2:0];

      if (step) begin
        code_phase <= code_next[12:0];
        if (code_next[13]) begin
          chip <= chip == 10'd1022 ? 10'd0 : chip + 10'd1;
        end
        subcarrier <= subcarrier + SubcarrierStep;
      end

      case (state)
        BumpIdle: begin
          if (read_valid && read_beat == 2'd0) begin
            test_done_gen <= read_word[26:25];
            band <= read_word[22];
            code_sat <= read_word[16:11];
            delay <= {read_word[10:0], 2'b00};
            test_done_entry <= read_entry;
          end
          if (test_start) begin
            doppler <= read_word;
            second_try <= 1'b0;
            state <= BumpRequest;
          end
        end

        BumpRequest: begin
          if (code_grant) begin
            state <= BumpCode;
          end
        end

        BumpCode: begin
          if (store_kept) begin
            state <= BumpWindow;
          end
        end

        BumpWindow: begin
          pass <= 1'b0;
          if (window_complete) begin
            upper_half <= ptr_gray[band] == GrayFull;
            state <= BumpSetup;
          end
        end

        BumpSetup: begin
          start_delay <= pass ? {1'b0, delay + 13'd7} : {1'b0, delay + 13'd7} - 14'd6;
          start_point <= pass ? 13'd8185 - delay : 13'd8191 - delay;
          state <= BumpStart;
        end

        BumpStart: begin
          chip <= start_code[22:13];
          code_phase <= start_code[12:0];
          subcarrier <= start_subcarrier;
          carrier_low <= '0;
          carrier_high <= '0;
          carrier_carry <= 1'b0;
          word_count <= '0;
          count <= '0;
          requested <= 1'b0;
          state <= BumpPreroll;
        end

        BumpPreroll: begin
          count <= count + 6'd1;
          if (count == 6'(Lanes - 2)) begin
            state <= BumpFetch;
          end
        end

        BumpFetch: begin
          if (raw_req[band] && raw_ready[band]) begin
            requested <= 1'b1;
          end
          if (raw_valid[band]) begin
            word <= raw_data[band];
            sample <= '0;
            state <= BumpSamples;
          end
        end

        BumpSamples: begin
          word <= {4'd0, word[31:4]};
          {carrier_carry, carrier_low} <= {1'b0, carrier_low} + {1'b0, carrier_step[15:0]};
          carrier_high <= carrier_high + carrier_step[31:16] + 16'(carrier_carry);
          sample <= sample + 3'd1;
          if (sample == 3'd7) begin
            word_count <= word_count + 10'd1;
            requested <= 1'b0;
            state <= word_count == 10'd1023 ? BumpDrain : BumpFetch;
          end
        end

        BumpDrain: begin
          count <= '0;
          if (!pipe_valid && !add_valid) begin
            state <= BumpScore;
          end
        end

        // the last centre's compare lands five cycles after its fetch
        BumpScore: begin
          count <= count + 6'd1;
          if (count == 6'd33) begin
            pass <= 1'b1;
            state <= pass ? BumpDecide : BumpSetup;
          end
        end

        default: begin
          if (peak_held) begin
            test_done <= 1'b1;
            test_pass <= 1'b1;
            test_lag <= 11'((delay + {9'd0, main_index} - 13'd2) >> 2);
            state <= BumpIdle;
          end else if (second_try) begin
            test_done <= 1'b1;
            test_pass <= 1'b0;
            state <= BumpIdle;
          end else begin
            delay <= delay + {9'd0, best_index} - (best_index < 4'd4 ? 13'd5 : 13'd6);
            second_try <= 1'b1;
            state <= BumpWindow;
          end
        end
      endcase

      // The table frees the entry on its own.
      if (state != BumpIdle && (band_stopped[band] || !band_enable[band])) begin
        state <= BumpIdle;
      end
    end
  end

endmodule
