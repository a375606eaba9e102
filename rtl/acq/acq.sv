// Allegheny-ACQ top: front ends, control units and four search partitions
module acq #(
  parameter int CAND_ENTRIES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        l5_clk,
  input  logic        s_clk,
  input  logic        l5_rst_n,
  input  logic        s_rst_n,
  input  logic [1:0]  l5_i,
  input  logic [1:0]  l5_q,
  input  logic [1:0]  s_i,
  input  logic [1:0]  s_q,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        rs_req,
  output logic [5:0]  rs_req_id,
  output logic        rs_req_band,
  output logic [1:0]  rs_req_tag,
  input  logic        rs_valid,
  output logic        rs_ready,
  input  logic        rs_first,
  input  logic [1:0]  rs_tag,
  input  logic [7:0]  rs_chip,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic apb_clock;
  logic l5_clock;
  logic s_clock;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic l5_rst_sync_n;
  logic s_rst_sync_n;
  logic l5_rst_core_n;
  logic s_rst_core_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  acq_resets u_resets (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .l5_clk          (l5_clk),
    .s_clk           (s_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .l5_rst_n        (l5_rst_n),
    .s_rst_n         (s_rst_n),
    .test_mode       (test_mode),
    .apb_clock       (apb_clock),
    .l5_clock        (l5_clock),
    .s_clock         (s_clock),
    .core_rst_sync_n (core_rst_sync_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .l5_rst_sync_n   (l5_rst_sync_n),
    .s_rst_sync_n    (s_rst_sync_n),
    .l5_rst_core_n   (l5_rst_core_n),
    .s_rst_core_n    (s_rst_core_n),
    .core_rst_apb_n  (core_rst_apb_n),
    .apb_rst_core_n  (apb_rst_core_n)
  );

  // stamp counter
  logic [31:0] stamp;

  acq_stamp u_stamp (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .stamp (stamp)
  );

  // registers
  logic [4:0]        ctrl;
  logic [3:0]        noncoh;
  logic [10:0]       fwd_shift;
  logic [10:0]       inv_shift;
  logic [10:0]       code_shift;
  logic [3:0]        prod_shift;
  logic [31:0]       dop_first;
  logic [31:0]       dop_step;
  logic [5:0]        bin_count;
  logic [7:0]        thresh;
  logic [3:0]        phase_tol;
  logic [15:0]       sat_enable;
  logic [15:0]       sat_home;
  logic [15:0]       sat_mode;
  logic [15:0][5:0]  sat_number;
  logic [15:0][9:0]  sat_g2_l5;
  logic [15:0][9:0]  sat_g2_s;
  logic [1:0]        band_stopped;
  logic [1:0]        stop_event;
  logic [1:0][15:0]  windows;
  logic              table_full;

  acq_host u_host (
    .apb_clk        (apb_clock),
    .apb_rst_n      (apb_rst_sync_n),
    .core_rst_apb_n (core_rst_apb_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .regs_rst_n     (apb_rst_core_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .l5_stopped     (band_stopped[0]),
    .s_stopped      (band_stopped[1]),
    .l5_stop_event  (stop_event[0]),
    .s_stop_event   (stop_event[1]),
    .result_waiting (res_valid),
    .table_full     (table_full),
    .l5_windows     (windows[0]),
    .s_windows      (windows[1]),
    .stamp          (stamp),
    .irq            (irq),
    .ctrl_search    (ctrl[0]),
    .ctrl_l5        (ctrl[1]),
    .ctrl_s         (ctrl[2]),
    .ctrl_cross     (ctrl[3]),
    .ctrl_bump      (ctrl[4]),
    .noncoh         (noncoh),
    .fwd_shift      (fwd_shift),
    .inv_shift      (inv_shift),
    .code_shift     (code_shift),
    .prod_shift     (prod_shift),
    .dop_first      (dop_first),
    .dop_step       (dop_step),
    .bin_count      (bin_count),
    .thresh         (thresh),
    .phase_tol      (phase_tol),
    .sat_enable     (sat_enable),
    .sat_band       (sat_home),
    .sat_mode       (sat_mode),
    .sat_number     (sat_number),
    .sat_g2_l5      (sat_g2_l5),
    .sat_g2_s       (sat_g2_s)
  );

  // band front ends, lane 0 L5 and lane 1 S
  logic [1:0]        window_want;
  logic [1:0]        window_mode;
  logic [1:0]        window_taken;
  logic [1:0][31:0]  window_stamp;
  logic [1:0]        smp_valid;
  logic [1:0]        smp_first;
  logic [1:0][31:0]  smp_data;
  logic [1:0][10:0]  ptr_gray;
  logic [1:0]        raw_req;
  logic [10:0]       raw_addr;
  logic [1:0]        raw_ready;
  logic [1:0]        raw_valid;
  logic [1:0][31:0]  raw_data;

  acq_band u_band_l5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .band_clk        (l5_clock),
    .band_rst_n      (l5_rst_sync_n),
    .band_rst_core_n (l5_rst_core_n),
    .band_i          (l5_i),
    .band_q          (l5_q),
    .stamp           (stamp),
    .win_req         (window_want[0]),
    .win_mode        ({1'b0, window_mode[0]}),
    .win_done        (window_taken[0]),
    .win_stamp       (window_stamp[0]),
    .win_taken_mode  (),
    .smp_valid       (smp_valid[0]),
    .smp_first       (smp_first[0]),
    .smp_data        (smp_data[0]),
    .stopped         (band_stopped[0]),
    .stop_event      (stop_event[0]),
    .windows         (windows[0]),
    .ptr_gray        (ptr_gray[0]),
    .raw_req         (raw_req[0]),
    .raw_addr        (raw_addr),
    .raw_ready       (raw_ready[0]),
    .raw_valid       (raw_valid[0]),
    .raw_data        (raw_data[0])
  );

  acq_band u_band_s (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .band_clk        (s_clock),
    .band_rst_n      (s_rst_sync_n),
    .band_rst_core_n (s_rst_core_n),
    .band_i          (s_i),
    .band_q          (s_q),
    .stamp           (stamp),
    .win_req         (window_want[1]),
    .win_mode        ({1'b0, window_mode[1]}),
    .win_done        (window_taken[1]),
    .win_stamp       (window_stamp[1]),
    .win_taken_mode  (),
    .smp_valid       (smp_valid[1]),
    .smp_first       (smp_first[1]),
    .smp_data        (smp_data[1]),
    .stopped         (band_stopped[1]),
    .stop_event      (stop_event[1]),
    .windows         (windows[1]),
    .ptr_gray        (ptr_gray[1]),
    .raw_req         (raw_req[1]),
    .raw_addr        (raw_addr),
    .raw_ready       (raw_ready[1]),
    .raw_valid       (raw_valid[1]),
    .raw_data        (raw_data[1])
  );

  // code generator
  logic       code_valid;
  logic       code_ready;
  logic [5:0] code_sat;
  logic       code_band;
  logic       code_mode;
  logic       code_keep;
  logic [9:0] code_g2;
  logic [1:0] code_part;
  logic       cod_valid;
  logic       cod_first;
  logic [1:0] cod_part;
  logic [1:0] cod_data;
  logic       store_hold;
  logic       store_kept;
  logic [6:0] store_address;
  logic [7:0] store_byte;

  acq_codegen u_codegen (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .code_req_valid  (code_valid),
    .code_req_ready  (code_ready),
    .code_restricted (code_mode),
    .code_keep       (code_keep),
    .code_g2         (code_g2),
    .code_sat        (code_sat),
    .code_band       (code_band),
    .code_part       (code_part),
    .cod_valid       (cod_valid),
    .cod_first       (cod_first),
    .cod_part        (cod_part),
    .cod_data        (cod_data),
    .rs_req          (rs_req),
    .rs_req_id       (rs_req_id),
    .rs_req_band     (rs_req_band),
    .rs_req_tag      (rs_req_tag),
    .rs_ready        (rs_ready),
    .rs_valid        (rs_valid),
    .rs_first        (rs_first),
    .rs_tag          (rs_tag),
    .rs_chip         (rs_chip),
    .store_hold      (store_hold),
    .store_kept      (store_kept),
    .store_address   (store_address),
    .store_byte      (store_byte)
  );

  // scheduler
  logic                    cfg_valid;
  logic [1:0]              cfg_part;
  logic [2:0]              cfg_addr;
  logic [31:0]             cfg_data;
  logic                    pk_valid;
  logic [63:0]             pk_data;
  logic [3:0]              band_epoch;
  logic                    free_valid;
  logic [4:0]              free_entry;
  logic [15:0]             sat_busy;
  logic                    reserve;
  logic [4:0]              reserve_entry;
  logic [1:0]              reserve_slot;
  logic [3:0]              reserve_k;
  logic [5:0]              reserve_sat;
  logic                    reserve_band;
  logic                    reserve_mode;
  logic                    reserve_single;
  logic [3:0][31:0]        slot_first;
  logic [3:0][31:0]        slot_step;
  logic                    slot_release;
  logic [1:0]              slot_release_index;
  logic                    peak_valid;
  logic [CAND_ENTRIES-1:0] peak_select;
  logic [1:0]              peak_slot;
  logic [5:0]              peak_bin;
  logic [23:0]             peak_mag;
  logic [10:0]             peak_lag;
  logic [18:0]             peak_mean;
  logic [31:0]             peak_stamp;
  logic [1:0]              peak_epoch;
  logic                    peak_last;
  logic                    job_request;
  logic [4:0]              job_entry;
  logic [1:0]              job_gen;
  logic [1:0]              job_index;
  logic                    job_band;
  logic                    job_mode;
  logic [5:0]              job_sat;
  logic [3:0]              job_k;
  logic [31:0]             job_base;
  logic                    check_active;
  logic                    job_accept;
  logic                    result_valid;
  logic [4:0]              result_entry;
  logic [1:0]              result_gen;
  logic [1:0]              result_index;
  logic                    bump_request;
  logic [5:0]              bump_sat;
  logic                    bump_band;
  logic                    bump_grant;

  acq_scheduler #(
    .CAND_ENTRIES (CAND_ENTRIES)
  ) u_scheduler (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .ctrl               (ctrl),
    .noncoh             (noncoh),
    .fwd_shift          (fwd_shift),
    .inv_shift          (inv_shift),
    .code_shift         (code_shift),
    .prod_shift         (prod_shift),
    .dop_first          (dop_first),
    .dop_step           (dop_step),
    .sweep_bins         (bin_count),
    .sat_enable         (sat_enable),
    .sat_home           (sat_home),
    .sat_mode           (sat_mode),
    .sat_number         (sat_number),
    .sat_g2_l5          (sat_g2_l5),
    .sat_g2_s           (sat_g2_s),
    .band_stopped       (band_stopped),
    .band_epoch         (band_epoch),
    .window_taken       (window_taken),
    .window_first       (smp_valid & smp_first),
    .window_stamp       (window_stamp),
    .window_want        (window_want),
    .window_mode        (window_mode),
    .cfg_valid          (cfg_valid),
    .cfg_part           (cfg_part),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .code_valid         (code_valid),
    .code_ready         (code_ready),
    .code_sat           (code_sat),
    .code_band          (code_band),
    .code_mode          (code_mode),
    .code_keep          (code_keep),
    .code_g2            (code_g2),
    .code_part          (code_part),
    .pk_valid           (pk_valid),
    .pk_data            (pk_data),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .sat_busy           (sat_busy),
    .reserve            (reserve),
    .reserve_entry      (reserve_entry),
    .reserve_slot       (reserve_slot),
    .reserve_k          (reserve_k),
    .reserve_sat        (reserve_sat),
    .reserve_band       (reserve_band),
    .reserve_mode       (reserve_mode),
    .reserve_single     (reserve_single),
    .slot_first         (slot_first),
    .slot_step          (slot_step),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .peak_valid         (peak_valid),
    .peak_select        (peak_select),
    .peak_slot          (peak_slot),
    .peak_bin           (peak_bin),
    .peak_mag           (peak_mag),
    .peak_lag           (peak_lag),
    .peak_mean          (peak_mean),
    .peak_stamp         (peak_stamp),
    .peak_epoch         (peak_epoch),
    .peak_last          (peak_last),
    .job_request        (job_request),
    .job_entry          (job_entry),
    .job_gen            (job_gen),
    .job_index          (job_index),
    .job_band           (job_band),
    .job_mode           (job_mode),
    .job_sat            (job_sat),
    .job_k              (job_k),
    .job_base           (job_base),
    .check_active       (check_active),
    .check_entry        (job_entry),
    .check_gen          (job_gen),
    .job_accept         (job_accept),
    .result_valid       (result_valid),
    .result_entry       (result_entry),
    .result_gen         (result_gen),
    .result_index       (result_index),
    .bump_request       (bump_request),
    .bump_sat           (bump_sat),
    .bump_band          (bump_band),
    .bump_grant         (bump_grant)
  );

  // candidate table
  logic        test_start;
  logic        check_start;
  logic        send_start;
  logic        read_valid;
  logic [1:0]  read_beat;
  logic [4:0]  read_entry;
  logic [31:0] read_word;
  logic        test_ready;
  logic        check_ready;
  logic        send_ready;
  logic        test_done;
  logic [4:0]  test_done_entry;
  logic [1:0]  test_done_gen;
  logic        test_pass;
  logic [10:0] test_lag;
  logic        check_done;
  logic [4:0]  check_done_entry;
  logic [1:0]  check_done_gen;
  logic        check_pass;
  logic        send_done;
  logic [4:0]  send_done_entry;
  logic [1:0]  send_done_gen;

  acq_table #(
    .CAND_ENTRIES (CAND_ENTRIES)
  ) u_table (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .ctrl               (ctrl),
    .thresh             (thresh),
    .band_stopped       (band_stopped),
    .band_epoch         (band_epoch),
    .reserve            (reserve),
    .reserve_entry      (reserve_entry),
    .reserve_slot       (reserve_slot),
    .reserve_k          (reserve_k),
    .reserve_sat        (reserve_sat),
    .reserve_band       (reserve_band),
    .reserve_mode       (reserve_mode),
    .reserve_single     (reserve_single),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .sat_busy           (sat_busy),
    .table_full         (table_full),
    .slot_first         (slot_first),
    .slot_step          (slot_step),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .peak_valid         (peak_valid),
    .peak_select        (peak_select),
    .peak_slot          (peak_slot),
    .peak_bin           (peak_bin),
    .peak_mag           (peak_mag),
    .peak_lag           (peak_lag),
    .peak_mean          (peak_mean),
    .peak_stamp         (peak_stamp),
    .peak_epoch         (peak_epoch),
    .peak_last          (peak_last),
    .test_start         (test_start),
    .check_start        (check_start),
    .send_start         (send_start),
    .read_valid         (read_valid),
    .read_beat          (read_beat),
    .read_entry         (read_entry),
    .read_word          (read_word),
    .test_ready         (test_ready),
    .check_ready        (check_ready),
    .send_ready         (send_ready),
    .test_done          (test_done),
    .test_done_entry    (test_done_entry),
    .test_done_gen      (test_done_gen),
    .test_pass          (test_pass),
    .test_lag           (test_lag),
    .check_done         (check_done),
    .check_done_entry   (check_done_entry),
    .check_done_gen     (check_done_gen),
    .check_pass         (check_pass),
    .send_done          (send_done),
    .send_done_entry    (send_done_entry),
    .send_done_gen      (send_done_gen)
  );

  // validation
  acq_bumpjump u_bumpjump (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .band_enable     (ctrl[2:1]),
    .band_stopped    (band_stopped),
    .test_ready      (test_ready),
    .test_start      (test_start),
    .read_valid      (read_valid),
    .read_beat       (read_beat),
    .read_entry      (read_entry),
    .read_word       (read_word),
    .test_done       (test_done),
    .test_done_entry (test_done_entry),
    .test_done_gen   (test_done_gen),
    .test_pass       (test_pass),
    .test_lag        (test_lag),
    .code_request    (bump_request),
    .code_sat        (bump_sat),
    .code_band       (bump_band),
    .code_grant      (bump_grant),
    .store_hold      (store_hold),
    .store_kept      (store_kept),
    .store_address   (store_address),
    .store_byte      (store_byte),
    .ptr_gray        (ptr_gray),
    .raw_req         (raw_req),
    .raw_addr        (raw_addr),
    .raw_ready       (raw_ready),
    .raw_valid       (raw_valid),
    .raw_data        (raw_data)
  );

  acq_crossband u_crossband (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .thresh           (thresh),
    .phase_tol        (phase_tol),
    .band_enable      (ctrl[2:1]),
    .band_stopped     (band_stopped),
    .check_ready      (check_ready),
    .check_start      (check_start),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .read_entry       (read_entry),
    .read_word        (read_word),
    .check_done       (check_done),
    .check_done_entry (check_done_entry),
    .check_done_gen   (check_done_gen),
    .check_pass       (check_pass),
    .job_request      (job_request),
    .job_entry        (job_entry),
    .job_gen          (job_gen),
    .job_index        (job_index),
    .job_band         (job_band),
    .job_mode         (job_mode),
    .job_sat          (job_sat),
    .job_k            (job_k),
    .job_base         (job_base),
    .job_accept       (job_accept),
    .active           (check_active),
    .result_valid     (result_valid),
    .result_entry     (result_entry),
    .result_gen       (result_gen),
    .result_index     (result_index),
    .result_mag       (peak_mag),
    .result_lag       (peak_lag),
    .result_mean      (peak_mean),
    .result_stamp     (peak_stamp)
  );

  // result port
  acq_result u_result (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stamp           (stamp),
    .send_ready      (send_ready),
    .send_start      (send_start),
    .read_valid      (read_valid),
    .read_beat       (read_beat),
    .read_entry      (read_entry),
    .read_word       (read_word),
    .send_done       (send_done),
    .send_done_entry (send_done_entry),
    .send_done_gen   (send_done_gen),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // search partitions, west to east; peaks run west
  logic [4:0]       rst_chain;
  logic [4:0]       test_mode_chain;
  logic [4:0]       scan_en_chain;
  logic [4:0][7:0]  scan_chain;
  logic [4:0][1:0]  smp_valid_chain;
  logic [4:0][1:0]  smp_first_chain;
  logic [4:0][63:0] smp_data_chain;
  logic [4:0]       cod_valid_chain;
  logic [4:0]       cod_first_chain;
  logic [4:0][1:0]  cod_part_chain;
  logic [4:0][1:0]  cod_data_chain;
  logic [4:0]       cfg_valid_chain;
  logic [4:0][1:0]  cfg_part_chain;
  logic [4:0][2:0]  cfg_addr_chain;
  logic [4:0][31:0] cfg_data_chain;
  logic [4:0]       pk_valid_chain;
  logic [4:0][63:0] pk_data_chain;

  assign rst_chain[0] = core_rst_sync_n;
  assign test_mode_chain[0] = test_mode;
  assign scan_en_chain[0] = scan_en;
  assign scan_chain[0] = scan_in;
  assign smp_valid_chain[0] = smp_valid;
  assign smp_first_chain[0] = smp_first;
  assign smp_data_chain[0] = {smp_data[1], smp_data[0]};
  assign cod_valid_chain[0] = cod_valid;
  assign cod_first_chain[0] = cod_first;
  assign cod_part_chain[0] = cod_part;
  assign cod_data_chain[0] = cod_data;
  assign cfg_valid_chain[0] = cfg_valid;
  assign cfg_part_chain[0] = cfg_part;
  assign cfg_addr_chain[0] = cfg_addr;
  assign cfg_data_chain[0] = cfg_data;
  assign pk_valid_chain[4] = 1'b0;
  assign pk_data_chain[4] = '0;
  assign pk_valid = pk_valid_chain[0];
  assign pk_data = pk_data_chain[0];
  assign scan_out = scan_chain[4];

  search u_search_0 (
    .core_clk      (core_clk),
    .rst_in_n      (rst_chain[0]),
    .rst_out_n     (rst_chain[1]),
    .test_mode_in  (test_mode_chain[0]),
    .test_mode_out (test_mode_chain[1]),
    .scan_en_in    (scan_en_chain[0]),
    .scan_en_out   (scan_en_chain[1]),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .part_id       (2'd0),
    .smp_in_valid  (smp_valid_chain[0]),
    .smp_in_first  (smp_first_chain[0]),
    .smp_in_data   (smp_data_chain[0]),
    .smp_out_valid (smp_valid_chain[1]),
    .smp_out_first (smp_first_chain[1]),
    .smp_out_data  (smp_data_chain[1]),
    .cod_in_valid  (cod_valid_chain[0]),
    .cod_in_first  (cod_first_chain[0]),
    .cod_in_part   (cod_part_chain[0]),
    .cod_in_data   (cod_data_chain[0]),
    .cod_out_valid (cod_valid_chain[1]),
    .cod_out_first (cod_first_chain[1]),
    .cod_out_part  (cod_part_chain[1]),
    .cod_out_data  (cod_data_chain[1]),
    .cfg_in_valid  (cfg_valid_chain[0]),
    .cfg_in_part   (cfg_part_chain[0]),
    .cfg_in_addr   (cfg_addr_chain[0]),
    .cfg_in_data   (cfg_data_chain[0]),
    .cfg_out_valid (cfg_valid_chain[1]),
    .cfg_out_part  (cfg_part_chain[1]),
    .cfg_out_addr  (cfg_addr_chain[1]),
    .cfg_out_data  (cfg_data_chain[1]),
    .pk_in_valid   (pk_valid_chain[1]),
    .pk_in_data    (pk_data_chain[1]),
    .pk_out_valid  (pk_valid_chain[0]),
    .pk_out_data   (pk_data_chain[0])
  );

  search u_search_1 (
    .core_clk      (core_clk),
    .rst_in_n      (rst_chain[1]),
    .rst_out_n     (rst_chain[2]),
    .test_mode_in  (test_mode_chain[1]),
    .test_mode_out (test_mode_chain[2]),
    .scan_en_in    (scan_en_chain[1]),
    .scan_en_out   (scan_en_chain[2]),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .part_id       (2'd1),
    .smp_in_valid  (smp_valid_chain[1]),
    .smp_in_first  (smp_first_chain[1]),
    .smp_in_data   (smp_data_chain[1]),
    .smp_out_valid (smp_valid_chain[2]),
    .smp_out_first (smp_first_chain[2]),
    .smp_out_data  (smp_data_chain[2]),
    .cod_in_valid  (cod_valid_chain[1]),
    .cod_in_first  (cod_first_chain[1]),
    .cod_in_part   (cod_part_chain[1]),
    .cod_in_data   (cod_data_chain[1]),
    .cod_out_valid (cod_valid_chain[2]),
    .cod_out_first (cod_first_chain[2]),
    .cod_out_part  (cod_part_chain[2]),
    .cod_out_data  (cod_data_chain[2]),
    .cfg_in_valid  (cfg_valid_chain[1]),
    .cfg_in_part   (cfg_part_chain[1]),
    .cfg_in_addr   (cfg_addr_chain[1]),
    .cfg_in_data   (cfg_data_chain[1]),
    .cfg_out_valid (cfg_valid_chain[2]),
    .cfg_out_part  (cfg_part_chain[2]),
    .cfg_out_addr  (cfg_addr_chain[2]),
    .cfg_out_data  (cfg_data_chain[2]),
    .pk_in_valid   (pk_valid_chain[2]),
    .pk_in_data    (pk_data_chain[2]),
    .pk_out_valid  (pk_valid_chain[1]),
    .pk_out_data   (pk_data_chain[1])
  );

  search u_search_2 (
    .core_clk      (core_clk),
    .rst_in_n      (rst_chain[2]),
    .rst_out_n     (rst_chain[3]),
    .test_mode_in  (test_mode_chain[2]),
    .test_mode_out (test_mode_chain[3]),
    .scan_en_in    (scan_en_chain[2]),
    .scan_en_out   (scan_en_chain[3]),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .part_id       (2'd2),
    .smp_in_valid  (smp_valid_chain[2]),
    .smp_in_first  (smp_first_chain[2]),
    .smp_in_data   (smp_data_chain[2]),
    .smp_out_valid (smp_valid_chain[3]),
    .smp_out_first (smp_first_chain[3]),
    .smp_out_data  (smp_data_chain[3]),
    .cod_in_valid  (cod_valid_chain[2]),
    .cod_in_first  (cod_first_chain[2]),
    .cod_in_part   (cod_part_chain[2]),
    .cod_in_data   (cod_data_chain[2]),
    .cod_out_valid (cod_valid_chain[3]),
    .cod_out_first (cod_first_chain[3]),
    .cod_out_part  (cod_part_chain[3]),
    .cod_out_data  (cod_data_chain[3]),
    .cfg_in_valid  (cfg_valid_chain[2]),
    .cfg_in_part   (cfg_part_chain[2]),
    .cfg_in_addr   (cfg_addr_chain[2]),
    .cfg_in_data   (cfg_data_chain[2]),
    .cfg_out_valid (cfg_valid_chain[3]),
    .cfg_out_part  (cfg_part_chain[3]),
    .cfg_out_addr  (cfg_addr_chain[3]),
    .cfg_out_data  (cfg_data_chain[3]),
    .pk_in_valid   (pk_valid_chain[3]),
    .pk_in_data    (pk_data_chain[3]),
    .pk_out_valid  (pk_valid_chain[2]),
    .pk_out_data   (pk_data_chain[2])
  );

  search u_search_3 (
    .core_clk      (core_clk),
    .rst_in_n      (rst_chain[3]),
    .rst_out_n     (rst_chain[4]),
    .test_mode_in  (test_mode_chain[3]),
    .test_mode_out (test_mode_chain[4]),
    .scan_en_in    (scan_en_chain[3]),
    .scan_en_out   (scan_en_chain[4]),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .part_id       (2'd3),
    .smp_in_valid  (smp_valid_chain[3]),
    .smp_in_first  (smp_first_chain[3]),
    .smp_in_data   (smp_data_chain[3]),
    .smp_out_valid (smp_valid_chain[4]),
    .smp_out_first (smp_first_chain[4]),
    .smp_out_data  (smp_data_chain[4]),
    .cod_in_valid  (cod_valid_chain[3]),
    .cod_in_first  (cod_first_chain[3]),
    .cod_in_part   (cod_part_chain[3]),
    .cod_in_data   (cod_data_chain[3]),
    .cod_out_valid (cod_valid_chain[4]),
    .cod_out_first (cod_first_chain[4]),
    .cod_out_part  (cod_part_chain[4]),
    .cod_out_data  (cod_data_chain[4]),
    .cfg_in_valid  (cfg_valid_chain[3]),
    .cfg_in_part   (cfg_part_chain[3]),
    .cfg_in_addr   (cfg_addr_chain[3]),
    .cfg_in_data   (cfg_data_chain[3]),
    .cfg_out_valid (cfg_valid_chain[4]),
    .cfg_out_part  (cfg_part_chain[4]),
    .cfg_out_addr  (cfg_addr_chain[4]),
    .cfg_out_data  (cfg_data_chain[4]),
    .pk_in_valid   (pk_valid_chain[4]),
    .pk_in_data    (pk_data_chain[4]),
    .pk_out_valid  (pk_valid_chain[3]),
    .pk_out_data   (pk_data_chain[3])
  );

endmodule
