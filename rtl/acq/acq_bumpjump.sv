// Bump-jump test.
// The code generator collects the candidate's restricted-service code and keeps
// it in its store for us. Each run waits for the next BOC window of the home
// band to complete and correlates the 2,048 raw samples of its first 256 words,
// one sample a cycle, with the replica at delays R, R - 3 and R + 3 after the
// carrier wipe-off. A stronger side moves R to it and the test runs once more,
// and a second move rejects the candidate.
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

  localparam logic [12:0] CodeStep = 13'd1023;
  localparam logic [13:0] SubcarrierStep = 14'd5115;

  // Gray codes of word counts 1,024 and 0, where a BOC window completes
  localparam logic [10:0] GrayHalf = 11'h600;
  localparam logic [10:0] GrayFull = 11'h000;

  typedef enum logic [2:0] {
    BumpIdle,
    BumpRequest,
    BumpCode,
    BumpWindow,
    BumpSetup,
    BumpFetch,
    BumpSamples,
    BumpScore
  } bump_state_t;

  bump_state_t state;
  logic        band;
  logic [12:0] delay;
  logic [31:0] doppler;
  logic        second_try;
  logic [1:0]  pass;
  logic        upper_half;

  // pass state
  logic [12:0] pass_delay;
  logic [9:0]  chip;
  logic [12:0] code_phase;
  logic [13:0] subcarrier;
  logic [31:0] carrier;
  logic [7:0]  word_count;
  logic [2:0]  sample;
  logic        requested;
  logic [31:0] word;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic [17:0] score_prompt;
  logic [17:0] score_early;

  assign test_ready = state == BumpIdle;
  assign code_request = state == BumpRequest;
  assign code_band = band;
  assign store_hold = state != BumpIdle;

  // delay of this pass
  always_comb begin
    case (pass)
      2'd1: pass_delay = delay - 13'd3;
      2'd2: pass_delay = delay + 13'd3;
      default: pass_delay = delay;
    endcase
  end

  // Start phases at sample 0 for a delay D, taken modulo one code period of
  // 8,192 samples: the code at point (-D) * 1023 in 1/8,192 chips, the
  // subcarrier at (-D) * 5115 in 1/16,384 turns.
  logic [12:0] start_point;
  logic [22:0] start_code;
  logic [13:0] start_subcarrier;

  assign start_point = 13'd0 - pass_delay;
  assign start_code = {start_point, 10'd0} - {10'd0, start_point};
  assign start_subcarrier = 14'd0 - (({1'b0, pass_delay} << 12) + ({1'b0, pass_delay} << 10)
                                     - ({1'b0, pass_delay} << 2) - {1'b0, pass_delay});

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

  // raw words W to W + 255
  assign raw_addr = {upper_half, 2'b00, word_count};
  assign raw_req[0] = state == BumpFetch && !requested && !band;
  assign raw_req[1] = state == BumpFetch && !requested && band;

  // chip of the current sample, read from the store one cycle ahead of its use
  assign store_address = chip[9:3];

  // wipe-off and correlation, one cycle behind the sample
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
  logic               negative;

  assign value_i = level(pipe_sample[1:0]);
  assign value_q = level(pipe_sample[3:2]);
  assign cos_value = cosine(pipe_angle);
  assign sin_value = cosine(pipe_angle - 4'd4);
  assign wiped_re = 7'(value_i * cos_value) + 7'(value_q * sin_value);
  assign wiped_im = 7'(value_q * cos_value) - 7'(value_i * sin_value);
  assign negative = store_byte[pipe_bit] ^ pipe_subcarrier;

  // magnitudes of the sums
  logic [17:0] magnitude_re;
  logic [17:0] magnitude_im;
  logic [17:0] score;

  assign magnitude_re = sum_re < 0 ? 18'(-sum_re) : 18'(sum_re);
  assign magnitude_im = sum_im < 0 ? 18'(-sum_im) : 18'(sum_im);
  assign score = magnitude_re + magnitude_im;

  // code phase step with its chip carry
  logic [13:0] code_next;

  assign code_next = {1'b0, code_phase} + {1'b0, CodeStep};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BumpIdle;
      band <= 1'b0;
      code_sat <= '0;
      delay <= '0;
      doppler <= '0;
      second_try <= 1'b0;
      pass <= '0;
      upper_half <= 1'b0;
      chip <= '0;
      code_phase <= '0;
      subcarrier <= '0;
      carrier <= '0;
      word_count <= '0;
      sample <= '0;
      requested <= 1'b0;
      word <= '0;
      sum_re <= '0;
      sum_im <= '0;
      score_prompt <= '0;
      score_early <= '0;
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
      pipe_valid <= state == BumpSamples;
      pipe_sample <= word[3:0];
      pipe_angle <= carrier[31:28];
      pipe_subcarrier <= subcarrier[13];
      pipe_bit <= chip[2:0];

      if (pipe_valid) begin
        sum_re <= negative ? sum_re - 18'(wiped_re) : sum_re + 18'(wiped_re);
        sum_im <= negative ? sum_im - 18'(wiped_im) : sum_im + 18'(wiped_im);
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
          pass <= '0;
          if (window_complete) begin
            upper_half <= ptr_gray[band] == GrayFull;
            state <= BumpSetup;
          end
        end

        BumpSetup: begin
          chip <= start_code[22:13];
          code_phase <= start_code[12:0];
          subcarrier <= start_subcarrier;
          carrier <= '0;
          word_count <= '0;
          requested <= 1'b0;
          sum_re <= '0;
          sum_im <= '0;
          state <= BumpFetch;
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
          code_phase <= code_next[12:0];
          if (code_next[13]) begin
            chip <= chip == 10'd1022 ? 10'd0 : chip + 10'd1;
          end
          subcarrier <= subcarrier + SubcarrierStep;
          carrier <= carrier + 32'($signed(doppler) >>> 3);
          sample <= sample + 3'd1;
          if (sample == 3'd7) begin
            word_count <= word_count + 8'd1;
            requested <= 1'b0;
            state <= word_count == 8'd255 ? BumpScore : BumpFetch;
          end
        end

        default: begin
          // one cycle for the last sample's sum
          if (!pipe_valid) begin
            if (pass == 2'd0) begin
              score_prompt <= score;
              pass <= 2'd1;
              state <= BumpSetup;
            end else if (pass == 2'd1) begin
              score_early <= score;
              pass <= 2'd2;
              state <= BumpSetup;
            end else if (score_early <= score_prompt && score <= score_prompt) begin
              test_done <= 1'b1;
              test_pass <= 1'b1;
              test_lag <= 11'((delay + 13'd2) >> 2);
              state <= BumpIdle;
            end else if (second_try) begin
              test_done <= 1'b1;
              test_pass <= 1'b0;
              state <= BumpIdle;
            end else begin
              delay <= score > score_early ? delay + 13'd3 : delay - 13'd3;
              second_try <= 1'b1;
              state <= BumpWindow;
            end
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
