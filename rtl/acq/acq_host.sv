// Host interface: APB slave, bridge to core_clk and register file
module acq_host (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         core_rst_apb_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         regs_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         l5_stopped,
  input  logic         s_stopped,
  input  logic         l5_stop_event,
  input  logic         s_stop_event,
  input  logic         result_waiting,
  input  logic         table_full,
  input  logic [15:0]  l5_windows,
  input  logic [15:0]  s_windows,
  input  logic [31:0]  stamp,
  output logic         irq,
  output logic         ctrl_search,
  output logic         ctrl_l5,
  output logic         ctrl_s,
  output logic         ctrl_cross,
  output logic         ctrl_bump,
  output logic [3:0]   noncoh,
  output logic [10:0]  fwd_shift,
  output logic [10:0]  inv_shift,
  output logic [10:0]  code_shift,
  output logic [3:0]   prod_shift,
  output logic [31:0]  dop_first,
  output logic [31:0]  dop_step,
  output logic [5:0]   bin_count,
  output logic [7:0]   thresh,
  output logic [3:0]   phase_tol,
  output logic [15:0]  sat_enable,
  output logic [15:0]  sat_band,
  output logic [15:0]  sat_mode,
  output logic [95:0]  sat_number,
  output logic [159:0] sat_g2_l5,
  output logic [159:0] sat_g2_s
);

  logic        req;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_error;

  acq_apb u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .core_rst_apb_n (core_rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error)
  );

  acq_bridge u_bridge (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .regs_rst_n (regs_rst_n),
    .req        (req),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error)
  );

  acq_regs u_regs (
    .clk            (core_clk),
    .rst_n          (regs_rst_n),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .bus_error      (bus_error),
    .l5_stopped     (l5_stopped),
    .s_stopped      (s_stopped),
    .l5_stop_event  (l5_stop_event),
    .s_stop_event   (s_stop_event),
    .result_waiting (result_waiting),
    .table_full     (table_full),
    .l5_windows     (l5_windows),
    .s_windows      (s_windows),
    .stamp          (stamp),
    .irq            (irq),
    .ctrl_search    (ctrl_search),
    .ctrl_l5        (ctrl_l5),
    .ctrl_s         (ctrl_s),
    .ctrl_cross     (ctrl_cross),
    .ctrl_bump      (ctrl_bump),
    .noncoh         (noncoh),
    .fwd_shift      (fwd_shift),
    .inv_shift      (inv_shift),
    .code_shift     (code_shift),
    .prod_shift     (prod_shift),
    .dop_first      (dop_first),
    .dop_step       (dop_step),
    .bin_count           (bin_count),
    .thresh         (thresh),
    .phase_tol      (phase_tol),
    .sat_enable     (sat_enable),
    .sat_band       (sat_band),
    .sat_mode       (sat_mode),
    .sat_number     (sat_number),
    .sat_g2_l5      (sat_g2_l5),
    .sat_g2_s       (sat_g2_s)
  );

endmodule
