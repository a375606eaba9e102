// One band's front end: capture, ring, pointer synchronizer, watchdog and decimator
module acq_band (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        band_clk,
  input  logic        band_rst_n,
  input  logic        band_rst_core_n,
  input  logic [1:0]  band_i,
  input  logic [1:0]  band_q,
  input  logic [31:0] stamp,
  input  logic        win_req,
  input  logic [1:0]  win_mode,
  output logic        win_done,
  output logic [31:0] win_stamp,
  output logic [1:0]  win_taken_mode,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [31:0] smp_data,
  output logic        stopped,
  output logic        stop_event,
  output logic [15:0] windows,
  output logic [10:0] ptr_gray,
  input  logic        raw_req,
  input  logic [10:0] raw_addr,
  output logic        raw_ready,
  output logic        raw_valid,
  output logic [31:0] raw_data
);

  logic        wr_en_even;
  logic        wr_en_odd;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [10:0] wr_gray;
  logic        rd_en_even;
  logic        rd_en_odd;
  logic [9:0]  rd_addr;
  logic [31:0] rd_data_even;
  logic [31:0] rd_data_odd;
  logic        ptr_ignore;
  logic        band_reset;
  logic        complete_full;
  logic        complete_half;
  logic        complete_upper;

  acq_capture u_capture (
    .clk        (band_clk),
    .rst_n      (band_rst_n),
    .band_i     (band_i),
    .band_q     (band_q),
    .wr_en_even (wr_en_even),
    .wr_en_odd  (wr_en_odd),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_gray    (wr_gray)
  );

  acq_ring u_ring (
    .wr_clk       (band_clk),
    .wr_en_even   (wr_en_even),
    .wr_en_odd    (wr_en_odd),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_clk       (core_clk),
    .rd_en_even   (rd_en_even),
    .rd_en_odd    (rd_en_odd),
    .rd_addr      (rd_addr),
    .rd_data_even (rd_data_even),
    .rd_data_odd  (rd_data_odd)
  );

  acq_pointer_sync u_pointer_sync (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .band_rst_core_n (band_rst_core_n),
    .wr_gray         (wr_gray),
    .ptr_gray        (ptr_gray),
    .ptr_ignore      (ptr_ignore),
    .band_reset      (band_reset)
  );

  acq_watchdog u_watchdog (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .band_reset      (band_reset),
    .ptr_gray        (ptr_gray),
    .ptr_ignore      (ptr_ignore),
    .complete_full   (complete_full),
    .complete_half   (complete_half),
    .complete_upper  (complete_upper),
    .stopped         (stopped),
    .stop_event      (stop_event),
    .windows         (windows)
  );

  acq_decimator u_decimator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .complete_full  (complete_full),
    .complete_half  (complete_half),
    .complete_upper (complete_upper),
    .stamp          (stamp),
    .win_req        (win_req),
    .win_mode       (win_mode),
    .win_done       (win_done),
    .win_stamp      (win_stamp),
    .win_taken_mode (win_taken_mode),
    .rd_en_even     (rd_en_even),
    .rd_en_odd      (rd_en_odd),
    .rd_addr        (rd_addr),
    .rd_data_even   (rd_data_even),
    .rd_data_odd    (rd_data_odd),
    .raw_req        (raw_req),
    .raw_addr       (raw_addr),
    .raw_ready      (raw_ready),
    .raw_valid      (raw_valid),
    .raw_data       (raw_data),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data)
  );

endmodule
