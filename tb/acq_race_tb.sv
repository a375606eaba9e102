// Reset assertions against the core clock, with the race of unequal paths emulated inside the top
`timescale 1ns / 1ps

module acq_race_tb;
  import acq_tb_pkg::*;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  wire l5_clk;
  wire s_clk;
  logic l5_rst_n;
  logic s_rst_n;
  wire [1:0] l5_i;
  wire [1:0] l5_q;
  wire [1:0] s_i;
  wire [1:0] s_q;
  wire res_valid;
  wire res_ready;
  wire [63:0] res_data;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire rs_req;
  wire [5:0] rs_req_id;
  wire rs_req_band;
  wire [1:0] rs_req_tag;
  wire rs_valid;
  wire rs_ready;
  wire rs_first;
  wire [1:0] rs_tag;
  wire [7:0] rs_chip;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  band_source #(.CarrierHz(L5CarrierHz)) u_l5 (
    .rst_n(l5_rst_n),
    .clk(l5_clk),
    .sample_i(l5_i),
    .sample_q(l5_q)
  );

  band_source #(.CarrierHz(SCarrierHz)) u_s (
    .rst_n(s_rst_n),
    .clk(s_clk),
    .sample_i(s_i),
    .sample_q(s_q)
  );

  apb_master u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  rs_source u_rs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rs_req(rs_req),
    .rs_req_id(rs_req_id),
    .rs_req_band(rs_req_band),
    .rs_req_tag(rs_req_tag),
    .rs_ready(rs_ready),
    .rs_valid(rs_valid),
    .rs_first(rs_first),
    .rs_tag(rs_tag),
    .rs_chip(rs_chip)
  );

  result_sink u_sink (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  acq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .l5_clk(l5_clk),
    .s_clk(s_clk),
    .l5_rst_n(l5_rst_n),
    .s_rst_n(s_rst_n),
    .l5_i(l5_i),
    .l5_q(l5_q),
    .s_i(s_i),
    .s_q(s_q),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rs_req(rs_req),
    .rs_req_id(rs_req_id),
    .rs_req_band(rs_req_band),
    .rs_req_tag(rs_req_tag),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_first(rs_first),
    .rs_tag(rs_tag),
    .rs_chip(rs_chip),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  localparam real CorePeriodNs = 9.524;
  localparam real ApbPeriodNs = 20.0;
  localparam logic [31:0] Step1200 = 32'd2516576;

  // Table entry states, as acq_table numbers them
  localparam logic [2:0] EntryTest = 3'd3;
  localparam logic [2:0] EntryCheck = 3'd4;

  int errors = 0;
  int checks = 0;
  logic hold_edge;

  // Values held across the edge. A forced value must be static.
  logic [2:0] held_state;
  logic [7:0] held_taken;
  logic held_event;
  logic [15:0] held_windows;

  task automatic error(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] error: %s", $time, message);
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CorePeriodNs / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(3.7);
    forever #(ApbPeriodNs / 2.0) apb_clk = ~apb_clk;
  end

  // APB access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic failed;
    int cycles;
    u_apb.transfer(1'b1, addr, data, 1'b0, unused, failed, cycles);
    if (failed)
      error($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic failed;
    int cycles;
    u_apb.transfer(1'b0, addr, 32'h0, 1'b0, data, failed, cycles);
    if (failed)
      error($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // Every domain reset together, the bands running
  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    u_l5.go = 1'b1;
    u_s.go = 1'b1;
    u_sink.monitor_on = 1'b1;
    u_rs.monitor_on = 1'b1;
    u_rs.requests_of.delete();
    #(400.0 + real'($urandom % 100));
    l5_rst_n = 1'b1;
    #(real'($urandom % 50));
    s_rst_n = 1'b1;
    #(1000.0 + real'($urandom % 100));
    core_rst_n = 1'b1;
    #(real'($urandom % 50));
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
  endtask

  // One bin at 0 Hz with THRESH 0, so that every sweep of the satellite gives a candidate
  task automatic program_search(input logic [5:0] sat, input logic [10:0] code_shift, input logic [31:0] ctrl);
    reg_write(RegNoncoh, 0);
    reg_write(RegDopFirst, 0);
    reg_write(RegDopStep, Step1200);
    reg_write(RegBins, 0);
    reg_write(RegThresh, 0);
    reg_write(RegCodeShift, code_shift);
    reg_write(RegSatCfg, {18'h0, sat, 5'h0, 1'b1, 1'b0, 1'b1});
    reg_write(RegCtrl, ctrl);
  endtask

  function automatic int requests(input logic band, input logic [5:0] sat);
    return u_rs.requests_of.exists({band, sat}) ? u_rs.requests_of[{band, sat}] : 0;
  endfunction

  task automatic wait_requests(input logic band, input logic [5:0] sat, input int count, input real timeout_us,
                               output logic seen);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (requests(band, sat) < count && $realtime < deadline)
      wait_us(1.0);
    seen = requests(band, sat) >= count;
  endtask

  // The falling reset lands at no particular point of a core cycle
  task automatic off_edge();
    @(posedge core_clk);
    #(0.5 + real'($urandom % 8000) / 1000.0);
  endtask

  // APB reset alone while entry 0 holds an L5 candidate that a validation unit has taken. In the race the
  // entry's state and taken flops see the old CTRL at the first core edge after the fall while down_seen
  // sees the new one, so the bench holds the entry across that edge. The satellite must then be swept
  // again once software enables the search, with a new CODE_SHIFT so that its bin asks for a code.
  task automatic run_entry(input string what, input logic [5:0] sat, input logic [31:0] ctrl,
                           input logic [2:0] state, input logic other_band, input int other_requests);
    logic seen;
    int earlier;
    bring_up();
    program_search(sat, 11'h7FF, ctrl);

    // The unit asks for a code once it has taken the entry
    wait_requests(other_band, sat, other_requests, 1500.0, seen);
    wait_us(5.0 + real'($urandom % 40));
    checks++;
    if (!seen || dut.u_table.state[0] !== state || dut.u_table.taken[0] !== 1'b1) begin
      error($sformatf("%s: entry 0 in state %0d, taken %b, before the APB reset; state %0d taken expected", what,
                      dut.u_table.state[0], dut.u_table.taken[0], state));
      return;
    end

    off_edge();
    apb_rst_n = 1'b0;
    held_state = dut.u_table.state[0];
    held_taken = dut.u_table.taken;
    $display("[%0t] %s: APB reset with entry 0 in state %0d, taken", $time, what, held_state);
    @(posedge core_clk);
    if (hold_edge) begin
      #(0.1);
      force dut.u_table.state[0] = held_state;
      force dut.u_table.taken = held_taken;
      #(1.0);
      release dut.u_table.state[0];
      release dut.u_table.taken;
    end
    #(4.0 * ApbPeriodNs);
    apb_rst_n = 1'b1;
    repeat (8)
      @(posedge apb_clk);

    earlier = requests(1'b0, sat);
    program_search(sat, 11'h3FF, 32'h1F);
    wait_requests(1'b0, sat, earlier + 1, 100.0, seen);
    checks++;
    if (!seen)
      error($sformatf("%s: satellite %0d not swept again within 100 us of CTRL 0x1F; entry 0 in state %0d, taken %b",
                      what, sat, dut.u_table.state[0], dut.u_table.taken[0]));
    else
      $display("[%0t] %s: satellite %0d swept again after the APB reset", $time, what, sat);
  endtask

  // L5 reset while L5 runs with IRQ_EN bit 2 set. In the race stopped sees the assertion at the first core
  // edge after the fall and stop_event and the window count do not, so the bench holds those two across that
  // edge. The stop event and the count's restart must still come.
  task automatic run_band_reset();
    logic [31:0] data;
    int count;
    bring_up();
    while (u_l5.edges < 16384 + 200)
      wait_us(10.0);
    reg_write(RegStatus, 32'h0C);
    reg_write(RegIrqEn, 32'h04);
    reg_read(RegWindows, data);
    count = int'(data[15:0]);
    checks++;
    if (count < 1) begin
      error($sformatf("band reset: WINDOWS %h after a whole L5 ring", data));
      return;
    end
    reg_read(RegStatus, data);
    checks++;
    if (data[0] || data[2] || irq !== 1'b0) begin
      error($sformatf("band reset: STATUS %h and irq %b before the L5 reset", data, irq));
      return;
    end

    off_edge();
    l5_rst_n = 1'b0;
    held_event = dut.u_band_l5.u_watchdog.stop_event;
    held_windows = dut.u_band_l5.u_watchdog.windows;
    $display("[%0t] band reset: L5 reset with WINDOWS %0d", $time, held_windows);
    @(posedge core_clk);
    if (hold_edge) begin
      #(0.1);
      force dut.u_band_l5.u_watchdog.stop_event = held_event;
      force dut.u_band_l5.u_watchdog.windows = held_windows;
      #(1.0);
      release dut.u_band_l5.u_watchdog.stop_event;
      release dut.u_band_l5.u_watchdog.windows;
    end
    #(4.0 * 61.035 + 0.5 - 1.1);
    l5_rst_n = 1'b1;

    wait_us(5.0);
    reg_read(RegStatus, data);
    checks++;
    if (!data[2])
      error($sformatf("band reset: STATUS %h, the L5 stop event is lost", data));
    checks++;
    if (irq !== 1'b1)
      error("band reset: irq low after an L5 stop event with IRQ_EN bit 2 set");
    reg_read(RegWindows, data);
    checks++;
    if (data[15:0] != 16'd0)
      error($sformatf("band reset: L5 window count %0d after the reset, expected 0 (%0d before it)", data[15:0],
                      count));
    if (errors == 0)
      $display("[%0t] band reset: stop event, irq and window restart seen", $time);
  endtask

  initial begin
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    s_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    hold_edge = !$test$plusargs("nohold");

    // Bump-jump test (CTRL 0x17), then cross-band check (CTRL 0x0F), then the watchdog
    run_entry("bump-jump test", 6'd11, 32'h17, EntryTest, 1'b0, 2);
    run_entry("cross-band check", 6'd23, 32'h0F, EntryCheck, 1'b1, 1);
    run_band_reset();

    if (errors == 0 && checks > 0 && u_rs.errors == 0 && u_sink.errors == 0 && u_apb.hangs == 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, errors %0d", checks, errors + u_rs.errors + u_sink.errors + u_apb.hangs);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(6.0e6);
    error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
