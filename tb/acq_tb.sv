// Allegheny-ACQ top-level testbench
`timescale 1ns / 1ps

module acq_tb;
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
  string test_name;
  string then_name;
  real core_period_ns = 9.524;
  real apb_period_ns = 20.0;
  int errors;
  int checks;
  longint core_cycle;

  task automatic error(input string message);
    errors++;
    if (errors <= 25)
      $display("[%0t] error: %s", $time, message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_rs.errors + u_sink.errors + u_apb.hangs;
    if (total == 0 && checks > 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, errors %0d", checks, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    core_period_ns = 9.524;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(3.7);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Watchdog
  real limit_us;

  initial begin
    limit_us = 9000.0;

    // The last retry sweep reports at about 9.4 ms
    if ($test$plusargs("test=retry"))
      limit_us = 10500.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    error("watchdog expired");
    finish_run();
  end

  // APB access, one process at a time
  logic apb_lock = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output logic failed);
    int cycles;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1'b1;
    u_apb.transfer(write, addr, data, 1'b0, read_data, failed, cycles);
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic failed;
    apb_access(1'b1, addr, data, unused, failed);
    checks++;
    if (failed)
      error($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic failed;
    apb_access(1'b0, addr, 32'h0, data, failed);
    checks++;
    if (failed)
      error($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Satellites and sweep
  logic sat_used [16];
  logic [5:0] sat_number [16];
  logic sat_home [16];
  logic sat_mode [16];
  logic sat_present [16];
  int sat_signal [16];
  real sat_doppler [16];
  logic [2:0] sat_checks_allowed [16];
  int sat_records [16];
  realtime sat_first_ns [16];
  logic [23:0] sat_mag [16];
  int sat_check_count [16][3];
  int band_signals [2];
  logic sat_exact [16];
  logic [31:0] exact_values [144];
  int exact_index [16];
  int exact_count [16];
  logic [31:0] sweep_first;
  logic [31:0] sweep_step;
  int sweep_bins;
  int phase_tolerance;
  real carried_ns;

  task automatic set_sweep(input int noncoh, input logic [31:0] first, input logic [31:0] step, input int bin_count,
                           input int thresh);
    sweep_first = first;
    sweep_step = step;
    sweep_bins = bin_count;
    reg_write(RegNoncoh, noncoh);
    reg_write(RegDopFirst, first);
    reg_write(RegDopStep, step);
    reg_write(RegBins, bin_count);
    reg_write(RegThresh, thresh);
  endtask

  // A satellite on its home band, and its signal on both bands when present
  task automatic add_satellite(input int k, input logic [5:0] sat, input logic home, input logic mode,
                               input logic [9:0] g2_l5, input logic [9:0] g2_s, input logic present,
                               input real home_hz, input real cn0_dbhz);
    real l5_hz;
    real s_hz;
    real points;
    sat_used[k] = 1'b1;
    sat_number[k] = sat;
    sat_home[k] = home;
    sat_mode[k] = mode;
    sat_present[k] = present;
    sat_doppler[k] = home_hz;
    sat_checks_allowed[k] = 3'b111;
    reg_write(RegSatG2 + 12'(8 * k), {6'h0, g2_s, 6'h0, g2_l5});
    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, mode, home, 1'b1});
    if (!present)
      return;
    l5_hz = home ? home_hz * L5CarrierHz / SCarrierHz : home_hz;
    s_hz = home ? home_hz : home_hz * SCarrierHz / L5CarrierHz;
    points = real'($urandom % 2048);
    if (mode) begin
      u_l5.add_signal(band_signals[0], 1'b1, rs_chips(sat, 1'b0), l5_hz, points, cn0_dbhz);
      u_s.add_signal(band_signals[1], 1'b1, rs_chips(sat, 1'b1), s_hz, points, cn0_dbhz);
    end else begin
      u_l5.add_signal(band_signals[0], 1'b0, sps_chips(g2_l5), l5_hz, points, cn0_dbhz);
      u_s.add_signal(band_signals[1], 1'b0, sps_chips(g2_s), s_hz, points, cn0_dbhz);
    end
    sat_signal[k] = band_signals[home];
    band_signals[0]++;
    band_signals[1]++;
  endtask

  function automatic int find_satellite(input logic [63:0] record);
    for (int k = 0; k < 16; k++)
      if (sat_used[k] && sat_number[k] == record[61:56] && sat_home[k] == record[63] && sat_mode[k] == record[62])
        return k;
    return -1;
  endfunction

  // Doppler field: bits 31:13 of a bin's word, or of a quarter step toward a neighbour
  function automatic logic doppler_ok(input int k, input logic [18:0] field, output real off_hz);
    longint truth;
    longint quarter;
    truth = longint'(sat_doppler[k] * WordPerHz);
    quarter = longint'($signed(sweep_step)) >>> 2;
    off_hz = 1.0e9;
    for (int b = 0; b <= sweep_bins; b++) begin
      for (int q = -1; q <= 1; q++) begin
        longint word;
        logic [31:0] bits;
        if (q != 0 && sweep_bins == 0)
          continue;
        word = longint'($signed(sweep_first)) + b * longint'($signed(sweep_step)) + q * quarter;
        bits = word[31:0];
        if (bits[31:13] == field) begin
          real distance;
          distance = real'(word - truth) / WordPerHz;
          if (distance < 0.0)
            distance = -distance;
          if (distance < off_hz)
            off_hz = distance;
        end
      end
    end
    if (!sat_present[k])
      return off_hz < 1.0e8;

    // A neighbour that reported before its bin was next to the best counts as 0, so refinement may not happen
    return off_hz <= 0.5 * real'(longint'($signed(sweep_step))) / WordPerHz + 1.0;
  endfunction

  // Result records
  int records_checked = 0;
  real worst_phase = 0.0;
  real worst_bin_cycles = 0.0;
  logic measure_bins = 1'b0;

  task automatic check_record(input logic [63:0] record, input realtime first_ns);
    int k;
    real expected;
    real distance;
    real off_hz;
    logic [1:0] check;
    k = find_satellite(record);
    records_checked++;
    checks++;
    check = record[55:54];
    $display("[%0t] record %h: band %0d mode %0d sat %0d check %0d phase %0d mag %0d doppler %h", $time, record,
             record[63], record[62], record[61:56], check, record[53:43], record[42:19], record[18:0]);
    if (k < 0) begin
      error($sformatf("record %h names no enabled satellite", record));
      return;
    end
    sat_records[k]++;
    sat_first_ns[k] = first_ns;
    sat_mag[k] = record[42:19];
    if (check == 2'd3 || !sat_checks_allowed[k][check]) begin
      error($sformatf("record %h: check field %0d not expected here", record, check));
      return;
    end
    sat_check_count[k][check]++;
    if (!doppler_ok(k, record[18:0], off_hz))
      error($sformatf("record %h: Doppler field %h is %.0f Hz from the signal at %.0f Hz", record, record[18:0],
                      off_hz, sat_doppler[k]));
    if (sat_exact[k]) begin
      check_exact(k, record, first_ns);
      return;
    end
    if (!sat_present[k])
      return;
    if (record[42:19] == 24'h0)
      error($sformatf("record %h: zero magnitude for a present signal", record));

    // Phase at the record's first res_valid cycle
    if (sat_home[k])
      expected = u_s.code_points(sat_signal[k], first_ns);
    else
      expected = u_l5.code_points(sat_signal[k], first_ns);
    distance = phase_distance(real'(record[53:43]), expected);
    if (distance > worst_phase)
      worst_phase = distance;
    if (distance > real'(phase_tolerance))
      error($sformatf("record %h: phase %0d, the signal is at %.2f", record, record[53:43], expected));

    if (measure_bins) begin
      realtime window_ns;
      real cycles;
      window_ns = sat_home[k] ? u_s.ring_full_ns : u_l5.ring_full_ns;
      cycles = (first_ns - window_ns) / core_period_ns;
      if (cycles > worst_bin_cycles)
        worst_bin_cycles = cycles;
    end
  endtask

  // Known input: magnitude and lag as the reference model gives them for each sideband, or for each start
  // within a repeating pattern. The phase is reckoned from the band edge that ends a ring (BPSK) or half
  // ring (BOC), which the stamp trails by the capture, the synchronizer and the word boundary left by the
  // band reset, up to 3 points in all.
  realtime l5_half_ns [$];
  realtime l5_full_ns [$];
  realtime s_half_ns [$];

  always @(u_l5.ring_half_ns)
    l5_half_ns.push_back(u_l5.ring_half_ns);

  always @(u_l5.ring_full_ns)
    l5_full_ns.push_back(u_l5.ring_full_ns);

  always @(u_s.ring_half_ns)
    s_half_ns.push_back(u_s.ring_half_ns);

  task automatic check_exact(input int k, input logic [63:0] record, input realtime first_ns);
    realtime window_ns;
    realtime ends [$];
    real rate;
    logic matched;
    if (!sat_mode[k]) begin
      ends = l5_full_ns;
      rate = 83772314.0;
    end else begin
      ends = sat_home[k] ? s_half_ns : l5_half_ns;
      rate = 2.0 * 83772314.0;
    end
    window_ns = 0.0;
    foreach (ends[n])
      if (ends[n] <= first_ns)
        window_ns = ends[n];
    matched = 1'b0;
    for (int option = 0; option < exact_count[k]; option++) begin
      logic [23:0] mag;
      real lag;
      real cycles;
      real expected;
      real late;
      mag = exact_values[2 * (exact_index[k] + option)][23:0];
      lag = real'(exact_values[2 * (exact_index[k] + option) + 1]);
      cycles = (first_ns - window_ns) / core_period_ns;
      expected = wrap_points(2048.0 - lag + cycles * rate / 4294967296.0);
      late = wrap_points(expected - real'(record[53:43]));
      if (late > 1024.0)
        late -= 2048.0;
      if (record[42:19] == mag && late >= -1.0 && late <= 3.0)
        matched = 1'b1;
    end
    checks++;
    if (!matched)
      error($sformatf("record %h: magnitude %0d and phase %0d match no case of the known input", record,
                      record[42:19], record[53:43]));
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      while (u_sink.record_data.size() > 0) begin
        logic [63:0] record;
        realtime first_ns;
        record = u_sink.record_data.pop_front();
        first_ns = u_sink.record_first_ns.pop_front();
        void'(u_sink.record_taken_ns.pop_front());
        check_record(record, first_ns);
      end
    end
  end

  task automatic wait_records(input int k, input int check, input int count, input real timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (sat_check_count[k][check] < count) begin
      if ($realtime > deadline) begin
        error($sformatf("no record with check %0d for satellite %0d within %.0f us", check, sat_number[k],
                        timeout_us));
        return;
      end
      #(1000.0);
    end
  endtask

  // Interrupt follows STATUS and IRQ_EN
  task automatic expect_irq(input logic level, input string what);
    repeat (20)
      @(posedge core_clk);
    checks++;
    if (irq !== level)
      error($sformatf("irq is %b, expected %b: %s", irq, level, what));
  endtask

  // Window count: whole rings since the reference edge, with capture and read latency
  task automatic check_windows(input logic band, input longint since_edge, input string what);
    logic [31:0] data;
    longint previous;
    longint edges_after;
    int count;
    int low;
    int high;
    previous = band ? u_s.edges : u_l5.edges;
    reg_read(RegWindows, data);
    edges_after = band ? u_s.edges : u_l5.edges;
    count = band ? int'(data[31:16]) : int'(data[15:0]);
    low = int'((previous - 24) / 16384 - since_edge / 16384);
    high = int'((edges_after + 4) / 16384 - (since_edge - 24) / 16384);
    if (low < 0)
      low = 0;
    checks++;
    if (count < low || count > high)
      error($sformatf("%s: %s window count %0d, expected %0d to %0d", what, band ? "S" : "L5", count, low, high));
  endtask

  // Resets
  logic aligned_bands = 1'b0;

  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    u_l5.go = 1'b1;
    u_s.go = 1'b1;
    #(400.0 + real'($urandom % 100));
    if (aligned_bands) begin
      // Both captures start on known edges, so the S windows trail by the clock offset
      @(posedge l5_clk);
      #(30.0);
      l5_rst_n = 1'b1;
      s_rst_n = 1'b1;
    end else begin
      l5_rst_n = 1'b1;
      #(real'($urandom % 50));
      s_rst_n = 1'b1;
    end
    #(1000.0 + real'($urandom % 100));
    core_rst_n = 1'b1;
    #(real'($urandom % 50));
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
  endtask

  function automatic real core_reset_ns();
    real low;
    low = 8.0 * core_period_ns;
    if (3.0 * apb_period_ns > low)
      low = 3.0 * apb_period_ns;
    return low + 0.5;
  endfunction

  // Register reset values, access rules and unlisted addresses
  task automatic check_registers();
    logic [31:0] data;
    logic failed;
    logic [31:0] stamp_a;
    logic [31:0] stamp_b;
    realtime stamp_a_ns;
    expect_reg(RegId, '1, 32'h41435131, "reset value");
    expect_reg(RegCtrl, '1, 32'h0, "reset value");
    expect_reg(RegStatus, '1, 32'h0, "reset value");
    expect_reg(RegIrqEn, '1, 32'h0, "reset value");
    expect_reg(RegNoncoh, '1, 32'h0, "reset value");
    expect_reg(RegFwdShift, '1, 32'h555, "reset value");
    expect_reg(RegInvShift, '1, 32'h555, "reset value");
    expect_reg(RegCodeShift, '1, 32'h7FF, "reset value");
    expect_reg(RegProdShift, '1, 32'd9, "reset value");
    expect_reg(RegDopFirst, '1, 32'h0, "reset value");
    expect_reg(RegDopStep, '1, 32'h0, "reset value");
    expect_reg(RegBins, '1, 32'h0, "reset value");
    expect_reg(RegThresh, '1, 32'd160, "reset value");
    expect_reg(RegPhaseTol, '1, 32'd2, "reset value");
    for (int k = 0; k < 16; k++) begin
      expect_reg(RegSatCfg + 12'(8 * k), '1, 32'h0, "reset value");
      expect_reg(RegSatG2 + 12'(8 * k), '1, 32'h0, "reset value");
    end

    // Read-write fields, with unnamed bits reading 0
    begin
      logic [11:0] addresses [13];
      logic [31:0] masks [13];
      addresses = '{RegIrqEn, RegNoncoh, RegFwdShift, RegInvShift, RegCodeShift, RegProdShift, RegDopFirst,
                    RegDopStep, RegBins, RegThresh, RegPhaseTol, RegSatCfg + 12'h038, RegSatG2 + 12'h070};
      masks = '{32'h1C, 32'hF, 32'h7FF, 32'h7FF, 32'h7FF, 32'hF, '1, '1, 32'h3F, 32'hFF, 32'hF, 32'h3F07,
                32'h03FF03FF};
      for (int r = 0; r < 13; r++) begin
        for (int pass = 0; pass < 2; pass++) begin
          logic [31:0] value;
          value = pass == 0 ? $urandom : ~masks[r];
          reg_write(addresses[r], value);
          expect_reg(addresses[r], '1, value & masks[r], "read-back");
        end
      end
      reg_write(RegCtrl, 32'hFFFF_FFE0);
      expect_reg(RegCtrl, '1, 32'h0, "unnamed CTRL bits");
    end

    // Bits 1:0 of the address are ignored
    reg_write(RegSatG2 + 12'h003, 32'h0155_02AA);
    expect_reg(RegSatG2, '1, 32'h0155_02AA, "byte address bits ignored");

    // The two registers of each satellite
    for (int k = 0; k < 16; k++) begin
      reg_write(RegSatCfg + 12'(8 * k), 32'h2A07);
      reg_write(RegSatG2 + 12'(8 * k), 32'h03FF_03FF);
      expect_reg(RegSatCfg + 12'(8 * k), '1, 32'h2A07, "SAT_CFG after a write to its SAT_G2");
      reg_write(RegSatCfg + 12'(8 * k), 32'h0);
      expect_reg(RegSatG2 + 12'(8 * k), '1, 32'h03FF_03FF, "SAT_G2 after a write to its SAT_CFG");
      reg_write(RegSatG2 + 12'(8 * k), 32'h0);
    end

    // Read-only registers ignore writes
    reg_write(RegId, 32'h0);
    expect_reg(RegId, '1, 32'h41435131, "write to ID");

    // Unlisted addresses
    begin
      logic [11:0] holes [6] = '{12'h040, 12'h07C, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
      for (int h = 0; h < 6; h++) begin
        apb_access(1'b0, holes[h], 32'h0, data, failed);
        checks++;
        if (!failed || data !== 32'h0)
          error($sformatf("read of unlisted %h: pslverr %b data %h", holes[h], failed, data));
        apb_access(1'b1, holes[h], 32'hFFFF_FFFF, data, failed);
        checks++;
        if (!failed)
          error($sformatf("write to unlisted %h ended without pslverr", holes[h]));
      end
    end

    // The stamp counts core cycles
    reg_read(RegStamp, stamp_a);
    stamp_a_ns = $realtime;
    #(10000.0);
    reg_read(RegStamp, stamp_b);
    begin
      real elapsed;
      elapsed = ($realtime - stamp_a_ns) / core_period_ns;
      checks++;
      if (real'(stamp_b - stamp_a) < elapsed - 40.0 || real'(stamp_b - stamp_a) > elapsed + 40.0)
        error($sformatf("STAMP moved %0d in %.0f core cycles", stamp_b - stamp_a, elapsed));
    end

    // Back to reset values
    for (int k = 0; k < 16; k++) begin
      reg_write(RegSatCfg + 12'(8 * k), 32'h0);
      reg_write(RegSatG2 + 12'(8 * k), 32'h0);
    end
    reg_write(RegIrqEn, 32'h0);
    reg_write(RegFwdShift, 32'h555);
    reg_write(RegInvShift, 32'h555);
    reg_write(RegCodeShift, 32'h7FF);
    reg_write(RegProdShift, 32'd9);
    reg_write(RegPhaseTol, 32'd2);
  endtask

  // Runs
  // Sweep of 600 Hz bins, a step that divides by four
  localparam logic [31:0] Step600 = 32'd1258288;

  function automatic real bin_hz(input int bin, input real fraction);
    return (real'(longint'($signed(sweep_first))) + (real'(bin) + fraction) * real'(longint'($signed(sweep_step))))
           / WordPerHz;
  endfunction

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic wait_edges(input logic band, input longint count);
    while ((band ? u_s.edges : u_l5.edges) < count)
      @(posedge core_clk);
  endtask

  task automatic start_monitors();
    u_sink.monitor_on = 1'b1;
    u_rs.monitor_on = 1'b1;
  endtask

  // Sustained search on both bands with the cross-band check, every clock nominal
  task automatic run_workload();
    start_monitors();
    bring_up();
    check_registers();
    expect_irq(1'b0, "after reset");

    set_sweep(0, -Step600, Step600, 3, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(3, 0.0), 50.0);
    add_satellite(1, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(2, 0.0), 50.0);
    add_satellite(2, 6'd5, 1'b0, 1'b0, 10'h15B, 10'h36E, 1'b0, 0.0, 0.0);
    sat_checks_allowed[0] = 3'b010;
    sat_checks_allowed[1] = 3'b010;
    sat_checks_allowed[2] = 3'b010;
    reg_write(RegIrqEn, 32'h10);
    u_sink.hold_off = 1'b1;
    u_sink.ready_percent = 35;
    reg_write(RegCtrl, 32'h0F);

    // The first record waits: irq, STATUS and its phase at the first res_valid cycle
    begin
      realtime deadline;
      deadline = $realtime + 6.0e6;
      while (res_valid !== 1'b1 && $realtime < deadline)
        @(posedge core_clk);
    end
    checks++;
    if (res_valid !== 1'b1)
      error("no record within 6 ms");
    expect_irq(1'b1, "result waiting");
    expect_reg(RegStatus, 32'h10, 32'h10, "result waiting");
    wait_us(150.0 + real'($urandom % 50));
    u_sink.hold_off = 1'b0;

    wait_records(0, 1, 1, 6000.0);
    reg_write(RegIrqEn, 32'h0);
    expect_irq(1'b0, "IRQ_EN cleared");
  endtask

  // BPSK sweep then a restricted-service sweep on the same band, stale beats on the code port
  task automatic run_boc();
    start_monitors();
    bring_up();
    u_rs.stale_beats = 6;
    u_rs.headless_beats = 20;
    u_rs.restart_beats = 30;
    u_rs.restart_request = 2;
    u_rs.gap_percent = 25;
    set_sweep(0, -2 * Step600, 2 * Step600, 2, 192);
    add_satellite(0, 6'd9, 1'b0, 1'b0, 10'h26B, 10'h11D, 1'b1, bin_hz(1, 0.0), 50.0);

    // 1,000 Hz lies in bin 2 at the BOC rate and in bin 1 if the word were not halved (steps as in
    // the restricted-service restart run)
    add_satellite(1, 6'd17, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, 1000.0, 56.0);
    sat_checks_allowed[0] = 3'b001;
    sat_checks_allowed[1] = 3'b001;
    u_sink.ready_percent = 60;
    reg_write(RegCtrl, 32'h13);
    wait_records(0, 0, 1, 2500.0);
    wait_records(1, 0, 1, 3500.0 - $realtime / 1000.0);
    checks++;
    if (u_rs.answers < 1)
      error("no restricted-service code was taken");
  endtask

  // Core reset in the middle of a restricted-service code, then the search restarts by itself
  task automatic run_rs_restart();
    start_monitors();
    bring_up();
    u_rs.stale_beats = 4;
    u_rs.headless_beats = 10;
    u_rs.gap_percent = 10;
    // A BOC window lasts 0.5 ms, so its bins are twice as wide as BPSK ones. With 600 Hz steps the bin
    // 500 Hz from the signal loses under 1 dB and can win on noise, so we step by 1,200 Hz. 1,000 Hz
    // then lies in bin 1 at the BOC rate and in bin 0 if the word were not halved.
    set_sweep(0, 32'd0, 2 * Step600, 1, 192);
    add_satellite(0, 6'd29, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, 1000.0, 56.0);
    sat_checks_allowed[0] = 3'b001;
    reg_write(RegCtrl, 32'h13);

    wait (rs_req === 1'b1);
    repeat (40 + $urandom % 80)
      @(posedge core_clk);
    #(real'($urandom % 90) / 10.0);
    $display("[%0t] core reset in mid-code", $time);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    repeat (3)
      @(posedge core_clk);
    checks++;
    if (rs_req !== 1'b0)
      error("rs_req still high just after a core reset");
    wait_records(0, 0, 1, 4000.0);
    checks++;
    if (u_rs.answers < 1)
      error("no restricted-service code was taken after the core reset");
  endtask

  // S windows end 299.5 us after L5, S a little slow, the satellite at a bin edge
  task automatic run_offset();
    u_s.start_ns = 299500.0;
    u_s.period_ns = 61.036;
    start_monitors();
    bring_up();
    set_sweep(0, -Step600, Step600, 2, 192);

    // The first satellite is on L5 alone, so its check fails and the next one must still be checked
    add_satellite(0, 6'd37, 1'b0, 1'b0, 10'h1E6, 10'h0B4, 1'b1, bin_hz(0, 0.0), 50.0);
    u_s.signal_on[sat_signal[0]] = 1'b0;
    sat_checks_allowed[0] = 3'b000;
    add_satellite(1, 6'd14, 1'b0, 1'b0, 10'h3C9, 10'h2A2, 1'b1, bin_hz(1, 0.5), 50.0);
    sat_checks_allowed[1] = 3'b010;
    reg_write(RegCtrl, 32'h0F);
    wait_records(1, 1, 1, 7000.0);
  endtask

  // Windows of the two bands 2 to 7 core cycles apart, every sweep reported
  task automatic run_collide();
    u_s.start_ns = 2.0 * core_period_ns;
    u_s.period_ns = 61.036;
    aligned_bands = 1'b1;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd524288, 32'd0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      add_satellite(k, 6'(k * 5 + 2), k >= 4, 1'b0, 10'(k * 97 + 33), 10'(k * 61 + 7), k == 0 || k == 4,
                    bin_hz(0, 0.0), 50.0);
      sat_checks_allowed[k] = 3'b001;
    end
    measure_bins = 1'b1;
    reg_write(RegCtrl, 32'h07);
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 5000.0);
  endtask

  // Band clock stops while a cross-band check waits on the band
  task automatic run_stop();
    realtime stop_ns;
    longint stop_edges;
    longint fresh_edges;
    realtime fresh_ns;
    int s_records;
    logic [23:0] s_mag;
    logic [31:0] status;
    start_monitors();
    bring_up();
    set_sweep(0, -Step600, Step600, 1, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(1, 0.0), 50.0);
    add_satellite(1, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(0, 0.0), 50.0);
    sat_checks_allowed[0] = 3'b110;
    sat_checks_allowed[1] = 3'b110;
    reg_write(RegIrqEn, 32'h0C);
    reg_write(RegCtrl, 32'h0F);

    // S stops while the L5 candidate waits for its S window
    wait_us(1400.0 + real'($urandom % 200));
    u_s.stop_clock(1'($urandom));
    stop_ns = $realtime;
    stop_edges = u_s.edges;
    $display("[%0t] S clock stopped at edge %0d", $time, stop_edges);
    wait_us(3.0);
    expect_reg(RegStatus, 32'h0F, 32'h0A, "S stopped");
    expect_irq(1'b1, "S stop event");
    reg_write(RegStatus, 32'h08);
    expect_reg(RegStatus, 32'h0F, 32'h02, "S stop event cleared");
    expect_irq(1'b0, "stop event cleared");

    // One L5 period lost is shorter than the watchdog
    wait_us(real'($urandom % 20));
    u_l5.stop_clock(1'($urandom));
    #(61.035);
    u_l5.restart_clock();
    wait_us(3.0);
    expect_reg(RegStatus, 32'h05, 32'h00, "one missing L5 edge");

    // L5 keeps its rate and S counts nothing until the candidate meets the stopped band
    for (int n = 0; n < 20 && sat_check_count[0][2] == 0; n++) begin
      check_windows(0, 0, "L5 while S is stopped");
      check_windows(1, stop_edges, "S while stopped");
      wait_us(100.0);
    end
    wait_records(0, 2, 1, 100.0);
    wait_records(1, 1, 1, 1000.0);

    // Without the cross-band check an S record follows its window by one bin
    reg_write(RegCtrl, 32'h07);
    sat_checks_allowed[0] = 3'b101;
    sat_checks_allowed[1] = 3'b001;
    s_records = sat_records[1];
    s_mag = sat_mag[1];

    // Restart at a random time: capture resumes within 64 band cycles
    wait_us(real'($urandom % 300));
    u_s.restart_clock();
    $display("[%0t] S clock restarted after %.1f us", $time, ($realtime - stop_ns) / 1000.0);
    begin
      realtime restart_ns;
      restart_ns = $realtime;
      do begin
        reg_read(RegStatus, status);
      end while (status[1] && $realtime < restart_ns + 64.0 * 61.035 + 1000.0);
      checks++;
      if (status[1])
        error("S still stopped 64 band cycles after its clock restarted");
    end
    for (int n = 0; n < 5; n++) begin
      check_windows(0, 0, "L5 after the S restart");
      check_windows(1, stop_edges, "S after its restart");
      wait_us(50.0);
    end

    // The S bins take the first window whose words were all written after the restart. Its ring starts
    // at the first wrap after the restart, or at the wrap the band stopped on (given 64 edges of slack).
    fresh_edges = ((stop_edges - 64) / 16384 + 2) * 16384;
    wait_edges(1, fresh_edges);
    fresh_ns = $realtime;
    while (sat_records[1] == s_records && u_s.edges < fresh_edges + 16384)
      @(posedge core_clk);
    checks++;
    if (sat_records[1] == s_records)
      error("no S record from the first window written after the restart");
    else if (sat_first_ns[1] < fresh_ns)
      error($sformatf("S record at %.1f us, before the first window after the restart ended at %.1f us",
                      sat_first_ns[1] / 1000.0, fresh_ns / 1000.0));
    else
      $display("[%0t] S record %.1f us after its window, magnitude %0d, %0d before the stop", $time,
               (sat_first_ns[1] - fresh_ns) / 1000.0, sat_mag[1], s_mag);
  endtask

  // S sweeps through band stops, each bin retried with the first window written wholly after the restart
  task automatic stop_and_retry(input int k, input real stopped_us);
    longint stop_edges;
    longint fresh_edges;
    realtime fresh_ns;
    int earlier;
    earlier = sat_records[k];
    u_s.stop_clock(1'($urandom));
    stop_edges = u_s.edges;
    $display("[%0t] S clock stopped at edge %0d", $time, stop_edges);
    wait_us(stopped_us + real'($urandom % 40));
    u_s.restart_clock();
    $display("[%0t] S clock restarted", $time);
    fresh_edges = ((stop_edges - 64) / 16384 + 2) * 16384;
    wait_edges(1, fresh_edges);
    fresh_ns = $realtime;
    while (sat_records[k] == earlier && u_s.edges < fresh_edges + 16384)
      @(posedge core_clk);
    checks++;
    if (sat_records[k] != earlier + 1)
      error($sformatf("%0d records of satellite %0d from the first window after the restart, expected 1",
                      sat_records[k] - earlier, sat_number[k]));
    else if (sat_first_ns[k] < fresh_ns)
      error($sformatf("record of satellite %0d at %.1f us, before the first window after the restart ended at %.1f us",
                      sat_number[k], sat_first_ns[k] / 1000.0,
                      fresh_ns / 1000.0));
  endtask

  // Event placement, from a trace of the run
  localparam longint RetryLeadEdges = 2382;
  localparam real RetryStopUs = 123.0;
  localparam longint RetryL5Edges = 92341;
  localparam real RetryL5Ns = 44.0;
  localparam longint RetryL5SweepEdges = 103424;
  localparam longint RetryWrapEdges = 7 * 16384;

  task automatic run_retry();
    realtime start_ns;
    start_monitors();
    bring_up();
    set_sweep(0, -2 * Step600, Step600, 3, 160);
    add_satellite(0, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(3, 0.0), 50.0);
    sat_checks_allowed[0] = 3'b001;

    // The window jobs of the four bins follow the sweep's start by about 118 us, 9.8 us apart. Started
    // 145 us before the first S ring ends, the first three bins take that window and the last one's job
    // is written while it streams. The band then stops while that bin waits.
    wait_edges(1, 16384 - RetryLeadEdges);
    reg_write(RegCtrl, 32'h05);
    wait_us(50.0);
    reg_write(RegSatCfg, {18'h0, 6'd23, 5'h0, 1'b0, 1'b1, 1'b0});
    wait_edges(1, 16384 + 490);
    stop_and_retry(0, 60.0);

    // The next sweep stops after its first bin's window job and before the other bins' codes are done
    add_satellite(1, 6'd14, 1'b1, 1'b0, 10'h3C9, 10'h2A2, 1'b1, bin_hz(0, 0.0), 50.0);
    sat_checks_allowed[1] = 3'b001;
    start_ns = $realtime;
    while ($realtime < start_ns + RetryStopUs * 1000.0)
      @(posedge core_clk);
    stop_and_retry(1, 40.0);

    // The fourth bin of the last sweep waits for the partition of a single L5 bin and makes its code
    // there. The L5 ring restarts at a set time, so that this bin's window job is written in the cycle of
    // the first beat that the other three bins take, and the bin waits a whole ring. Satellite 14 has
    // already started another sweep, which holds every partition until about 6.37 ms.
    reg_write(RegSatCfg + 12'd8, {18'h0, 6'd14, 5'h0, 1'b0, 1'b1, 1'b0});
    reg_write(RegCtrl, 32'h04);
    reg_write(RegBins, 0);
    add_satellite(2, 6'd37, 1'b0, 1'b0, 10'h1E6, 10'h0B4, 1'b0, 0.0, 0.0);
    sat_checks_allowed[2] = 3'b001;

    // L5 band reset while its clock is stopped
    u_l5.stop_clock(1'b0);
    l5_rst_n = 1'b0;
    wait_us(1.0);
    l5_rst_n = 1'b1;
    wait_edges(1, RetryL5Edges);
    #(RetryL5Ns);
    u_l5.restart_clock();

    // L5 bin, then the S sweep
    wait_edges(1, RetryL5SweepEdges);
    reg_write(RegCtrl, 32'h07);
    wait_us(5.0);
    reg_write(RegSatCfg + 12'd16, {18'h0, 6'd37, 5'h0, 1'b0, 1'b0, 1'b0});
    reg_write(RegBins, 3);
    add_satellite(3, 6'd9, 1'b1, 1'b0, 10'h26B, 10'h11D, 1'b1, bin_hz(3, 0.0), 50.0);
    sat_checks_allowed[3] = 3'b001;

    // S stops while the fourth bin waits, for a time that is not a whole number of rings
    wait_edges(1, RetryWrapEdges + 4096);
    stop_and_retry(3, 40.0);
  endtask

  // The candidate table fills while bins run; no peak may be lost
  task automatic run_table_full();
    logic [31:0] status;
    realtime deadline;
    realtime full_ns;
    int held;
    u_s.start_ns = 500000.0;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd524288, 32'd0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      add_satellite(k, 6'(k * 7 + 1), k[0], 1'b0, 10'(k * 89 + 21), 10'(k * 53 + 11), k >= 6,
                    bin_hz(0, 0.0), 50.0);
      sat_checks_allowed[k] = 3'b001;
    end
    u_sink.hold_off = 1'b1;
    reg_write(RegIrqEn, 32'h10);
    reg_write(RegCtrl, 32'h07);

    deadline = $realtime + 5.0e6;
    do begin
      wait_us(20.0);
      reg_read(RegStatus, status);
    end while (!status[5] && $realtime < deadline);
    full_ns = $realtime;
    checks++;
    if (!status[5])
      error("the table never filled with res_ready held low");
    checks++;
    if (!status[4])
      error("table full but no result waiting");
    expect_irq(1'b1, "result waiting with a full table");

    // S bins start after the table filled and must still report
    wait_us(400.0);
    $display("[%0t] table full since %.1f us, res_ready released", $time, full_ns / 1000.0);
    u_sink.hold_off = 1'b0;
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 1000.0);
    held = records_checked;
    $display("%0d records once released", held);
    reg_read(RegStatus, status);
    checks++;
    if (status[5])
      error("table still full after its records were taken");
  endtask

  // Restricted-service sweeps on a constant L5 input, one in every table entry
  localparam logic [31:0] ConstantDopFirst = 32'd1258288;

  task automatic run_constant();
    logic [31:0] status;
    realtime deadline;
    logic [5:0] numbers [8] = '{6'd3, 6'd8, 6'd13, 6'd19, 6'd26, 6'd33, 6'd41, 6'd50};
    $readmemh("tests/cases/acq_constant/expect.hex", exact_values);
    u_l5.fixed_on = 1'b1;
    u_l5.fixed_i = 2'b01;
    u_l5.fixed_q = 2'b10;
    start_monitors();
    bring_up();
    set_sweep(0, ConstantDopFirst, 32'd0, 0, 0);
    reg_write(RegProdShift, 32'd5);
    for (int k = 0; k < 8; k++) begin
      add_satellite(k, numbers[k], 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
      sat_exact[k] = 1'b1;
      exact_index[k] = 2 * k;
      exact_count[k] = 2;
      sat_checks_allowed[k] = 3'b001;
    end
    u_sink.hold_off = 1'b1;
    reg_write(RegCtrl, 32'h03);

    deadline = $realtime + 4.0e6;
    do begin
      wait_us(20.0);
      reg_read(RegStatus, status);
    end while (!status[5] && $realtime < deadline);
    checks++;
    if (!status[5])
      error("eight restricted-service sweeps did not fill the table");
    u_sink.hold_off = 1'b0;
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 500.0);
  endtask

  // SPS sweeps on a repeating L5 pattern and restricted-service sweeps on a constant S input
  task automatic run_pattern();
    logic [5:0] numbers [8] = '{6'd4, 6'd9, 6'd15, 6'd22, 6'd6, 6'd17, 6'd30, 6'd44};
    logic [9:0] starts [4] = '{10'h1B3, 10'h2C5, 10'h0E9, 10'h35A};
    logic [1:0] codes_i [16] = '{2'b10, 2'b01, 2'b11, 2'b11, 2'b01, 2'b11, 2'b11, 2'b01,
                                 2'b00, 2'b01, 2'b01, 2'b10, 2'b01, 2'b00, 2'b11, 2'b10};
    logic [1:0] codes_q [16] = '{2'b10, 2'b00, 2'b11, 2'b00, 2'b00, 2'b10, 2'b11, 2'b00,
                                 2'b10, 2'b10, 2'b11, 2'b01, 2'b01, 2'b10, 2'b01, 2'b01};
    $readmemh("tests/cases/acq_pattern/expect.hex", exact_values);
    u_l5.pattern_i = codes_i;
    u_l5.pattern_q = codes_q;
    u_l5.pattern_on = 1'b1;
    u_s.fixed_on = 1'b1;
    u_s.fixed_i = 2'b01;
    u_s.fixed_q = 2'b10;
    start_monitors();
    bring_up();
    set_sweep(0, ConstantDopFirst, 32'd0, 0, 0);
    reg_write(RegProdShift, 32'd5);
    for (int k = 0; k < 8; k++) begin
      add_satellite(k, numbers[k], k >= 4, k >= 4, k < 4 ? starts[k] : 10'h0, 10'h0, 1'b0, 0.0, 0.0);
      sat_exact[k] = 1'b1;
      exact_index[k] = k < 4 ? 16 * k : 64 + 2 * (k - 4);
      exact_count[k] = k < 4 ? 16 : 2;
      sat_checks_allowed[k] = 3'b001;
    end
    u_sink.ready_percent = 70;
    reg_write(RegCtrl, 32'h07);
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 3000.0 - $realtime / 1000.0);
  endtask

  // An SPS satellite on constant inputs whose cross-band peak lies one step under THRESH. The reference
  // model gives both peaks and means, so the check must fail at that THRESH and pass one step lower.
  localparam int ThresholdSatellite = 27;
  localparam real ThresholdWaitUs = 3000.0;
  localparam longint ThresholdStartEdges = 14287;
  localparam real ThresholdStartNs = 240.0;
  localparam real ThresholdResetNs = 1183.0;

  task automatic run_threshold();
    int lead_edges;
    int edge_thresh;
    longint home_mag;
    longint home_mean;
    longint check_mag;
    longint check_mean;
    for (int k = 0; k < 16; k++) begin
      sat_used[k] = 1'b0;
      sat_exact[k] = 1'b0;
    end
    u_l5.fixed_on = 1'b1;
    u_l5.fixed_i = 2'b01;
    u_l5.fixed_q = 2'b10;
    u_s.fixed_on = 1'b1;
    u_s.fixed_i = 2'b01;
    u_s.fixed_q = 2'b10;
    start_monitors();
    bring_up();
    $readmemh("tests/cases/acq_crossband/expect.hex", exact_values);
    home_mag = longint'(exact_values[0]);
    home_mean = longint'(exact_values[2]);
    check_mag = longint'(exact_values[3]);
    check_mean = longint'(exact_values[5]);
    edge_thresh = int'(16 * check_mag / check_mean) + 1;
    checks++;
    if (edge_thresh > 255 || 16 * home_mag < home_mean * longint'(edge_thresh))
      error($sformatf("no THRESH between the check peak (%0d, mean %0d) and the home peak (%0d, mean %0d)",
                      check_mag, check_mean, home_mag, home_mean));

    // Both band clocks run in phase, so S windows end a set number of band edges after L5 ones. Eight
    // edges move the carried lag by one point, so this lead puts the check peak on the carried lag.
    lead_edges = 8 * int'((exact_values[1] - exact_values[4]) % 2048);
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    #(ThresholdResetNs);
    @(posedge l5_clk);
    #(30.0);
    l5_rst_n = 1'b1;
    repeat (lead_edges)
      @(posedge l5_clk);
    #(30.0);
    s_rst_n = 1'b1;
    wait_us(10.0);
    reg_write(RegStatus, 32'h0C);

    // Two equal bins. The second bin's window job is written in the cycle of the first L5 window's first
    // beat, which the first bin takes, so the second bin must ask for the next window.
    set_sweep(0, ConstantDopFirst, 32'd0, 1, edge_thresh);
    add_satellite(0, 6'(ThresholdSatellite), 1'b0, 1'b0, 10'h15B, 10'h1DD, 1'b0, 0.0, 0.0);
    sat_exact[0] = 1'b1;
    exact_index[0] = 0;
    exact_count[0] = 1;
    sat_checks_allowed[0] = 3'b000;
    wait_edges(0, ThresholdStartEdges);
    #(ThresholdStartNs);
    reg_write(RegCtrl, 32'h0F);
    wait_us(ThresholdWaitUs);

    // One step lower the same peaks confirm the satellite
    $display("[%0t] THRESH %0d: no record, now %0d", $time, edge_thresh, edge_thresh - 1);
    sat_checks_allowed[0] = 3'b010;
    reg_write(RegThresh, edge_thresh - 1);
    wait_records(0, 1, 1, ThresholdWaitUs);
  endtask

  // Core and APB resets against APB transfers, band resets against the APB port
  task automatic run_reset_apb();
    logic [31:0] data;
    logic failed;
    int cycles;
    int length;
    start_monitors();
    bring_up();

    u_apb.transfer(1'b0, RegId, 32'h0, 1'b0, data, failed, cycles);
    length = cycles;
    $display("APB read takes %0d cycles", length);

    // Core reset in each cycle of a read and of a write, then a transfer as it ends
    for (int d = 0; d <= length + 1; d++) begin
      for (int pass = 0; pass < 2; pass++) begin
        logic write;
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] step_value;
        logic [31:0] result;
        logic open_failed;
        logic first_failed;
        logic done;
        write = pass[0];
        reg_read(RegDopFirst, previous);
        value = $urandom;
        step_value = $urandom;
        done = 1'b0;
        @(negedge apb_clk);
        fork
          begin
            u_apb.transfer(write, write ? RegDopFirst : RegId, value, 1'b1, result, open_failed, cycles);
            done = 1'b1;
          end
          begin
            #(real'(d) * apb_period_ns + apb_period_ns * (real'($urandom % 100) + 0.37) / 100.0);
            core_rst_n = 1'b0;
            #(core_reset_ns());
          end
        join
        checks++;
        if (!open_failed && !write && result !== 32'h41435131)
          error($sformatf("read cut by a core reset at cycle %0d returned %h without pslverr", d, result));
        if (open_failed && !write && result !== 32'h0)
          error($sformatf("read cut by a core reset at cycle %0d returned %h with pslverr", d, result));

        // First transfer after release
        core_rst_n = 1'b1;
        u_apb.transfer(write, write ? RegDopStep : RegId, step_value, 1'b1, result, first_failed, cycles);
        checks++;
        if (first_failed || (!write && result !== 32'h41435131))
          error($sformatf("first transfer after core reset (cut at %0d): pslverr %b data %h", d, first_failed,
                          result));
        expect_reg(RegDopFirst, '1, (write && !open_failed) ? value : previous,
                   $sformatf("write cut by a core reset at cycle %0d, pslverr %b", d, open_failed));
        if (write)
          expect_reg(RegDopStep, '1, step_value, "first write after core reset");
      end
    end

    expect_reg(RegStatus, 32'h0F, 32'h00, "bands after core resets alone");

    // Every transfer during a core reset ends in error and changes nothing
    begin
      logic [31:0] previous;
      reg_read(RegDopFirst, previous);
      @(posedge apb_clk);
      #(real'($urandom % 100) / 10.0);
      core_rst_n = 1'b0;
      repeat (2)
        @(posedge apb_clk);
      u_apb.transfer(1'b0, RegId, 32'h0, 1'b0, data, failed, cycles);
      checks++;
      if (!failed || data !== 32'h0)
        error($sformatf("read during core reset: pslverr %b data %h", failed, data));
      u_apb.transfer(1'b1, RegDopFirst, ~previous, 1'b0, data, failed, cycles);
      checks++;
      if (!failed)
        error("write during core reset ended without pslverr");
      repeat (6)
        @(posedge apb_clk);
      #(0.37 + real'($urandom % 90) / 10.0);
      core_rst_n = 1'b1;
      u_apb.transfer(1'b0, RegDopFirst, 32'h0, 1'b1, data, failed, cycles);
      checks++;
      if (failed || data !== previous)
        error($sformatf("first read after core reset: pslverr %b data %h, expected %h", failed, data, previous));
    end

    // APB reset alone in mid-transfer; registers return to their reset values
    for (int d = 0; d <= length; d += 2) begin
      logic [31:0] value;
      logic [31:0] result;
      reg_write(RegCtrl, 32'h06);
      value = $urandom;
      @(negedge apb_clk);
      fork
        u_apb.transfer(1'b1, RegDopFirst, value, 1'b1, result, failed, cycles);
        begin
          #(real'(d) * apb_period_ns + apb_period_ns * (real'($urandom % 100) + 0.37) / 100.0);
          apb_rst_n = 1'b0;
          #(4.0 * apb_period_ns + 0.5);
        end
      join
      apb_rst_n = 1'b1;
      u_apb.transfer(1'b0, RegId, 32'h0, 1'b1, result, failed, cycles);
      checks++;
      if (failed ? result !== 32'h0 : result !== 32'h41435131)
        error($sformatf("first read after APB reset (cut at %0d): pslverr %b data %h", d, failed, result));
      repeat (8)
        @(posedge apb_clk);
      expect_reg(RegCtrl, '1, 32'h0, "CTRL after APB reset");
      reg_read(RegDopFirst, result);
      checks++;
      if (result !== 32'h0 && result !== value)
        error($sformatf("DOP_FIRST after APB reset cut a write: %h", result));
    end

    // Band resets alone at their minimum length, an APB read as each ends
    for (int pass = 0; pass < 2; pass++) begin
      logic band;
      realtime low_ns;
      band = pass[0];
      wait_us(2.0 + real'($urandom % 300) / 100.0);
      if (band)
        s_rst_n = 1'b0;
      else
        l5_rst_n = 1'b0;
      #(4.0 * 61.035 + 0.5);
      if (band)
        s_rst_n = 1'b1;
      else
        l5_rst_n = 1'b1;
      u_apb.transfer(1'b0, RegId, 32'h0, 1'b1, data, failed, cycles);
      checks++;
      if (failed || data !== 32'h41435131)
        error($sformatf("read as the %s reset ends: pslverr %b data %h", band ? "S" : "L5", failed, data));
      wait_us(3.0);
      expect_reg(RegStatus, band ? 32'h0A : 32'h05, band ? 32'h08 : 32'h04, "stop event of a band reset");
      reg_write(RegStatus, 32'h0C);

      // A long band reset shows as stopped while it lasts
      if (band)
        s_rst_n = 1'b0;
      else
        l5_rst_n = 1'b0;
      low_ns = $realtime;
      wait_us(2.0);
      expect_reg(RegStatus, band ? 32'h02 : 32'h01, band ? 32'h02 : 32'h01, "stopped during a band reset");
      if (band)
        s_rst_n = 1'b1;
      else
        l5_rst_n = 1'b1;
      wait_us(64.0 * 0.061035 + 1.0);
      expect_reg(RegStatus, band ? 32'h02 : 32'h01, 32'h0, "band running after its reset");
      reg_write(RegStatus, 32'h0C);
    end

    // L5 stopped 64 core cycles after its pointer last moved, the event W1C
    reg_write(RegIrqEn, 32'h04);
    expect_irq(1'b0, "L5 running");
    u_l5.stop_clock(1'($urandom));
    begin
      realtime edge_ns;
      edge_ns = u_l5.last_edge_ns;
      checks++;
      if (irq !== 1'b0)
        error("L5 stop flagged before 64 core cycles had passed");
      while ($realtime < edge_ns + 80.0 * core_period_ns)
        @(posedge core_clk);
      checks++;
      if (irq !== 1'b1)
        error("L5 stop not flagged 80 core cycles after its last edge");
    end
    expect_reg(RegStatus, 32'h05, 32'h05, "L5 clock stopped");
    reg_write(RegStatus, 32'h04);
    expect_reg(RegStatus, 32'h05, 32'h01, "L5 stop event cleared");
    expect_irq(1'b0, "L5 stop event cleared");
    reg_write(RegIrqEn, 32'h0);

    // A band reset of 100 ns while its clock is stopped
    wait_us(2.0);
    l5_rst_n = 1'b0;
    #(100.5);
    l5_rst_n = 1'b1;
    wait_us(1.0);
    u_l5.restart_clock();
    wait_us(64.0 * 0.061035 + 1.0);
    expect_reg(RegStatus, 32'h01, 32'h0, "L5 running after a reset with its clock stopped");

    // All resets together at their minimum lengths
    reg_write(RegCtrl, 32'h06);
    @(posedge apb_clk);
    #(0.37 + real'($urandom % 190) / 10.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    fork
      begin
        #(core_reset_ns());
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * apb_period_ns + 0.5);
        apb_rst_n = 1'b1;
        u_apb.transfer(1'b0, RegId, 32'h0, 1'b1, data, failed, cycles);
        checks++;
        if (failed ? data !== 32'h0 : data !== 32'h41435131)
          error($sformatf("read as all resets end: pslverr %b data %h", failed, data));
      end
      begin
        #(4.0 * 61.035 + 0.5);
        l5_rst_n = 1'b1;
        s_rst_n = 1'b1;
      end
    join
    repeat (8)
      @(posedge apb_clk);
    expect_reg(RegCtrl, '1, 32'h0, "CTRL after all resets");
    expect_reg(RegId, '1, 32'h41435131, "ID after all resets");
  endtask

  // Band resets across a word's sample phases, a stream and the pointer's worst Gray values
  task automatic run_reset_band();
    start_monitors();
    bring_up();
    set_sweep(0, -Step600, Step600, 0, 192);
    add_satellite(0, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(0, 0.0), 50.0);
    add_satellite(1, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(0, 0.0), 50.0);
    sat_checks_allowed[0] = 3'b001;
    sat_checks_allowed[1] = 3'b001;
    reg_write(RegCtrl, 32'h07);

    // During the stream of the first L5 window
    wait_edges(0, 16384 + 2);
    repeat ($urandom % 1030)
      @(posedge core_clk);
    band_reset_at_phase(0, $urandom % 8);
    for (int phase = 0; phase < 8; phase++) begin
      wait_edges(0, longint'(40 + (phase % 3) * 8));
      band_reset_at_phase(0, phase);
      check_windows(0, 0, $sformatf("L5 after a reset at sample %0d of a word", phase));
    end

    // Pointer at word 1,365 (Gray all ones), then at word 2,047
    wait_edges(0, longint'(1365 * 8 + $urandom % 8));
    band_reset_at_phase(0, -1);
    check_windows(0, 0, "L5 after a reset at word 1365");
    wait_edges(0, longint'(2047 * 8 + $urandom % 8));
    band_reset_at_phase(0, -1);
    check_windows(0, 0, "L5 after a reset at word 2047");
    wait_edges(0, 16384 - 200);
    check_windows(0, 0, "L5 just before its first whole ring");
    wait_edges(0, 16384 + 300);
    check_windows(0, 0, "L5 after its first whole ring");

    // S went on all along
    wait_records(0, 0, 2, 1000.0);
  endtask

  // Band reset for four band cycles, starting at the given sample of a word (-1 where it falls)
  task automatic band_reset_at_phase(input logic band, input int phase);
    if (phase >= 0)
      while (((band ? u_s.edges : u_l5.edges) % 8) != longint'(phase))
        @(posedge core_clk);
    #(real'($urandom % 60));
    if (band)
      s_rst_n = 1'b0;
    else
      l5_rst_n = 1'b0;
    #(4.0 * 61.035 + 0.5);
    if (band)
      s_rst_n = 1'b1;
    else
      l5_rst_n = 1'b1;
  endtask

  // Random start state, every reset together, then a core reset alone in mid-search
  task automatic run_reset_all();
    logic [31:0] data;
    logic failed;
    int cycles;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    l5_rst_n = 1'b1;
    s_rst_n = 1'b1;
    u_l5.go = 1'b1;
    u_s.go = 1'b1;
    wait_us(0.3 + real'($urandom % 100) / 100.0);
    start_monitors();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    fork
      begin
        #(core_reset_ns());
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * apb_period_ns + 0.5);
        apb_rst_n = 1'b1;
        u_apb.transfer(1'b0, RegId, 32'h0, 1'b1, data, failed, cycles);
        checks++;
        if (failed ? data !== 32'h0 : data !== 32'h41435131)
          error($sformatf("read as all resets end: pslverr %b data %h", failed, data));
      end
      begin
        #(4.0 * 61.035 + 0.5);
        l5_rst_n = 1'b1;
        s_rst_n = 1'b1;
      end
    join
    expect_reg(RegId, '1, 32'h41435131, "ID after all resets");
    expect_reg(RegCtrl, '1, 32'h0, "CTRL after all resets");
    expect_reg(RegNoncoh, '1, 32'h0, "NONCOH after all resets");
    expect_reg(RegThresh, '1, 32'd160, "THRESH after all resets");
    expect_reg(RegSatCfg, '1, 32'h0, "SAT_CFG 0 after all resets");

    set_sweep(0, -Step600, Step600, 0, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(0, 0.0), 50.0);
    sat_checks_allowed[0] = 3'b001;
    reg_write(RegCtrl, 32'h07);
    wait_records(0, 0, 1, 2500.0);

    // Core reset alone while the search runs: registers stay, the search resumes
    wait_us(real'($urandom % 400));
    @(posedge core_clk);
    #(real'($urandom % 90) / 10.0);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    u_apb.transfer(1'b0, RegCtrl, 32'h0, 1'b1, data, failed, cycles);
    checks++;
    if (failed || data !== 32'h07)
      error($sformatf("first read after core reset: pslverr %b CTRL %h", failed, data));
    begin
      logic [31:0] stamp;
      realtime released_ns;
      released_ns = $realtime;
      reg_read(RegStamp, stamp);
      checks++;
      if (real'(stamp) > ($realtime - released_ns) / core_period_ns + 100.0)
        error($sformatf("STAMP %0d soon after a core reset", stamp));
    end
    wait_records(0, 0, 2, 2500.0);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    core_cycle = 0;
    phase_tolerance = 2;
    band_signals[0] = 0;
    band_signals[1] = 0;
    sweep_first = 0;
    sweep_step = 0;
    sweep_bins = 0;
    for (int k = 0; k < 16; k++) begin
      sat_used[k] = 1'b0;
      sat_exact[k] = 1'b0;
      exact_index[k] = 0;
      exact_count[k] = 0;
      sat_records[k] = 0;
      for (int c = 0; c < 3; c++)
        sat_check_count[k][c] = 0;
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";

    // A random start is judged only after the resets, so they start released
    core_rst_n = test_name == "reset_all";
    apb_rst_n = test_name == "reset_all";
    l5_rst_n = test_name == "reset_all";
    s_rst_n = test_name == "reset_all";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    $display("test %s", test_name);

    case (test_name)
      "workload": run_workload();
      "boc": run_boc();
      "rs_restart": run_rs_restart();
      "offset": run_offset();
      "collide": run_collide();
      "stop": run_stop();
      "reset_apb": run_reset_apb();
      "reset_band": run_reset_band();
      "reset_all": run_reset_all();
      "table_full": run_table_full();
      "retry": run_retry();
      "constant": run_constant();
      "pattern": run_pattern();
      default: error({"unknown test ", test_name});
    endcase

    // A second test runs after the first, from a fresh bring-up
    case (then_name)
      "": ;
      "reset_apb": run_reset_apb();
      "threshold": run_threshold();
      default: error({"unknown test ", then_name});
    endcase

    $display("records %0d, worst phase error %.2f points", records_checked, worst_phase);
    if (measure_bins && worst_bin_cycles > 0.0)
      $display("FIGURE bin_cycles %0d", int'(worst_bin_cycles));
    finish_run();
  end

endmodule
