// Search partition: one Doppler bin of FFT correlation at a time.
// Samples of the chosen lane are wiped off and loaded into u_ram_ping, then a
// radix-2 engine runs the forward transform, the code product with the inverse
// transform and the non-coherent magnitude sum, ping-ponging between the
// single-port memories. A code job runs the forward transform alone and keeps
// the conjugate spectrum in u_ram_code. Every job ends with one peak record.
module search (
  input  logic        core_clk,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  input  logic        test_mode_in,
  output logic        test_mode_out,
  input  logic        scan_en_in,
  output logic        scan_en_out,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [1:0]  part_id,
  input  logic [1:0]  smp_in_valid,
  input  logic [1:0]  smp_in_first,
  input  logic [63:0] smp_in_data,
  output logic [1:0]  smp_out_valid,
  output logic [1:0]  smp_out_first,
  output logic [63:0] smp_out_data,
  input  logic        cod_in_valid,
  input  logic        cod_in_first,
  input  logic [1:0]  cod_in_part,
  input  logic [1:0]  cod_in_data,
  output logic        cod_out_valid,
  output logic        cod_out_first,
  output logic [1:0]  cod_out_part,
  output logic [1:0]  cod_out_data,
  input  logic        cfg_in_valid,
  input  logic [1:0]  cfg_in_part,
  input  logic [2:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [1:0]  cfg_out_part,
  output logic [2:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data,
  input  logic        pk_in_valid,
  input  logic [63:0] pk_in_data,
  output logic        pk_out_valid,
  output logic [63:0] pk_out_data
);

  logic        reset_n;

  logic [31:0] doppler;
  logic [10:0] forward_mask;
  logic [10:0] inverse_mask;
  logic [3:0]  product_shift;
  logic        job_window;
  logic        job_lane;
  logic        job_first;
  logic [5:0]  job_tag;
  logic        sample_accept;
  logic        sample_start;
  logic        code_accept;
  logic        load_start;
  logic        record_load;
  logic [1:0]  record_kind;
  logic        job_done;
  logic        report_busy;

  logic               sample_valid;
  logic [63:0]        sample_word;
  logic               angle_valid;
  logic               angle_upper;
  logic [19:0]        angle;
  logic               rotation_valid;
  logic               rotation_upper;
  logic signed [15:0] rotation_x;
  logic signed [15:0] rotation_y;
  logic               twiddle_request;
  logic [9:0]         twiddle_index;
  logic [3:0]         twiddle_shift;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  logic        source_ping;
  logic        product_mode;
  logic        square_mode;
  logic        butterfly_inverse;
  logic        butterfly_half;
  logic        select_odd;
  logic        write_odd;
  logic [63:0] butterfly_word;
  logic [27:0] magnitude;

  logic        magnitude_clear;
  logic        magnitude_load;
  logic        magnitude_step;
  logic        magnitude_high;
  logic [63:0] magnitude_word;
  logic [31:0] peak;
  logic [10:0] lag;
  logic [42:0] total;

  logic        ping_read;
  logic        ping_write;
  logic [9:0]  ping_address;
  logic [63:0] ping_data;
  logic [63:0] ping_out;
  logic        pong_read;
  logic        pong_write;
  logic [9:0]  pong_address;
  logic [63:0] pong_data;
  logic [63:0] pong_out;
  logic        code_read;
  logic        code_write;
  logic [9:0]  code_address;
  logic [63:0] code_data;
  logic [63:0] code_out;
  logic        mag_read;
  logic        mag_write;
  logic [9:0]  mag_address;
  logic [63:0] mag_data;
  logic [63:0] mag_out;

  // test controls pass through; scan is stitched after placement
  assign test_mode_out = test_mode_in;
  assign scan_en_out = scan_en_in;
  assign scan_out = 8'd0;
  assign rst_out_n = reset_n;

  search_chain u_chain (
    .core_clk      (core_clk),
    .rst_in_n      (rst_in_n),
    .test_mode     (test_mode_in),
    .reset_n       (reset_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_first  (smp_in_first),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_first (smp_out_first),
    .smp_out_data  (smp_out_data),
    .cod_in_valid  (cod_in_valid),
    .cod_in_first  (cod_in_first),
    .cod_in_part   (cod_in_part),
    .cod_in_data   (cod_in_data),
    .cod_out_valid (cod_out_valid),
    .cod_out_first (cod_out_first),
    .cod_out_part  (cod_out_part),
    .cod_out_data  (cod_out_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_part   (cfg_in_part),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_part  (cfg_out_part),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_data  (cfg_out_data)
  );

  search_config u_config (
    .clock         (core_clk),
    .reset_n       (reset_n),
    .part_id       (part_id),
    .cfg_valid     (cfg_out_valid),
    .cfg_part      (cfg_out_part),
    .cfg_addr      (cfg_out_addr),
    .cfg_data      (cfg_out_data),
    .smp_valid     (smp_out_valid),
    .smp_first     (smp_out_first),
    .cod_valid     (cod_out_valid),
    .cod_first     (cod_out_first),
    .cod_part      (cod_out_part),
    .job_done      (job_done),
    .report_busy   (report_busy),
    .doppler       (doppler),
    .forward_mask  (forward_mask),
    .inverse_mask  (inverse_mask),
    .product_shift (product_shift),
    .job_window    (job_window),
    .job_lane      (job_lane),
    .job_first     (job_first),
    .job_tag       (job_tag),
    .sample_accept (sample_accept),
    .sample_start  (sample_start),
    .code_accept   (code_accept),
    .load_start    (load_start),
    .record_load   (record_load),
    .record_kind   (record_kind)
  );

  search_wipeoff u_wipeoff (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .sample_accept  (sample_accept),
    .sample_start   (sample_start),
    .sample_pair    (job_lane ? smp_out_data[63:32] : smp_out_data[31:0]),
    .doppler        (doppler),
    .twiddle_valid  (angle_valid),
    .twiddle_upper  (angle_upper),
    .twiddle_angle  (angle),
    .word_valid     (sample_valid),
    .word           (sample_word),
    .rotation_valid (rotation_valid),
    .rotation_upper (rotation_upper),
    .rotation_x     (rotation_x),
    .rotation_y     (rotation_y)
  );

  search_twiddle u_twiddle (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .request        (twiddle_request),
    .index          (twiddle_index),
    .shift          (twiddle_shift),
    .angle_valid    (angle_valid),
    .angle_upper    (angle_upper),
    .angle          (angle),
    .rotation_valid (rotation_valid),
    .rotation_upper (rotation_upper),
    .rotation_x     (rotation_x),
    .rotation_y     (rotation_y),
    .twiddle_re     (twiddle_re),
    .twiddle_im     (twiddle_im)
  );

  search_sequencer u_sequencer (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .load_start        (load_start),
    .job_window        (job_window),
    .forward_mask      (forward_mask),
    .inverse_mask      (inverse_mask),
    .code_write        (code_accept),
    .code_chips        (cod_out_data),
    .sample_write      (sample_valid),
    .sample_word       (sample_word),
    .butterfly_word    (butterfly_word),
    .magnitude_word    (magnitude_word),
    .job_done          (job_done),
    .twiddle_request   (twiddle_request),
    .twiddle_index     (twiddle_index),
    .twiddle_shift     (twiddle_shift),
    .source_ping       (source_ping),
    .product_mode      (product_mode),
    .square_mode       (square_mode),
    .butterfly_inverse (butterfly_inverse),
    .butterfly_half    (butterfly_half),
    .select_odd        (select_odd),
    .write_odd         (write_odd),
    .magnitude_clear   (magnitude_clear),
    .magnitude_load    (magnitude_load),
    .magnitude_step    (magnitude_step),
    .magnitude_high    (magnitude_high),
    .ping_read         (ping_read),
    .ping_write        (ping_write),
    .ping_address      (ping_address),
    .ping_data         (ping_data),
    .pong_read         (pong_read),
    .pong_write        (pong_write),
    .pong_address      (pong_address),
    .pong_data         (pong_data),
    .code_read         (code_read),
    .code_write_enable (code_write),
    .code_address      (code_address),
    .code_data         (code_data),
    .mag_read          (mag_read),
    .mag_write         (mag_write),
    .mag_address       (mag_address),
    .mag_data          (mag_data)
  );

  search_butterfly u_butterfly (
    .clock         (core_clk),
    .word_in       (source_ping ? ping_out : pong_out),
    .code_word     (code_out),
    .inverse       (butterfly_inverse),
    .product       (product_mode),
    .square        (square_mode),
    .half          (butterfly_half),
    .product_shift (product_shift),
    .select_odd    (select_odd),
    .write_odd     (write_odd),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .word_out      (butterfly_word),
    .magnitude     (magnitude)
  );

  search_magnitude u_magnitude (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .first_window (job_first),
    .magnitude    (magnitude),
    .stored_word  (mag_out),
    .clear        (magnitude_clear),
    .load         (magnitude_load),
    .step         (magnitude_step),
    .step_high    (magnitude_high),
    .sum_word     (magnitude_word),
    .peak         (peak),
    .lag          (lag),
    .total        (total)
  );

  search_report u_report (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .part_id      (part_id),
    .record_load  (record_load),
    .record_kind  (record_kind),
    .record_tag   (job_tag),
    .peak         (peak),
    .lag          (lag),
    .total        (total),
    .pk_in_valid  (pk_in_valid),
    .pk_in_data   (pk_in_data),
    .pk_out_valid (pk_out_valid),
    .pk_out_data  (pk_out_data),
    .busy         (report_busy)
  );

  // memories
  ram_1p_1024x64 u_ram_ping (
    .clock      (core_clk),
    .read       (ping_read),
    .write      (ping_write),
    .address    (ping_address),
    .write_data (ping_data),
    .read_data  (ping_out)
  );

  ram_1p_1024x64 u_ram_pong (
    .clock      (core_clk),
    .read       (pong_read),
    .write      (pong_write),
    .address    (pong_address),
    .write_data (pong_data),
    .read_data  (pong_out)
  );

  ram_1p_1024x64 u_ram_code (
    .clock      (core_clk),
    .read       (code_read),
    .write      (code_write),
    .address    (code_address),
    .write_data (code_data),
    .read_data  (code_out)
  );

  ram_1p_1024x64 u_ram_mag (
    .clock      (core_clk),
    .read       (mag_read),
    .write      (mag_write),
    .address    (mag_address),
    .write_data (mag_data),
    .read_data  (mag_out)
  );

endmodule
