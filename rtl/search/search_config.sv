// Configuration registers and job control of the partition.
// Register writes land in written copies, which a JOB write copies into the
// registers that the job uses. The job then waits for its first beat, takes
// 1,024 beats, waits for the sequencer and hands one record to the report.
// A beat in the same cycle as a JOB write counts as arriving before it, for
// a new window job and for an abort alike.
module search_config (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [1:0]  part_id,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_part,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic [1:0]  smp_valid,
  input  logic [1:0]  smp_first,
  input  logic        cod_valid,
  input  logic        cod_first,
  input  logic [1:0]  cod_part,
  input  logic        job_done,
  input  logic        report_busy,
  output logic [31:0] doppler,
  output logic [10:0] forward_mask,
  output logic [10:0] inverse_mask,
  output logic [3:0]  product_shift,
  output logic        job_window,
  output logic        job_lane,
  output logic        job_first,
  output logic [5:0]  job_tag,
  output logic        sample_accept,
  output logic        sample_start,
  output logic        code_accept,
  output logic        load_start,
  output logic        record_load,
  output logic [1:0]  record_kind
);

  localparam logic [2:0] ADDRESS_DOPPLER = 3'd0;
  localparam logic [2:0] ADDRESS_SHIFTS = 3'd1;
  localparam logic [2:0] ADDRESS_CODE_SHIFT = 3'd2;
  localparam logic [2:0] ADDRESS_JOB = 3'd3;

  localparam logic [1:0] KIND_CODE = 2'd0;
  localparam logic [1:0] KIND_WINDOW = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam logic [1:0] RECORD_CODE = 2'd0;
  localparam logic [1:0] RECORD_WINDOW = 2'd1;
  localparam logic [1:0] RECORD_PEAK = 2'd2;
  localparam logic [1:0] RECORD_ABORTED = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    RUN,
    REPORT
  } state_t;

  state_t      state;
  logic [9:0]  beat_count;
  logic        job_last;
  logic [31:0] doppler_written;
  logic [25:0] shifts_written;
  logic [10:0] code_shift_written;
  logic        write_hit;
  logic        job_write;
  logic [1:0]  job_kind;
  logic        lane_valid;
  logic        lane_first;
  logic        code_beat;
  logic        beat;
  logic        first_beat;

  assign write_hit = cfg_valid && cfg_part == part_id;
  assign job_write = write_hit && cfg_addr == ADDRESS_JOB;
  assign job_kind = cfg_data[1:0];

  // written registers
  always_ff @(posedge clock) begin
    if (write_hit && cfg_addr == ADDRESS_DOPPLER) begin
      doppler_written <= cfg_data;
    end
    if (write_hit && cfg_addr == ADDRESS_SHIFTS) begin
      shifts_written <= cfg_data[25:0];
    end
    if (write_hit && cfg_addr == ADDRESS_CODE_SHIFT) begin
      code_shift_written <= cfg_data[10:0];
    end
  end

  // beats of the job
  assign lane_valid = smp_valid[job_lane];
  assign lane_first = smp_first[job_lane];
  assign code_beat = cod_valid && cod_part == part_id;
  assign beat = job_window ? lane_valid : code_beat;
  assign first_beat = job_window ? lane_valid && lane_first : code_beat && cod_first;
  assign load_start = state == WAIT && first_beat;
  assign sample_start = load_start && job_window;
  assign sample_accept = job_window && (load_start || (state == LOAD && lane_valid));
  assign code_accept = !job_window && (load_start || (state == LOAD && code_beat));

  // job state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      beat_count <= 10'd0;
      job_window <= 1'b0;
      job_lane <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_tag <= 6'd0;
      record_load <= 1'b0;
      record_kind <= RECORD_CODE;
    end else begin
      record_load <= 1'b0;
      case (state)
        IDLE: begin
          if (job_write && (job_kind == KIND_CODE || job_kind == KIND_WINDOW)) begin
            state <= WAIT;
            job_window <= job_kind == KIND_WINDOW;
            job_lane <= cfg_data[2];
            job_first <= cfg_data[3];
            job_last <= cfg_data[4];
            job_tag <= cfg_data[13:8];
          end
        end
        WAIT: begin
          beat_count <= 10'd1;
          if (first_beat) begin
            state <= LOAD;
          end else if (job_window && job_write && job_kind == KIND_ABORT) begin
            state <= REPORT;
            record_kind <= RECORD_ABORTED;
          end
        end
        LOAD: begin
          if (beat) begin
            beat_count <= beat_count + 10'd1;
            if (beat_count == 10'd1023) begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (job_done) begin
            state <= REPORT;
            if (!job_window) begin
              record_kind <= RECORD_CODE;
            end else if (job_last) begin
              record_kind <= RECORD_PEAK;
            end else begin
              record_kind <= RECORD_WINDOW;
            end
          end
        end
        REPORT: begin
          if (!report_busy) begin
            state <= IDLE;
            record_load <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // job registers, read when the job starts
  always_ff @(posedge clock) begin
    if (state == IDLE && job_write && (job_kind == KIND_CODE || job_kind == KIND_WINDOW)) begin
      doppler <= doppler_written;
      forward_mask <= job_kind == KIND_CODE ? code_shift_written : shifts_written[10:0];
      inverse_mask <= shifts_written[21:11];
      product_shift <= shifts_written[25:22];
    end
  end

endmodule
