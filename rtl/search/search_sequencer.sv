// FFT sequencer and address generator for the four memories.
// After the load it runs the forward stages (and for a window the inverse
// stages and the magnitude pass) as fixed time slots: every read, butterfly and
// write of a stage sits at a constant offset from the stage count, and the next
// stage reads only once the last write of the one before has been made.
module search_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        load_start,
  input  logic        job_window,
  input  logic [10:0] forward_mask,
  input  logic [10:0] inverse_mask,
  input  logic        code_write,
  input  logic [1:0]  code_chips,
  input  logic        sample_write,
  input  logic [63:0] sample_word,
  input  logic [63:0] butterfly_word,
  input  logic [63:0] magnitude_word,
  output logic        job_done,
  output logic        twiddle_request,
  output logic [9:0]  twiddle_index,
  output logic [3:0]  twiddle_shift,
  output logic        source_ping,
  output logic        product_mode,
  output logic        square_mode,
  output logic        butterfly_inverse,
  output logic        butterfly_half,
  output logic        select_odd,
  output logic        write_odd,
  output logic        magnitude_clear,
  output logic        magnitude_load,
  output logic        magnitude_step,
  output logic        magnitude_high,
  output logic        ping_read,
  output logic        ping_write,
  output logic [9:0]  ping_address,
  output logic [63:0] ping_data,
  output logic        pong_read,
  output logic        pong_write,
  output logic [9:0]  pong_address,
  output logic [63:0] pong_data,
  output logic        code_read,
  output logic        code_write_enable,
  output logic [9:0]  code_address,
  output logic [63:0] code_data,
  output logic        mag_read,
  output logic        mag_write,
  output logic [9:0]  mag_address,
  output logic [63:0] mag_data
);

  // A read made at count n reaches the butterfly at n + 3 and its result is
  // written at n + 8. The twiddle for butterfly k is asked for 8 cycles before
  // its read, so the twiddle of the next stage starts inside the current one.
  localparam logic [11:0] STAGE_LAST = 12'd1031;
  localparam logic [11:0] TWIDDLE_LEAD = 12'd8;
  localparam logic [11:0] WRITE_DELAY = 12'd8;
  localparam logic [11:0] MAGNITUDE_LAST = 12'd2055;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    MAGNITUDE
  } phase_t;

  phase_t      phase;
  logic [11:0] count;
  logic [4:0]  stage;
  logic        lead;
  logic [9:0]  load_count;
  logic [4:0]  twiddle_stage;
  logic        load_write;
  logic        loading;
  logic        load_last;
  logic [4:0]  final_stage;
  logic        stage_end;
  logic        twiddle_next;

  assign load_write = code_write | sample_write;
  assign loading = phase == LOAD || (phase == IDLE && load_start);
  assign load_last = phase == LOAD && load_write && load_count == 10'd1023;
  assign final_stage = job_window ? 5'd21 : 5'd10;
  assign stage_end = phase == TRANSFORM && count == STAGE_LAST;
  assign twiddle_next = phase == TRANSFORM && !lead && stage != final_stage && count == STAGE_LAST - TWIDDLE_LEAD;

  // phases and counts
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      count <= 12'd0;
      stage <= 5'd0;
      lead <= 1'b0;
      load_count <= 10'd0;
      job_done <= 1'b0;
    end else begin
      job_done <= 1'b0;
      case (phase)
        IDLE: begin
          load_count <= 10'd0;
          if (load_start) begin
            phase <= LOAD;
            load_count <= {9'd0, load_write};
          end
        end
        LOAD: begin
          if (load_write) begin
            load_count <= load_count + 10'd1;
          end
          if (load_last) begin
            phase <= TRANSFORM;
            count <= STAGE_LAST + 12'd1 - TWIDDLE_LEAD;
            lead <= 1'b1;
          end
        end
        TRANSFORM: begin
          if (stage_end) begin
            count <= 12'd0;
            lead <= 1'b0;
            if (lead) begin
              stage <= 5'd0;
            end else if (stage == final_stage) begin
              stage <= 5'd0;
              if (job_window) begin
                phase <= MAGNITUDE;
              end else begin
                phase <= IDLE;
                job_done <= 1'b1;
              end
            end else begin
              stage <= stage + 5'd1;
            end
          end else begin
            count <= count + 12'd1;
          end
        end
        MAGNITUDE: begin
          if (count == MAGNITUDE_LAST) begin
            count <= 12'd0;
            phase <= IDLE;
            job_done <= 1'b1;
          end else begin
            count <= count + 12'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // twiddle requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      twiddle_request <= 1'b0;
      twiddle_index <= 10'd0;
      twiddle_stage <= 5'd0;
    end else if (load_last) begin
      twiddle_request <= 1'b1;
      twiddle_index <= 10'd0;
      twiddle_stage <= 5'd0;
    end else if (twiddle_next) begin
      twiddle_request <= 1'b1;
      twiddle_index <= 10'd0;
      twiddle_stage <= stage + 5'd1;
    end else if (twiddle_request) begin
      twiddle_index <= twiddle_index + 10'd1;
      if (twiddle_index == 10'd1023) begin
        twiddle_request <= 1'b0;
      end
    end
  end

  // Forward stage s keeps s low bits of the index; inverse stage s keeps 10 - s.
  always_comb begin
    if (twiddle_stage < 5'd11) begin
      twiddle_shift = twiddle_stage[3:0];
    end else begin
      twiddle_shift = 4'(5'd21 - twiddle_stage);
    end
  end

  // stage decode
  logic        transform;
  logic        forward;
  logic        magnitude;
  logic        stage_read;
  logic        stage_write;
  logic [9:0]  read_address;
  logic [9:0]  write_index;
  logic [9:0]  write_address;
  logic        code_stage;
  logic        product_stage;
  logic [3:0]  inverse_stage;
  logic [15:0] forward_bits;
  logic [15:0] inverse_bits;
  logic [11:0] mag_read_count;
  logic [11:0] mag_write_count;

  assign transform = phase == TRANSFORM && !lead;
  assign forward = stage < 5'd11;
  assign magnitude = phase == MAGNITUDE;
  assign inverse_stage = 4'(stage - 5'd11);
  assign stage_read = transform && count < 12'd1024;
  assign stage_write = transform && count >= WRITE_DELAY;
  assign write_index = 10'(count - WRITE_DELAY);
  assign read_address = forward ? {count[0], count[9:1]} : count[9:0];
  assign write_address = forward ? write_index : {write_index[0], write_index[9:1]};
  assign code_stage = !job_window && stage == 5'd10;
  assign product_stage = stage == 5'd11;
  assign mag_read_count = count - 12'd5;
  assign mag_write_count = count - 12'd8;

  // The source is registered: a word leaves its memory two cycles after the read.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      source_ping <= 1'b1;
    end else begin
      source_ping <= magnitude || !stage[0];
    end
  end

  // datapath control
  assign butterfly_inverse = !forward;
  assign forward_bits = {5'd0, forward_mask};
  assign inverse_bits = {5'd0, inverse_mask};
  assign butterfly_half = forward ? forward_bits[stage[3:0]] : inverse_bits[inverse_stage];
  assign product_mode = product_stage;
  assign square_mode = magnitude;
  assign select_odd = !count[0];
  assign write_odd = count[0];
  assign magnitude_clear = magnitude && count == 12'd0;
  assign magnitude_load = magnitude && count[0] && count >= 12'd7 && count <= 12'd2053;
  assign magnitude_step = magnitude && count >= 12'd8;
  assign magnitude_high = count[0];

  // u_ram_ping: load, even stages read, odd stages write, magnitude reads
  always_comb begin
    ping_read = 1'b0;
    ping_write = 1'b0;
    ping_address = read_address;
    ping_data = butterfly_word;
    if (loading) begin
      ping_write = load_write;
      ping_address = load_count;
      if (code_write) begin
        ping_data = {16'd0, code_chips[1] ? 16'he000 : 16'h2000, 16'd0, code_chips[0] ? 16'he000 : 16'h2000};
      end else begin
        ping_data = sample_word;
      end
    end else if (magnitude) begin
      ping_read = !count[0] && count < 12'd2048;
      ping_address = count[10:1];
    end else if (!stage[0]) begin
      ping_read = stage_read;
    end else begin
      ping_write = stage_write;
      ping_address = write_address;
    end
  end

  // u_ram_pong: odd stages read, even stages write
  always_comb begin
    pong_data = butterfly_word;
    if (stage[0]) begin
      pong_read = stage_read;
      pong_write = 1'b0;
      pong_address = read_address;
    end else begin
      pong_read = 1'b0;
      pong_write = stage_write && !code_stage;
      pong_address = write_address;
    end
  end

  // u_ram_code: the last code stage writes the conjugate, the first inverse stage reads
  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      negate = 16'h7fff;
    end else begin
      negate = -value;
    end
  endfunction

  // The code word is read a cycle after its data word, to meet it at the butterfly.
  assign code_read = transform && product_stage && count >= 12'd1 && count <= 12'd1024;
  assign code_write_enable = stage_write && code_stage;
  assign code_address = code_stage ? write_address : 10'(count - 12'd1);
  assign code_data = {negate(butterfly_word[63:48]), butterfly_word[47:32], negate(butterfly_word[31:16]), butterfly_word[15:0]};

  // u_ram_mag: reads on odd counts, writes back three cycles later on even counts
  assign mag_read = magnitude && count[0] && count >= 12'd5 && count <= 12'd2051;
  assign mag_write = magnitude && !count[0] && count >= 12'd8 && count <= 12'd2054;
  assign mag_address = count[0] ? mag_read_count[10:1] : mag_write_count[10:1];
  assign mag_data = magnitude_word;

endmodule
