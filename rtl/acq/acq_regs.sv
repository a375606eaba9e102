// Register file in core_clk, written and read through the bridge and cleared by the APB reset
module acq_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_write,
  input  logic [9:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,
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

  localparam logic [31:0] ID_VALUE = 32'h4143_5131;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDR_NONCOH = 10'h004;
  localparam logic [9:0] ADDR_FWD_SHIFT = 10'h005;
  localparam logic [9:0] ADDR_INV_SHIFT = 10'h006;
  localparam logic [9:0] ADDR_CODE_SHIFT = 10'h007;
  localparam logic [9:0] ADDR_PROD_SHIFT = 10'h008;
  localparam logic [9:0] ADDR_DOP_FIRST = 10'h009;
  localparam logic [9:0] ADDR_DOP_STEP = 10'h00A;
  localparam logic [9:0] ADDR_BINS = 10'h00B;
  localparam logic [9:0] ADDR_THRESH = 10'h00C;
  localparam logic [9:0] ADDR_PHASE_TOL = 10'h00D;
  localparam logic [9:0] ADDR_WINDOWS = 10'h00E;
  localparam logic [9:0] ADDR_STAMP = 10'h00F;

  logic [4:0]  ctrl;
  logic        file_up;
  logic        apb_reset_seen;
  logic [1:0]  stop_events;
  logic [2:0]  irq_enable;
  logic        sat_space;
  logic [3:0]  sat_index;
  logic [31:0] sat_cfg_value;
  logic [31:0] sat_g2_value;

  assign ctrl_search = ctrl[0];
  assign ctrl_l5 = ctrl[1];
  assign ctrl_s = ctrl[2];
  assign ctrl_cross = ctrl[3];
  assign ctrl_bump = ctrl[4];

  // Satellite table at 0x100 + 8k
  assign sat_space = (bus_addr[9:5] == 5'b00010);
  assign sat_index = bus_addr[4:1];

  // APB reset at a clock edge
  // The APB reset reaches only file_up's clear pin, and the configuration sees its assertion
  // through two more flops. These have no reset, because a core reset must leave the
  // configuration as it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_up <= 1'b0;
    end else begin
      file_up <= 1'b1;
    end
  end

  sync_2ff u_reset_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~file_up),
    .q     (apb_reset_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (bus_write && bus_addr == ADDR_IRQ_EN) begin
      irq_enable <= bus_wdata[4:2];
    end
  end

  // Configuration
  // The APB reset asserts at any point of a core cycle, and the scheduler, table and
  // validation units take their next state from these registers, so the registers clear
  // at a clock edge while the reset is seen, two edges after it asserts. The first write
  // after the release comes after apb_reset_seen falls, because the bridge's request passes
  // a two-flop synchronizer that the same reset clears.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      ctrl <= '0;
      noncoh <= '0;
      fwd_shift <= 11'h555;
      inv_shift <= 11'h555;
      code_shift <= 11'h7FF;
      prod_shift <= 4'd9;
      dop_first <= '0;
      dop_step <= '0;
      bin_count <= '0;
      thresh <= 8'd160;
      phase_tol <= 4'd2;
    end else if (bus_write) begin
      case (bus_addr)
        ADDR_CTRL: ctrl <= bus_wdata[4:0];
        ADDR_NONCOH: noncoh <= bus_wdata[3:0];
        ADDR_FWD_SHIFT: fwd_shift <= bus_wdata[10:0];
        ADDR_INV_SHIFT: inv_shift <= bus_wdata[10:0];
        ADDR_CODE_SHIFT: code_shift <= bus_wdata[10:0];
        ADDR_PROD_SHIFT: prod_shift <= bus_wdata[3:0];
        ADDR_DOP_FIRST: dop_first <= bus_wdata;
        ADDR_DOP_STEP: dop_step <= bus_wdata;
        ADDR_BINS: bin_count <= bus_wdata[5:0];
        ADDR_THRESH: thresh <= bus_wdata[7:0];
        ADDR_PHASE_TOL: phase_tol <= bus_wdata[3:0];
        default: ;
      endcase
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_sat
    always_ff @(posedge clk) begin
      if (apb_reset_seen) begin
        sat_enable[k] <= 1'b0;
        sat_band[k] <= 1'b0;
        sat_mode[k] <= 1'b0;
        sat_number[6*k +: 6] <= '0;
        sat_g2_l5[10*k +: 10] <= '0;
        sat_g2_s[10*k +: 10] <= '0;
      end else if (bus_write && sat_space && sat_index == k) begin
        if (!bus_addr[0]) begin
          sat_enable[k] <= bus_wdata[0];
          sat_band[k] <= bus_wdata[1];
          sat_mode[k] <= bus_wdata[2];
          sat_number[6*k +: 6] <= bus_wdata[13:8];
        end else begin
          sat_g2_l5[10*k +: 10] <= bus_wdata[9:0];
          sat_g2_s[10*k +: 10] <= bus_wdata[25:16];
        end
      end
    end
  end

  // Stop events, write one to clear; a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_events <= '0;
    end else begin
      if (bus_write && bus_addr == ADDR_STATUS) begin
        stop_events <= (stop_events & ~bus_wdata[3:2]) | {s_stop_event, l5_stop_event};
      end else begin
        stop_events <= stop_events | {s_stop_event, l5_stop_event};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({result_waiting, stop_events} & irq_enable);
    end
  end

  // Reads
  assign sat_cfg_value = {18'd0, sat_number[6*sat_index +: 6], 5'd0, sat_mode[sat_index],
                          sat_band[sat_index], sat_enable[sat_index]};
  assign sat_g2_value = {6'd0, sat_g2_s[10*sat_index +: 10], 6'd0, sat_g2_l5[10*sat_index +: 10]};

  always_comb begin
    bus_rdata = '0;
    bus_error = 1'b0;
    if (sat_space) begin
      bus_rdata = bus_addr[0] ? sat_g2_value : sat_cfg_value;
    end else begin
      case (bus_addr)
        ADDR_ID: bus_rdata = ID_VALUE;
        ADDR_CTRL: bus_rdata = {27'd0, ctrl};
        ADDR_STATUS: bus_rdata = {26'd0, table_full, result_waiting, stop_events, s_stopped, l5_stopped};
        ADDR_IRQ_EN: bus_rdata = {27'd0, irq_enable, 2'd0};
        ADDR_NONCOH: bus_rdata = {28'd0, noncoh};
        ADDR_FWD_SHIFT: bus_rdata = {21'd0, fwd_shift};
        ADDR_INV_SHIFT: bus_rdata = {21'd0, inv_shift};
        ADDR_CODE_SHIFT: bus_rdata = {21'd0, code_shift};
        ADDR_PROD_SHIFT: bus_rdata = {28'd0, prod_shift};
        ADDR_DOP_FIRST: bus_rdata = dop_first;
        ADDR_DOP_STEP: bus_rdata = dop_step;
        ADDR_BINS: bus_rdata = {26'd0, bin_count};
        ADDR_THRESH: bus_rdata = {24'd0, thresh};
        ADDR_PHASE_TOL: bus_rdata = {28'd0, phase_tol};
        ADDR_WINDOWS: bus_rdata = {s_windows, l5_windows};
        ADDR_STAMP: bus_rdata = stamp;
        default: bus_error = 1'b1;
      endcase
    end
  end

endmodule
