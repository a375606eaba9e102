// Cross-band check.
// The refined Doppler is scaled to the other band, and three one-window jobs
// search that band at the scaled bin and one step either side. Each peak is
// tested against the threshold and against the home phase carried forward by
// the difference of the two windows' stamps; the first peak that meets both
// confirms the candidate, and three misses reject it.
module acq_crossband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  thresh,
  input  logic [3:0]  phase_tol,
  input  logic [1:0]  band_enable,
  input  logic [1:0]  band_stopped,

  // entry read bus of the table
  output logic        check_ready,
  input  logic        check_start,
  input  logic        read_valid,
  input  logic [1:0]  read_beat,
  input  logic [4:0]  read_entry,
  input  logic [31:0] read_word,
  output logic        check_done,
  output logic [4:0]  check_done_entry,
  output logic [1:0]  check_done_gen,
  output logic        check_pass,

  // jobs to the scheduler
  output logic        job_request,
  output logic [4:0]  job_entry,
  output logic [1:0]  job_gen,
  output logic [1:0]  job_index,
  output logic        job_band,
  output logic        job_mode,
  output logic [5:0]  job_sat,
  output logic [3:0]  job_k,
  output logic [31:0] job_base,
  input  logic        job_accept,
  output logic        active,

  // peaks of the jobs
  input  logic        result_valid,
  input  logic [4:0]  result_entry,
  input  logic [1:0]  result_gen,
  input  logic [1:0]  result_index,
  input  logic [23:0] result_mag,
  input  logic [10:0] result_lag,
  input  logic [18:0] result_mean,
  input  logic [31:0] result_stamp
);

  localparam logic [32:0] ScaleToS = 33'd138823;
  localparam logic [32:0] ScaleToL5 = 33'd30939;
  localparam logic [32:0] SamplesPerCycle = 33'd83772314;

  typedef enum logic [2:0] {
    CheckIdle,
    CheckScale,
    CheckRun,
    CheckThreshold,
    CheckPhase,
    CheckDecide
  } check_state_t;

  check_state_t state;
  logic        home_band;
  logic        mode;
  logic [10:0] home_lag;
  logic [31:0] home_stamp;
  logic [31:0] doppler;
  logic [1:0]  issued;
  logic [2:0]  held;
  logic [2:0]  tried;
  logic [23:0] held_mag [3];
  logic [10:0] held_lag [3];
  logic [18:0] held_mean [3];
  logic [31:0] held_stamp [3];
  logic [1:0]  current;
  logic        threshold_met;

  // one serial multiplier for the scaling, the threshold and the phase
  logic               multiply_start;
  logic signed [32:0] multiplicand;
  logic [31:0]        multiplier;
  logic               multiply_done;
  logic signed [64:0] product;

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (33),
    .MULTIPLIER_WIDTH   (32)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .busy         (),
    .done         (multiply_done),
    .product      (product)
  );

  logic [1:0]  next_held;
  logic [18:0] next_mean;
  logic [23:0] current_mag;
  logic [10:0] current_lag;
  logic [31:0] current_stamp;

  assign next_held = held[0] ? 2'd0 : held[1] ? 2'd1 : 2'd2;
  assign next_mean = held[0] ? held_mean[0] : held[1] ? held_mean[1] : held_mean[2];
  assign current_mag = current == 2'd0 ? held_mag[0] : current == 2'd1 ? held_mag[1] : held_mag[2];
  assign current_lag = current == 2'd0 ? held_lag[0] : current == 2'd1 ? held_lag[1] : held_lag[2];
  assign current_stamp = current == 2'd0 ? held_stamp[0] : current == 2'd1 ? held_stamp[1] : held_stamp[2];

  always_comb begin
    multiply_start = 1'b0;
    multiplicand = SamplesPerCycle;
    multiplier = current_stamp - home_stamp;
    case (state)
      CheckIdle: begin
        multiply_start = check_start;
        multiplicand = {read_word[31], read_word};
        multiplier = home_band ? ScaleToL5[31:0] : ScaleToS[31:0];
      end
      CheckRun: begin
        multiply_start = |held;
        multiplicand = {14'd0, next_mean};
        multiplier = {24'd0, thresh};
      end
      CheckThreshold: begin
        multiply_start = multiply_done;
      end
      default: begin
      end
    endcase
  end

  // carried lag and its circular distance
  logic [10:0] advance;
  logic [10:0] expected;
  logic [10:0] offset;
  logic [10:0] distance;

  assign advance = mode ? product[41:31] : product[42:32];
  assign expected = home_lag - advance;
  assign offset = current_lag - expected;
  assign distance = offset[10] ? -offset : offset;

  assign check_ready = state == CheckIdle;
  assign active = state != CheckIdle;
  assign job_request = state != CheckIdle && state != CheckScale && issued != 2'd3;
  assign job_index = issued;
  assign job_band = ~home_band;
  assign job_mode = mode;
  assign job_base = doppler;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CheckIdle;
      home_band <= 1'b0;
      mode <= 1'b0;
      home_lag <= '0;
      home_stamp <= '0;
      doppler <= '0;
      job_entry <= '0;
      job_gen <= '0;
      job_sat <= '0;
      job_k <= '0;
      issued <= '0;
      held <= '0;
      tried <= '0;
      current <= '0;
      threshold_met <= 1'b0;
      check_done <= 1'b0;
      check_done_entry <= '0;
      check_done_gen <= '0;
      check_pass <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        held_mag[i] <= '0;
        held_lag[i] <= '0;
        held_mean[i] <= '0;
        held_stamp[i] <= '0;
      end
    end else begin
      check_done <= 1'b0;

      if (job_accept && job_request) begin
        issued <= issued + 2'd1;
      end

      // peaks of this check
      if (result_valid && active && result_entry == job_entry && result_gen == job_gen && result_index != 2'd3) begin
        held[result_index] <= 1'b1;
        held_mag[result_index] <= result_mag;
        held_lag[result_index] <= result_lag;
        held_mean[result_index] <= result_mean;
        held_stamp[result_index] <= result_stamp;
      end

      case (state)
        CheckIdle: begin
          if (read_valid && read_beat == 2'd0) begin
            job_entry <= read_entry;
            job_gen <= read_word[26:25];
            home_band <= read_word[22];
            mode <= read_word[21];
            job_k <= read_word[20:17];
            job_sat <= read_word[16:11];
            home_lag <= read_word[10:0];
          end
          if (read_valid && read_beat == 2'd2) begin
            home_stamp <= read_word;
          end
          if (check_start) begin
            issued <= '0;
            held <= '0;
            tried <= '0;
            state <= CheckScale;
          end
        end

        CheckScale: begin
          if (multiply_done) begin
            doppler <= product[47:16];
            state <= CheckRun;
          end
        end

        CheckRun: begin
          if (|held) begin
            current <= next_held;
            held[next_held] <= 1'b0;
            tried[next_held] <= 1'b1;
            state <= CheckThreshold;
          end
        end

        CheckThreshold: begin
          if (multiply_done) begin
            threshold_met <= {current_mag, 4'b0000} >= product[27:0];
            state <= CheckPhase;
          end
        end

        CheckPhase: begin
          if (multiply_done) begin
            state <= CheckDecide;
          end
        end

        default: begin
          if (threshold_met && distance <= {7'd0, phase_tol}) begin
            check_done <= 1'b1;
            check_pass <= 1'b1;
            check_done_entry <= job_entry;
            check_done_gen <= job_gen;
            state <= CheckIdle;
          end else if (&tried) begin
            check_done <= 1'b1;
            check_pass <= 1'b0;
            check_done_entry <= job_entry;
            check_done_gen <= job_gen;
            state <= CheckIdle;
          end else begin
            state <= CheckRun;
          end
        end
      endcase

      // The table returns the entry to the found state on its own.
      if (state != CheckIdle && (band_stopped[~home_band] || !band_enable[~home_band])) begin
        state <= CheckIdle;
      end
    end
  end

endmodule
