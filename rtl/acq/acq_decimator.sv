// Decimator: streams a completed window from the ring as 1,024 beats of two decimated samples.
// A window is taken in the cycle that its completion shows in core_clk, and its words are read
// oldest first without a stall: BPSK reads both macros every cycle and sums each word, BOC reads
// one word a cycle, alternating macros, rotates its eight samples by the sideband NCO and dumps by 4.
// Between streams the read port serves raw ring reads for the bump-jump test.
module acq_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        complete_full,
  input  logic        complete_half,
  input  logic        complete_upper,
  input  logic [31:0] stamp,
  input  logic        win_req,
  input  logic [1:0]  win_mode,
  output logic        win_done,
  output logic [31:0] win_stamp,
  output logic [1:0]  win_taken_mode,
  output logic        rd_en_even,
  output logic        rd_en_odd,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data_even,
  input  logic [31:0] rd_data_odd,
  input  logic        raw_req,
  input  logic [10:0] raw_addr,
  output logic        raw_ready,
  output logic        raw_valid,
  output logic [31:0] raw_data,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [31:0] smp_data
);

  // NCO: P(r) = r * F mod 2^32 has its low 18 bits zero, so we keep bits 31:18 only
  localparam logic [13:0] STEP_UPPER = 14'd5115;
  localparam logic [13:0] STEP_LOWER = 14'd11269;

  logic        take;
  logic        reading;
  logic [9:0]  count;
  logic        bpsk;
  logic        lower;
  logic        second_half;

  logic        addr_valid;
  logic        addr_first;
  logic        addr_odd;
  logic        addr_raw;
  logic        macro_valid;
  logic        macro_first;
  logic        macro_odd;
  logic        macro_raw;
  logic        data_valid;
  logic        data_first;
  logic        data_odd;
  logic        data_raw;
  logic        sum_valid;
  logic        sum_first;

  logic [13:0] phase_base;
  logic [3:0]  data_phase [8];
  logic [31:0] word;

  logic signed [3:0] bpsk_half_i [4];
  logic signed [3:0] bpsk_half_q [4];
  logic signed [5:0] boc_re [8];
  logic signed [5:0] boc_im [8];
  logic signed [4:0] bpsk_i [2];
  logic signed [4:0] bpsk_q [2];
  logic signed [7:0] dump_re [2];
  logic signed [7:0] dump_im [2];
  logic [31:0] bpsk_beat;
  logic [31:0] boc_beat;

  // Window take
  assign take = win_req & ~reading & ((win_mode == 2'd0) ? complete_full : (complete_half | complete_upper));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      count <= '0;
      bpsk <= 1'b1;
      lower <= 1'b0;
      second_half <= 1'b0;
      win_done <= 1'b0;
      win_stamp <= '0;
      win_taken_mode <= '0;
    end else begin
      win_done <= take;
      if (take) begin
        reading <= 1'b1;
        count <= '0;
        bpsk <= (win_mode == 2'd0);
        lower <= win_mode[1];
        second_half <= complete_upper;
        win_stamp <= stamp;
        win_taken_mode <= win_mode;
      end else if (reading) begin
        count <= count + 10'd1;
        if (count == 10'd1023) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Read address, decimator first
  assign raw_ready = ~reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_even <= 1'b0;
      rd_en_odd <= 1'b0;
      rd_addr <= '0;
      addr_valid <= 1'b0;
      addr_first <= 1'b0;
      addr_odd <= 1'b0;
      addr_raw <= 1'b0;
    end else if (reading) begin
      rd_en_even <= bpsk | ~count[0];
      rd_en_odd <= bpsk | count[0];
      rd_addr <= bpsk ? count : {second_half, count[9:1]};
      addr_valid <= 1'b1;
      addr_first <= (count == 10'd0);
      addr_odd <= count[0];
      addr_raw <= 1'b0;
    end else begin
      rd_en_even <= raw_req & ~raw_addr[0];
      rd_en_odd <= raw_req & raw_addr[0];
      rd_addr <= raw_addr[10:1];
      addr_valid <= 1'b0;
      addr_first <= 1'b0;
      addr_odd <= raw_addr[0];
      addr_raw <= raw_req;
    end
  end

  // Pipeline controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_odd <= 1'b0;
      macro_raw <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_odd <= 1'b0;
      data_raw <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      macro_valid <= addr_valid;
      macro_first <= addr_first;
      macro_odd <= addr_odd;
      macro_raw <= addr_raw;
      data_valid <= macro_valid;
      data_first <= macro_first;
      data_odd <= macro_odd;
      data_raw <= macro_raw;
      sum_valid <= data_valid;
      sum_first <= data_first;
      smp_valid <= sum_valid;
      smp_first <= sum_first;
    end
  end

  // NCO phase of the word in the macro stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_base <= '0;
    end else if (take) begin
      phase_base <= '0;
    end else if (macro_valid) begin
      phase_base <= phase_base + (lower ? 14'(8 * STEP_LOWER) : 14'(8 * STEP_UPPER));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_phase
    localparam logic [13:0] OFFSET_UPPER = 14'(k * STEP_UPPER);
    localparam logic [13:0] OFFSET_LOWER = 14'(k * STEP_LOWER);
    logic [13:0] phase;

    assign phase = phase_base + (lower ? OFFSET_LOWER : OFFSET_UPPER);

    always_ff @(posedge clk) begin
      data_phase[k] <= phase[13:10];
    end
  end

  // Word of the data stage, shared with raw reads
  assign word = data_odd ? rd_data_odd : rd_data_even;
  assign raw_valid = data_raw;
  assign raw_data = word;

  // BPSK partial sums over each half word. A sum of four odd values is even, so we keep it halved.
  for (genvar h = 0; h < 4; h++) begin : g_bpsk
    logic [15:0]       half_word;
    logic signed [4:0] sum_i;
    logic signed [4:0] sum_q;

    assign half_word = (h >= 2) ? rd_data_odd[16*(h%2) +: 16] : rd_data_even[16*(h%2) +: 16];
    assign sum_i = raw_value(half_word[1:0]) + raw_value(half_word[5:4])
                 + raw_value(half_word[9:8]) + raw_value(half_word[13:12]);
    assign sum_q = raw_value(half_word[3:2]) + raw_value(half_word[7:6])
                 + raw_value(half_word[11:10]) + raw_value(half_word[15:14]);

    always_ff @(posedge clk) begin
      bpsk_half_i[h] <= sum_i[4:1];
      bpsk_half_q[h] <= sum_q[4:1];
    end
  end

  // BOC rotation of each raw sample. C[p] + S[p] is even for every p and raw values are odd, so
  // both parts are even and we keep them halved; the dump's shift by one is then already done.
  for (genvar k = 0; k < 8; k++) begin : g_rotate
    logic [1:0]        i_code;
    logic [1:0]        q_code;
    logic signed [4:0] c;
    logic signed [4:0] s;
    logic signed [6:0] re;
    logic signed [6:0] im;

    assign i_code = word[4*k +: 2];
    assign q_code = word[4*k+2 +: 2];
    assign c = cosine(data_phase[k]);
    assign s = cosine(data_phase[k] - 4'd4);
    assign re = scale(i_code, c) + scale(q_code, s);
    assign im = scale(q_code, c) - scale(i_code, s);

    always_ff @(posedge clk) begin
      boc_re[k] <= re[6:1];
      boc_im[k] <= im[6:1];
    end
  end

  // Dump
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bpsk_i[w] = 5'(bpsk_half_i[2*w]) + 5'(bpsk_half_i[2*w+1]);
      bpsk_q[w] = 5'(bpsk_half_q[2*w]) + 5'(bpsk_half_q[2*w+1]);
      dump_re[w] = 8'(boc_re[4*w]) + 8'(boc_re[4*w+1]) + 8'(boc_re[4*w+2]) + 8'(boc_re[4*w+3]);
      dump_im[w] = 8'(boc_im[4*w]) + 8'(boc_im[4*w+1]) + 8'(boc_im[4*w+2]) + 8'(boc_im[4*w+3]);
    end

    bpsk_beat = {bpsk_q[1], 3'b000, bpsk_i[1], 3'b000, bpsk_q[0], 3'b000, bpsk_i[0], 3'b000};
    boc_beat = {dump_im[1], dump_re[1], dump_im[0], dump_re[0]};
  end

  always_ff @(posedge clk) begin
    smp_data <= bpsk ? bpsk_beat : boc_beat;
  end

  // Raw code 00, 01, 10, 11 is +1, +3, -1, -3
  function automatic logic signed [4:0] raw_value(input logic [1:0] code);
    case (code)
      2'b00: raw_value = 5'sd1;
      2'b01: raw_value = 5'sd3;
      2'b10: raw_value = -5'sd1;
      default: raw_value = -5'sd3;
    endcase
  endfunction

  function automatic logic signed [4:0] cosine(input logic [3:0] p);
    case (p)
      4'd0: cosine = 5'sd8;
      4'd1: cosine = 5'sd7;
      4'd2: cosine = 5'sd6;
      4'd3: cosine = 5'sd3;
      4'd4: cosine = 5'sd0;
      4'd5: cosine = -5'sd3;
      4'd6: cosine = -5'sd6;
      4'd7: cosine = -5'sd7;
      4'd8: cosine = -5'sd8;
      4'd9: cosine = -5'sd7;
      4'd10: cosine = -5'sd6;
      4'd11: cosine = -5'sd3;
      4'd12: cosine = 5'sd0;
      4'd13: cosine = 5'sd3;
      4'd14: cosine = 5'sd6;
      default: cosine = 5'sd7;
    endcase
  endfunction

  // Raw sample times a table entry, at most 24 in size
  function automatic logic signed [6:0] scale(input logic [1:0] code, input logic signed [4:0] coef);
    logic signed [6:0] magnitude;
    magnitude = code[0] ? 7'(coef) * 7'sd3 : 7'(coef);
    scale = code[1] ? -magnitude : magnitude;
  endfunction

endmodule
