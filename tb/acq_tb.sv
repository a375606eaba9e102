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
    limit_us = 4000.0;
    if ($test$plusargs("then=threshold") || $test$plusargs("then=check_disabled")
        || $test$plusargs("then=reset_apb"))
      limit_us = 5500.0;
    if ($test$plusargs("then=noncoh_restart") || $test$plusargs("test=noncoh_restart"))
      limit_us = 7000.0;
    if ($test$plusargs("test=bumpjump"))
      limit_us = 40000.0;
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
  logic [3:0] sat_checks_allowed [16];
  int sat_records [16];
  realtime sat_first_ns [16];
  logic [23:0] sat_mag [16];
  logic [63:0] sat_last_record [16];
  int sat_check_count [16][4];
  int band_signals [2];
  logic sat_exact [16];
  logic [31:0] exact_values [144];
  int exact_index [16];
  int exact_count [16];
  logic whole_boc_delay = 1'b0;
  real boc_delay_samples = 0.0;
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
    sat_checks_allowed[k] = 4'b0111;
    reg_write(RegSatG2 + 12'(8 * k), {6'h0, g2_s, 6'h0, g2_l5});
    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, mode, home, 1'b1});
    if (!present)
      return;
    l5_hz = home ? home_hz * L5CarrierHz / SCarrierHz : home_hz;
    s_hz = home ? home_hz : home_hz * SCarrierHz / L5CarrierHz;
    points = real'($urandom % 2048);

    // A restricted-service code whose delay at the home ring's first sample is a whole number of points
    // and boc_delay_samples raw samples, which sets how the bump-jump test moves from R = 4 L. Ring sample
    // 0 is taken at the band's second edge after its reset.
    if (mode && whole_boc_delay) begin
      real edge2_ns;
      real samples;
      edge2_ns = home ? u_s.last_edge_ns - real'(u_s.edges - 2) * u_s.period_ns
                      : u_l5.last_edge_ns - real'(u_l5.edges - 2) * u_l5.period_ns;
      samples = edge2_ns * RawRateHz * 1.0e-9 * (1.0 + home_hz / (home ? SCarrierHz : L5CarrierHz));
      points += (4.0 - (samples - 4.0 * $floor(samples / 4.0)) + boc_delay_samples) / 4.0;
    end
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
    sat_last_record[k] = record;
    if (!sat_checks_allowed[k][check]) begin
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
      @(u_sink.record_taken);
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
  // Sweep of 600 Hz bins, a step that divides by four. A BOC window lasts 0.5 ms, so its bins are twice as
  // wide and restricted-service sweeps step by 1,200 Hz.
  localparam logic [31:0] Step600 = 32'd1258288;
  localparam logic [31:0] Step1200 = 32'd2516576;

  function automatic real bin_hz(input int bin, input real fraction);
    return (real'(longint'($signed(sweep_first))) + (real'(bin) + fraction) * real'(longint'($signed(sweep_step))))
           / WordPerHz;
  endfunction

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // Returns just after the band edge that reaches the count
  task automatic wait_edges(input logic band, input longint count);
    while ((band ? u_s.edges : u_l5.edges) < count) begin
      if (band)
        @(posedge s_clk);
      else
        @(posedge l5_clk);
      #(0.001);
    end
  endtask

  task automatic start_monitors();
    u_sink.monitor_on = 1'b1;
    u_rs.monitor_on = 1'b1;
  endtask

  // Band edges and core edges in integer picoseconds. Rising core edge m lies at 2m + 1 half periods.
  function automatic longint core_half_ps();
    return longint'(core_period_ns * 500.0);
  endfunction

  function automatic longint core_edge_ps(input longint index);
    return (2 * index + 1) * core_half_ps();
  endfunction

  // First rising core edge strictly after a time. A band flop that moves on that same edge is seen one
  // edge later, but the two clocks are then in a race, which the runs avoid.
  function automatic longint core_edge_after(input longint time_ps);
    return (time_ps - core_half_ps()) / (2 * core_half_ps()) + 1;
  endfunction

  function automatic logic core_edge_at(input longint time_ps);
    return (time_ps - core_half_ps()) % (2 * core_half_ps()) == 0;
  endfunction

  // Time of a band's edge number count (its own count since its reset), while its clock runs until then
  function automatic longint edge_time_ps(input logic band, input longint count);
    longint last_ps;
    longint period_ps;
    longint now;
    last_ps = longint'((band ? u_s.last_edge_ns : u_l5.last_edge_ns) * 1000.0);
    period_ps = longint'((band ? u_s.period_ns : u_l5.period_ns) * 1000.0);
    now = band ? u_s.edges : u_l5.edges;
    return last_ps + (count - now) * period_ps;
  endfunction

  // Design latencies in core cycles, from a trace of the ports and chains. The pointer step that ends half
  // ring h (h = 1 at the first half after a band reset) comes four band edges after the half's last sample,
  // and the first beat of that window reaches the partitions eight core cycles after the first core edge
  // that follows it. The window job of a partition that made a restricted-service code is written
  // CodeJobCycles after the code's last beat is taken, two cycles more for each partition further east.
  localparam longint PointerEdges = 4;
  localparam longint FirstBeatCycles = 8;
  localparam longint CodeJobCycles = 12404;

  function automatic longint half_edge(input int half);
    return 8192 * longint'(half) + PointerEdges;
  endfunction

  function automatic longint first_beat_cycle(input logic band, input int half);
    return core_edge_after(edge_time_ps(band, half_edge(half))) + FirstBeatCycles;
  endfunction

  function automatic longint code_release_cycle(input longint job_cycle, input int part);
    return job_cycle - CodeJobCycles - 2 * longint'(part);
  endfunction

  // A held last beat must wait for its release and be taken in that very cycle, else the window job placed
  // from it misses its target. Waits for it until the deadline.
  task automatic expect_release(input logic band, input logic [5:0] sat, input int match, input string what,
                                input realtime deadline_ns);
    int key;
    longint planned;
    key = u_rs.hold_key(band, sat, match);
    planned = u_rs.release_cycle[key];
    while (!u_rs.hold_taken.exists(key) && $realtime < deadline_ns)
      wait_us(1.0);
    checks++;
    if (!u_rs.hold_taken.exists(key))
      error($sformatf("%s: the last beat of code %0d of satellite %0d was never taken, planned for cycle %0d", what,
                      match, sat, planned));
    else if (u_rs.hold_taken[key] != planned || !u_rs.hold_waited.exists(key) || u_rs.hold_waited[key] != planned - 1)
      error($sformatf("%s: the last beat of code %0d of satellite %0d was taken at cycle %0d, planned for %0d", what,
                      match, sat, u_rs.hold_taken[key], planned));
    else
      $display("[%0t] %s: last code beat taken at cycle %0d as planned", $time, what, planned);
  endtask

  // A pause of one nanosecond moves every later edge of the band off a core edge that it would meet
  task automatic nudge_band(input logic band);
    if (band) begin
      u_s.stop_clock(1'b0);
      #(1.0);
      u_s.restart_clock();
    end else begin
      u_l5.stop_clock(1'b0);
      #(1.0);
      u_l5.restart_clock();
    end
  endtask

  task automatic keep_off_core_edge(input logic band, input int half);
    while (core_edge_at(edge_time_ps(band, half_edge(half))))
      nudge_band(band);
  endtask

  // A band reset of four band cycles
  task automatic band_reset(input logic band);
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

  // Sustained search on both bands with the cross-band check, every clock nominal. The S ring restarts
  // 420 us after the L5 one, so that the check of the first L5 candidate finds an S window just after
  // its codes are made.
  task automatic run_workload();
    start_monitors();
    bring_up();
    check_registers();
    expect_irq(1'b0, "after reset");

    set_sweep(0, -Step600, Step600, 3, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(3, 0.0), 50.0);
    add_satellite(1, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(2, 0.0), 50.0);
    add_satellite(2, 6'd5, 1'b0, 1'b0, 10'h15B, 10'h36E, 1'b0, 0.0, 0.0);
    sat_checks_allowed[0] = 4'b0010;
    sat_checks_allowed[1] = 4'b0010;
    sat_checks_allowed[2] = 4'b0010;
    reg_write(RegIrqEn, 32'h10);
    u_sink.hold_off = 1'b1;
    u_sink.ready_percent = 35;
    reg_write(RegCtrl, 32'h0F);
    wait_edges(0, 6881);
    band_reset(1'b1);

    // The first record waits: irq, STATUS and its phase at the first res_valid cycle
    if (res_valid !== 1'b1)
      @(posedge res_valid);
    checks++;
    if ($realtime > 2.5e6)
      error("no record within 2.5 ms");
    expect_irq(1'b1, "result waiting");
    expect_reg(RegStatus, 32'h10, 32'h10, "result waiting");
    wait_us(150.0 + real'($urandom % 50));
    u_sink.hold_off = 1'b0;

    wait_records(0, 1, 1, 500.0);
    reg_write(RegIrqEn, 32'h0);
    expect_irq(1'b0, "IRQ_EN cleared");
  endtask

  // Restricted-service sweep on L5 whose best peak came before two L5 stops, with the bump-jump test on.
  // The design frees it at the sweep's close, so it asks for no code again and sends no record.
  int epoch_satellite = -1;
  int epoch_stops = 0;
  realtime epoch_close_ns;

  // Any stop since the best window frees the candidate at its close, four or eight as well as one
  // (reference model, rules)
  function automatic int epoch_requests(input int bin_count, input int stops);
    return bin_count + (stops == 0 ? 1 : 0);
  endfunction

  task automatic start_epoch_sweep(input int k, input logic [5:0] sat);
    longint first_beat;
    epoch_satellite = k;
    u_rs.release_cycle[u_rs.hold_key(1'b0, sat, 1)] = -1;
    add_satellite(k, sat, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    sat_checks_allowed[k] = 4'b0000;

    // No sweep after this one, which has started once its first code is asked for
    while (!u_rs.requests_of.exists({1'b0, sat}))
      wait_us(1.0);
    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, 1'b1, 1'b0, 1'b0});

    // Bin 0 takes the first L5 half; bin 1 makes its code until both L5 resets are over
    first_beat = first_beat_cycle(1'b0, 1);
    #((real'(core_edge_ps(first_beat + 2000)) - $realtime * 1000.0) / 1000.0);
    band_reset(1'b0);
    wait_us(5.0);
    band_reset(1'b0);
    epoch_stops = 2;
    wait_us(2.0);
    u_rs.release_cycle[u_rs.hold_key(1'b0, sat, 1)] = core_cycle;

    // Bin 1 takes the first half written after the second reset
    wait_edges(1'b0, half_edge(1));
    epoch_close_ns = $realtime + 26000.0 * core_period_ns;
  endtask

  task automatic check_epoch_sweep(input logic [5:0] sat);
    if (epoch_satellite < 0)
      return;
    if ($realtime < epoch_close_ns + 20000.0)
      #(epoch_close_ns + 20000.0 - $realtime);
    checks++;
    if (!u_rs.requests_of.exists({1'b0, sat}) || u_rs.requests_of[{1'b0, sat}] != epoch_requests(2, epoch_stops))
      error($sformatf("satellite %0d found before two L5 stops: %0d code requests, expected %0d and no test", sat,
                      u_rs.requests_of.exists({1'b0, sat}) ? u_rs.requests_of[{1'b0, sat}] : 0,
                      epoch_requests(2, epoch_stops)));
  endtask

  // Core reset in the middle of a restricted-service code, then the search restarts by itself. On L5, a
  // candidate found before two stops is freed.
  task automatic run_rs_restart();
    start_monitors();
    bring_up();
    u_rs.stale_beats = 4;
    u_rs.headless_beats = 10;
    u_rs.gap_percent = 10;

    // Both bin words are negative, -2,400 and -1,200 Hz, and the signal lies on bin 1. A word not halved
    // would search -4,800 and -2,400 Hz, and one halved as if unsigned about 1 MHz away.
    // The code's delay lies one raw sample past a whole point, so the bump-jump test moves once to the
    // late side and passes on the next window
    set_sweep(0, -2 * Step1200, Step1200, 1, 192);
    whole_boc_delay = 1'b1;
    boc_delay_samples = -1.0;
    add_satellite(0, 6'd29, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.0), 56.0);
    whole_boc_delay = 1'b0;
    boc_delay_samples = 0.0;
    sat_checks_allowed[0] = 4'b0001;
    reg_write(RegCtrl, 32'h17);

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

    // The L5 sweep starts once both S bins have asked for their codes
    while (!u_rs.requests_of.exists({1'b1, 6'd29}) || u_rs.requests_of[{1'b1, 6'd29}] < 3)
      wait_us(1.0);
    start_epoch_sweep(1, 6'd45);
    wait_records(0, 0, 1, 1500.0);
    checks++;
    if (u_rs.answers < 1)
      error("no restricted-service code was taken after the core reset");
    check_epoch_sweep(6'd45);
  endtask

  // Two-bin restricted-service sweeps with the bump-jump test and the signal in bin 0, one on each band.
  // The home band stops four times (L5) or eight times (S) between the window of the best peak and the
  // close, which a two-bit count would take for none. The L5 stops come while bin 0 still runs on that
  // window, the S stops once its peak has reached the table. As in rs_restart each satellite is disabled
  // once its sweep has started, so that every code asked for by the close is one of its bins' or the
  // test's. Both are then enabled again and must be swept again.
  localparam logic [5:0] FourStopSatellite = 6'd38;
  localparam logic [5:0] EightStopSatellite = 6'd21;

  // A BOC bin's peak reaches the table about 25,800 cycles after the first beat of its window (trace)
  localparam longint StopsAfterPeak = 30000;

  // One stop, a clock stop of 2 to 3 us or a band reset, seen in STATUS as a stop event with the band
  // running again, so that the next stop is a stop of its own
  task automatic counted_stop(input logic band, input logic reset, input string what);
    logic [31:0] status;
    realtime start_ns;
    if (reset) begin
      band_reset(band);
    end else begin
      if (band)
        u_s.stop_clock(1'($urandom));
      else
        u_l5.stop_clock(1'($urandom));
      wait_us(2.0 + real'($urandom % 1000) / 1000.0);
      if (band)
        u_s.restart_clock();
      else
        u_l5.restart_clock();
    end
    start_ns = $realtime;
    do begin
      reg_read(RegStatus, status);
    end while (status[band] && $realtime < start_ns + 5000.0);
    checks++;
    if (status[band] || !status[2 + band])
      error($sformatf("%s: STATUS %h after a %s, expected a stop event with %s running", what, status,
                      reset ? "band reset" : "clock stop", band ? "S" : "L5"));
    reg_write(RegStatus, band ? 32'h08 : 32'h04);
  endtask

  // Clock stops and band resets in turn, the last one a reset, so that the bin still to run takes the
  // first half after it
  task automatic stop_home_band(input logic band, input int from, input int to, input string what);
    for (int n = from; n < to; n++)
      counted_stop(band, n % 2 == 1, $sformatf("%s, stop %0d", what, n + 1));
  endtask

  task automatic wait_cycle(input longint cycle);
    if (real'(core_edge_ps(cycle)) > $realtime * 1000.0)
      #((real'(core_edge_ps(cycle)) - $realtime * 1000.0) / 1000.0);
  endtask

  task automatic disable_when_started(input int k, input logic band, input logic [5:0] sat);
    while (!u_rs.requests_of.exists({band, sat}))
      wait_us(1.0);
    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, 1'b1, band, 1'b0});
  endtask

  // Codes asked for by 20 us after the close
  task automatic check_stop_close(input logic band, input logic [5:0] sat, input int stops, input realtime close_ns,
                                  input string what, output logic freed);
    int seen;
    if ($realtime < close_ns + 20000.0)
      #(close_ns + 20000.0 - $realtime);
    seen = u_rs.requests_of.exists({band, sat}) ? u_rs.requests_of[{band, sat}] : 0;
    freed = seen == epoch_requests(2, stops);
    checks++;
    if (!freed)
      error($sformatf("%s between the best window and the close: satellite %0d asked for %0d codes, %s",
                      what, sat, seen, $sformatf("expected %0d and no test", epoch_requests(2, stops))));
    else
      $display("[%0t] %s: satellite %0d freed at its close after %0d codes", $time, what, sat, seen);
  endtask

  // Both bins of the next sweep ask for their codes. A test asks for one and keeps the code generator.
  task automatic expect_next_sweep(input logic band, input logic [5:0] sat, input int seen, input realtime deadline_ns,
                                   input string what);
    while (u_rs.requests_of[{band, sat}] < seen + 2 && $realtime < deadline_ns)
      wait_us(1.0);
    checks++;
    if (u_rs.requests_of[{band, sat}] < seen + 2)
      error($sformatf("%s: satellite %0d not swept again once enabled, %0d codes asked for since, expected 2", what,
                      sat, u_rs.requests_of[{band, sat}] - seen));
    else
      $display("[%0t] %s: satellite %0d swept again", $time, what, sat);
  endtask

  task automatic run_stop_count();
    longint l5_beat;
    longint s_beat;
    int half;
    int key;
    logic four_freed;
    logic eight_freed;
    realtime deadline_ns;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd0, Step1200, 1, 192);
    reg_write(RegStatus, 32'h0C);

    // L5: bin 0 takes the first half, and bin 1 makes its code until the stops are over
    key = u_rs.hold_key(1'b0, FourStopSatellite, 1);
    u_rs.release_cycle[key] = -1;
    add_satellite(0, FourStopSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    sat_checks_allowed[0] = 4'b0000;
    reg_write(RegCtrl, 32'h17);
    disable_when_started(0, 1'b0, FourStopSatellite);
    l5_beat = first_beat_cycle(1'b0, 1);
    wait_cycle(l5_beat + 2000);
    stop_home_band(1'b0, 0, 4, "four L5 stops");
    checks++;
    if (!u_rs.hold_waited.exists(key) || u_rs.hold_taken.exists(key))
      error("four L5 stops: the code of bin 1 was not held through the stops");
    u_rs.release_cycle[key] = core_cycle;

    // S: bin 0's job is written 3,000 cycles before the first beat of a half and bin 1's 512 cycles after
    // it, so that bin 1 waits for the next half and each stop sends it back to wait again. Both codes are
    // made before the L5 close, from when a test of the L5 candidate would keep the code generator.
    half = 1;
    while (first_beat_cycle(1'b1, half) - 3000 - CodeJobCycles - 6 < core_cycle + 2000)
      half++;
    s_beat = first_beat_cycle(1'b1, half);
    u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 0)] = code_release_cycle(s_beat - 3000, 3);
    u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 1)] = code_release_cycle(s_beat + 512, 3);
    add_satellite(1, EightStopSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    sat_checks_allowed[1] = 4'b0000;
    disable_when_started(1, 1'b1, EightStopSatellite);

    fork
      begin
        wait_edges(1'b0, half_edge(1));
        check_stop_close(1'b0, FourStopSatellite, 4, $realtime + 26000.0 * core_period_ns, "four L5 stops",
                         four_freed);
      end

      // A test of the L5 candidate, on a design that runs one, lasts up to two L5 halves from the L5
      // close. The last S stop waits until 55,000 cycles after the first beat, which brings the S close
      // after such a test has ended.
      begin
        expect_release(1'b1, EightStopSatellite, 0, "eight S stops, bin 0", real'(core_edge_ps(s_beat)) / 1000.0);
        expect_release(1'b1, EightStopSatellite, 1, "eight S stops, bin 1",
                       real'(core_edge_ps(s_beat + 1000)) / 1000.0);
        wait_cycle(s_beat + StopsAfterPeak);
        stop_home_band(1'b1, 0, 7, "eight S stops");
        wait_cycle(s_beat + 55000);
        stop_home_band(1'b1, 7, 8, "eight S stops");
        wait_edges(1'b1, half_edge(1));
        check_stop_close(1'b1, EightStopSatellite, 8, $realtime + 26000.0 * core_period_ns, "eight S stops",
                         eight_freed);
      end
    join

    // A new CODE_SHIFT leaves no partition with a matching code, so a new sweep asks for its codes at once.
    // A candidate that was tested instead is not followed further.
    reg_write(RegCodeShift, 32'h3FF);
    reg_write(RegSatCfg, {18'h0, FourStopSatellite, 5'h0, 1'b1, 1'b0, 1'b1});
    reg_write(RegSatCfg + 12'd8, {18'h0, EightStopSatellite, 5'h0, 1'b1, 1'b1, 1'b1});
    deadline_ns = $realtime + 100000.0;
    if (four_freed)
      expect_next_sweep(1'b0, FourStopSatellite, epoch_requests(2, 4), deadline_ns, "four L5 stops");
    if (eight_freed)
      expect_next_sweep(1'b1, EightStopSatellite, epoch_requests(2, 8), deadline_ns, "eight S stops");
  endtask

  // Restricted-service satellites on L5 checked on S, whose windows end 449.5 us after the L5 ones, S 16 ppm
  // slow. The second satellite lies at a bin edge, and its check follows the failed check of the first,
  // which is absent on S. That first check starts while a third sweep's bins wait for the code generator.
  task automatic run_offset();
    u_s.start_ns = 449500.0;
    u_s.period_ns = 61.036;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd0, Step1200, 0, 192);
    add_satellite(0, 6'd37, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    u_s.signal_on[sat_signal[0]] = 1'b0;

    // Its check ends after the third failed peak and frees the entry. The second check ends at its first
    // passing peak, and the peaks of its stale jobs are ignored (reference model, rules).
    sat_checks_allowed[0] = 4'b0000;
    reg_write(RegCtrl, 32'h0F);
    wait_us(2.0);

    // Three bins for the others, whose sweeps start later
    reg_write(RegBins, 2);
    sweep_bins = 2;
    add_satellite(1, 6'd14, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.5), 56.0);
    sat_checks_allowed[1] = 4'b0010;
    add_satellite(2, 6'd19, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_checks_allowed[2] = 4'b0000;
    wait_records(1, 1, 1, 2000.0);
  endtask

  // One restricted-service satellite entered on both bands. The S entry is swept once, so a partition keeps
  // its S code; the L5 entry is then found and checked on S. A third sweep holds the code generator all
  // along and its second bin waits for it, so the check must take the partition that holds its code.
  localparam logic [5:0] HeldSatellite = 6'd27;
  localparam logic [5:0] BlockingSatellite = 6'd52;

  task automatic run_held_code();
    for (int k = 0; k < 16; k++) begin
      sat_used[k] = 1'b0;
      sat_exact[k] = 1'b0;
      sat_records[k] = 0;
      for (int c = 0; c < 4; c++)
        sat_check_count[k][c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      u_l5.signal_on[s] = 1'b0;
      u_s.signal_on[s] = 1'b0;
    end
    band_signals[0] = 0;
    band_signals[1] = 0;
    start_monitors();
    bring_up();

    // Every check job searches the bin of the home peak
    set_sweep(0, 32'd0, 32'd0, 0, 192);
    u_rs.release_cycle[u_rs.hold_key(1'b0, BlockingSatellite, 0)] = -1;
    add_satellite(0, HeldSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_checks_allowed[0] = 4'b0000;
    add_satellite(1, HeldSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, 0.0, 56.0);
    sat_checks_allowed[1] = 4'b0010;
    u_s.signal_on[sat_signal[1]] = 1'b0;
    reg_write(RegCtrl, 32'h0F);

    // No second sweep of the S entry, then two bins for the blocking sweep
    while (!u_rs.requests_of.exists({1'b1, HeldSatellite}) || !u_rs.requests_of.exists({1'b0, HeldSatellite}))
      wait_us(1.0);
    reg_write(RegSatCfg, {18'h0, HeldSatellite, 5'h0, 1'b1, 1'b1, 1'b0});
    reg_write(RegBins, 1);
    add_satellite(2, BlockingSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_checks_allowed[2] = 4'b0000;

    // The S entry's bin takes the first S half and finds nothing
    wait_edges(1'b1, half_edge(1));
    u_s.signal_on[sat_signal[1]] = 1'b1;
    wait_records(1, 1, 1, 1000.0);
    checks++;
    if (u_rs.requests_of[{1'b1, HeldSatellite}] != 1)
      error($sformatf("the check asked for its S code again, %0d requests in all",
                      u_rs.requests_of[{1'b1, HeldSatellite}]));
    u_rs.release_cycle[u_rs.hold_key(1'b0, BlockingSatellite, 0)] = core_cycle;
  endtask

  // Cross-band checks that meet a disabled other band, one on each home band, then checks once that band is
  // enabled again. The S candidate passes a bump-jump test first, so that it meets the check there rather
  // than at its sweep's close.
  localparam logic [5:0] DisabledL5Satellite = 6'd7;
  localparam logic [5:0] DisabledSSatellite = 6'd34;

  // A record of any check field, which check_record judges
  task automatic wait_next_record(input int k, input real timeout_us);
    int seen;
    realtime deadline;
    seen = sat_records[k];
    deadline = $realtime + timeout_us * 1000.0;
    while (sat_records[k] == seen && $realtime < deadline)
      wait_us(1.0);
    checks++;
    if (sat_records[k] == seen)
      error($sformatf("no record for satellite %0d within %.0f us", sat_number[k], timeout_us));
  endtask

  task automatic run_check_disabled();
    // Fresh bench state after a first test
    for (int k = 0; k < 16; k++) begin
      sat_used[k] = 1'b0;
      sat_exact[k] = 1'b0;
      sat_records[k] = 0;
      for (int c = 0; c < 4; c++)
        sat_check_count[k][c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      u_l5.signal_on[s] = 1'b0;
      u_s.signal_on[s] = 1'b0;
    end
    band_signals[0] = 0;
    band_signals[1] = 0;
    u_l5.fixed_on = 1'b0;
    u_l5.pattern_on = 1'b0;
    u_s.fixed_on = 1'b0;
    u_s.pattern_on = 1'b0;
    u_sink.hold_off = 1'b0;
    u_sink.ready_percent = 100;
    u_rs.release_cycle.delete();
    u_rs.requests_of.delete();
    start_monitors();
    bring_up();
    set_sweep(0, 32'd0, Step1200, 0, 192);

    // The S code delay lies on a whole point, so that the bump-jump test passes at once
    whole_boc_delay = 1'b1;
    add_satellite(0, DisabledSSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    whole_boc_delay = 1'b0;
    add_satellite(1, DisabledL5Satellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);

    // S with L5 disabled, after the bump-jump test
    sat_checks_allowed[0] = 4'b1000;
    sat_checks_allowed[1] = 4'b1000;
    reg_write(RegCtrl, 32'h1D);
    wait_next_record(0, 1500.0);
    checks++;
    if (u_rs.requests_of.exists({1'b0, DisabledSSatellite}))
      error("the S candidate asked for its L5 code while L5 was disabled");

    // L5 with S disabled. The S sweep that started at the last record closes with L5 enabled again.
    sat_checks_allowed[0] = 4'b0010;
    reg_write(RegCtrl, 32'h0B);
    wait_next_record(1, 1000.0);
    checks++;
    if (u_rs.requests_of.exists({1'b1, DisabledL5Satellite}))
      error("the L5 candidate asked for its S code while S was disabled");

    // S enabled again
    sat_checks_allowed[1] = 4'b0010;
    reg_write(RegCtrl, 32'h0F);
    wait_records(0, 1, 1, 1500.0);
    wait_records(1, 1, 1, 1500.0);
  endtask

  // Windows of the two bands 2 to 7 core cycles apart, every sweep reported
  task automatic run_collide();
    u_s.start_ns = 2.0 * core_period_ns;
    u_s.period_ns = 61.036;
    aligned_bands = 1'b1;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd524288, 32'd0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      add_satellite(k, 6'(k * 5 + 2), k >= 2, 1'b0, 10'(k * 97 + 33), 10'(k * 61 + 7), k == 0 || k == 2,
                    bin_hz(0, 0.0), 50.0);
      sat_checks_allowed[k] = 4'b0001;
    end
    measure_bins = 1'b1;
    reg_write(RegCtrl, 32'h07);
    for (int k = 0; k < 4; k++)
      wait_records(k, 0, 1, 1500.0);
  endtask

  // Two-window BOC bins on every partition while L5 stops under them. Each bin computes its first window
  // when the band stops and restarts, and must drop it and sum two windows written wholly after the
  // restart, so no record may come before the second of them completes. Then the same with a band reset,
  // and with a later clock stop while the bins wait for their second window.
  localparam logic [5:0] RestartSatellite = 6'd33;
  localparam logic [31:0] Step1000 = 32'd2097152;

  // Ring sample 0 is taken at the second band edge after the reset
  function automatic int l5_half_of(input longint edge_count);
    return int'((edge_count - 2) / 8192) + 1;
  endfunction

  // Half taken by bins whose window jobs are all written by the given core cycle
  function automatic int l5_next_half(input longint job_cycle);
    int half;
    half = 1;
    while (first_beat_cycle(1'b0, half) <= job_cycle)
      half++;
    return half;
  endfunction

  // No record before half fresh + 1 completes, then one before the half after it completes
  task automatic expect_fresh_record(input int k, input int seen, input int fresh, input string what);
    realtime done_ns;
    wait_edges(1'b0, half_edge(fresh + 1));
    done_ns = $realtime;
    checks++;
    if (sat_records[k] != seen) begin
      error($sformatf("%s: record at %.1f us, before the second half written after the restart completed at %.1f us",
                      what, sat_first_ns[k] / 1000.0, done_ns / 1000.0));
      return;
    end
    while (sat_records[k] == seen && (u_l5.edges < half_edge(fresh + 2) || u_l5.stopped))
      wait_us(1.0);
    checks++;
    if (sat_records[k] == seen)
      error($sformatf("%s: no record by the half after the second one written after the restart", what));
    else
      $display("[%0t] %s: record %.1f us after the second half written after the restart", $time, what,
               (sat_first_ns[k] - done_ns) / 1000.0);
  endtask

  task automatic run_noncoh_restart();
    longint job_cycle;
    longint stop_edges;
    int half;
    int seen;
    logic measured;
    for (int k = 0; k < 16; k++) begin
      sat_used[k] = 1'b0;
      sat_exact[k] = 1'b0;
      sat_records[k] = 0;
      for (int c = 0; c < 4; c++)
        sat_check_count[k][c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      u_l5.signal_on[s] = 1'b0;
      u_s.signal_on[s] = 1'b0;
    end
    band_signals[0] = 0;
    band_signals[1] = 0;
    aligned_bands = 1'b0;

    // The bin figure stays that of the test before, so these BOC records are left out of it
    measured = measure_bins;
    measure_bins = 1'b0;
    u_rs.release_cycle.delete();
    u_rs.requests_of.delete();
    start_monitors();
    bring_up();

    // Four bins from -1.5 kHz in 1 kHz steps, the signal in bin 1. The last beats of the four codes are
    // marked, so that the half the bins take follows from when they were taken.
    set_sweep(1, -3 * (Step1000 >> 1), Step1000, 3, 0);
    for (int m = 0; m < 4; m++)
      u_rs.release_cycle[u_rs.hold_key(1'b0, RestartSatellite, m)] = 0;
    add_satellite(0, RestartSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.0), 56.0);
    sat_checks_allowed[0] = 4'b0001;
    reg_write(RegCtrl, 32'h07);
    job_cycle = 0;
    for (int m = 0; m < 4; m++) begin
      int key;
      key = u_rs.hold_key(1'b0, RestartSatellite, m);
      while (!u_rs.hold_taken.exists(key) && $realtime < 1.0e6)
        wait_us(1.0);
      if (u_rs.hold_taken.exists(key) && u_rs.hold_taken[key] + CodeJobCycles + 2 * m > job_cycle)
        job_cycle = u_rs.hold_taken[key] + CodeJobCycles + 2 * m;
    end
    half = l5_next_half(job_cycle);
    checks++;
    if (first_beat_cycle(1'b0, half) - job_cycle < 1000)
      error($sformatf("the last window job, due at cycle %0d, lies too near the first beat of half %0d", job_cycle,
                      half));

    // Clock stop of 3 us while the partitions compute that half
    wait_edges(1'b0, half_edge(half));
    wait_us(5.0 + real'($urandom % 150));
    seen = sat_records[0];
    u_l5.stop_clock(1'($urandom));
    stop_edges = u_l5.edges;
    $display("[%0t] L5 clock stopped at edge %0d while the bins compute half %0d", $time, stop_edges, half);
    wait_us(3.0);
    u_l5.restart_clock();
    expect_fresh_record(0, seen, l5_half_of(stop_edges) + 1, "L5 clock stop while bins compute");

    // The satellite is swept again at once on the partitions that hold its code. A band reset comes while
    // they compute their first half.
    half = l5_next_half(core_edge_after(longint'(sat_first_ns[0] * 1000.0)) + 300);
    wait_edges(1'b0, half_edge(half));
    wait_us(5.0 + real'($urandom % 150));
    seen = sat_records[0];
    band_reset(1'b0);
    $display("[%0t] L5 reset while the bins compute half %0d", $time, half);

    // The bins take the first half after the reset and wait for the second. L5 stops again then.
    wait_edges(1'b0, half_edge(1));
    wait_us(300.0 + real'($urandom % 100));
    checks++;
    if (sat_records[0] != seen)
      error($sformatf("L5 reset while bins compute: record at %.1f us, before the second half after the reset",
                      sat_first_ns[0] / 1000.0));
    seen = sat_records[0];
    u_l5.stop_clock(1'($urandom));
    stop_edges = u_l5.edges;
    $display("[%0t] L5 clock stopped at edge %0d while the bins wait for their second half", $time, stop_edges);
    wait_us(3.0);
    u_l5.restart_clock();
    expect_fresh_record(0, seen, l5_half_of(stop_edges) + 1, "L5 clock stop while bins wait");
    measure_bins = measured;
  endtask

  // Bump-jump test on one restricted-service satellite at a time, a single BOC path in noise of sigma 1 a
  // part, its code delay a whole number of points and 0 to 3 raw samples at the first sample of a half.
  // The record's lag is worked out from its phase and the stamp of the window of the best peak, and must be
  // that of the main peak, (d + 2) >> 2 for a delay of d raw samples.
  localparam longint StampCycles = 1;
  localparam longint BocPhaseRate = 2 * 83772314;

  // Each code asked for, by the core cycle of its request
  longint request_cycle [int];
  logic request_open = 1'b0;

  always @(negedge core_clk) begin
    if (rs_req === 1'b1 && !request_open)
      request_cycle[int'({rs_req_band, rs_req_id})] = core_cycle;
    request_open = rs_req === 1'b1;
  end

  // A window completes one core edge after the first core edge that follows its pointer step (trace)
  function automatic longint l5_stamp_cycle(input int half);
    return core_edge_after(edge_time_ps(1'b0, half_edge(half))) + StampCycles;
  endfunction

  // Lag that a record carries, from its phase at its first res_valid cycle
  function automatic int record_lag(input logic [63:0] record, input realtime first_ns, input int home);
    longint elapsed;
    elapsed = core_edge_after(longint'(first_ns * 1000.0)) - 1 - l5_stamp_cycle(home);
    return int'((2048 + ((elapsed * BocPhaseRate) >>> 32) - longint'(record[53:43])) % 2048);
  endfunction

  int bumpjump_tests = 0;
  int bumpjump_rejected = 0;

  // The signal's code phase at sample 0 of the next half is given in points, -d / 4 for a delay of d raw
  // samples, and its carrier phase in turns, or drawn when negative. The satellite is tested up to three
  // times, and any rejection fails the case.
  task automatic bumpjump_case(input int k, input logic [5:0] sat, input real amplitude, input real points,
                               input real carrier_turn, input string what);
    int half;
    int home;
    int tests;
    int seen;
    real start_ns;
    logic recorded;

    half = l5_half_of(u_l5.edges) + 1;
    start_ns = real'(edge_time_ps(1'b0, 2 + 8192 * longint'(half - 1))) / 1000.0;
    u_l5.add_signal(0, 1'b1, rs_chips(sat, 1'b0), 0.0, points - start_ns * 4.096e-3, 56.0);
    u_l5.signal_amplitude[0] = amplitude;
    if (carrier_turn >= 0.0)
      u_l5.signal_carrier0[0] = 2.0 * Pi * carrier_turn;

    // Swept from the start of that half, so that the bin takes it whole
    wait_edges(1'b0, 2 + 8192 * longint'(half - 1));
    add_satellite(k, sat, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_present[k] = 1'b1;
    sat_signal[k] = 0;
    sat_checks_allowed[k] = 4'b0001;

    // The first code is the bin's, and every later one a test's. The satellite is disabled at each test,
    // so that a rejection is seen as no record and a pass gives no further sweep.
    recorded = 1'b0;
    for (tests = 0; tests < 3 && !recorded; tests++) begin
      realtime deadline;
      if (tests > 0)
        reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, 1'b1, 1'b0, 1'b1});
      deadline = $realtime + 1.5e6;
      while ((!u_rs.requests_of.exists({1'b0, sat}) || u_rs.requests_of[{1'b0, sat}] < tests + 2)
             && $realtime < deadline)
        wait_us(1.0);
      checks++;
      if ($realtime >= deadline) begin
        error($sformatf("%s: satellite %0d, no test within 1.5 ms", what, sat));
        break;
      end
      reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, 1'b1, 1'b0, 1'b0});
      bumpjump_tests++;
      seen = sat_records[k];
      deadline = $realtime + 1.8e6;
      while (sat_records[k] == seen && $realtime < deadline)
        wait_us(1.0);
      recorded = sat_records[k] != seen;
      if (!recorded) begin
        bumpjump_rejected++;
        $display("[%0t] %s: satellite %0d rejected by test %0d", $time, what, sat, tests + 1);
        checks++;
        if (tests == 0)
          error($sformatf("%s: satellite %0d rejected", what, sat));
      end
    end
    if (!recorded) begin
      error($sformatf("%s: satellite %0d rejected by all %0d tests", what, sat, tests));
      return;
    end

    // The window of the best peak is the last half that a bin had finished with by the test's request
    home = 1;
    while (first_beat_cycle(1'b0, home + 1) + 20000 < request_cycle[int'({1'b0, sat})])
      home++;
    begin
      real delay;
      int expected;
      int lag;
      delay = -4.0 * u_l5.code_points(0, real'(edge_time_ps(1'b0, 2 + 8192 * longint'(home - 1))) / 1000.0);
      delay -= 8192.0 * $floor(delay / 8192.0);
      expected = ((int'(delay) % 8192 + 2) % 8192) >> 2;
      lag = record_lag(sat_last_record[k], sat_first_ns[k], home);
      checks++;
      if (lag != expected)
        error($sformatf("%s: satellite %0d, delay %.2f raw samples at half %0d, record lag %0d, main peak at %0d",
                        what, sat, delay, home, lag, expected));
      else
        $display("[%0t] %s: satellite %0d, delay %.2f raw samples, lag %0d after %0d test(s)", $time, what, sat,
                 delay, lag, tests);
    end
    u_l5.signal_on[0] = 1'b0;
  endtask

  // Fresh noise in every sample at three amplitudes and each offset, then the held case of
  // tests/cases/acq_bumpjump: every window the same, which release 2.1 rejects at each test
  task automatic run_bumpjump();
    real amplitudes [3] = '{0.3, 0.2, 0.15};
    logic [31:0] held [5];

    // A lag rounded up from two raw samples past a point puts the phase up to 2.3 points under the
    // signal's, and the lag itself is checked exactly
    phase_tolerance = 3;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd0, Step1200, 0, 0);
    reg_write(RegCtrl, 32'h17);
    for (int a = 0; a < 3; a++)
      for (int offset = 0; offset < 4; offset++)
        bumpjump_case(4 * a + offset, 6'(4 * a + offset + 1), amplitudes[a],
                      real'($urandom % 2048) - real'(offset) / 4.0, -1.0,
                      $sformatf("bump-jump at %.2f sigma, offset %0d", amplitudes[a], offset));

    $readmemh("tests/cases/acq_bumpjump/held.hex", held);
    u_l5.held_seed = held[0];
    begin
      int delay;
      real amplitude;
      delay = int'(held[2]);
      amplitude = real'(held[3]) / 1000.0;
      bumpjump_case(12, 6'(held[1]), amplitude, 2048.0 - real'(delay) / 4.0, real'(held[4]) / 1000.0,
                    $sformatf("bump-jump at %.2f sigma, offset %0d, held noise %0d", amplitude, delay % 4, held[0]));
    end
    u_l5.held_seed = 0;
    $display("bump-jump tests %0d", bumpjump_tests);
    $display("FIGURE bumpjump_rejected %0d", bumpjump_rejected);
  endtask

  // Band clock stops while a cross-band check waits on the band. Restricted-service satellites take half
  // rings, so each window lasts 0.5 ms.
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
    set_sweep(0, 32'd0, Step1200, 0, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    add_satellite(1, 6'd23, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    sat_checks_allowed[0] = 4'b0110;
    sat_checks_allowed[1] = 4'b0110;
    reg_write(RegIrqEn, 32'h0C);
    reg_write(RegCtrl, 32'h0F);

    // A two-bin S sweep with its signal in bin 1. Both bins get their window jobs after the first half has
    // streamed, so both wait when S stops and are retried after its restart.
    wait_us(2.0);
    reg_write(RegBins, 1);
    sweep_bins = 1;
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd40, 0)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 2000, 2);
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd40, 1)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 3300, 3);
    add_satellite(2, 6'd40, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.0), 56.0);
    sat_checks_allowed[2] = 4'b0001;
    while (!u_rs.requests_of.exists({1'b1, 6'd40}))
      wait_us(1.0);
    reg_write(RegBins, 0);

    // S stops while the L5 candidate waits for its S window, close to the end of the half
    wait_edges(1, 16384 - 100 - $urandom % 300);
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
    for (int n = 0; n < 50 && sat_check_count[0][2] == 0; n++) begin
      check_windows(0, 0, "L5 while S is stopped");
      check_windows(1, stop_edges, "S while stopped");
      wait_us(40.0);
    end
    wait_records(0, 2, 1, 100.0);
    wait_records(1, 1, 1, 300.0);

    // Without the cross-band check an S record follows its window by one bin
    reg_write(RegCtrl, 32'h07);
    sat_checks_allowed[0] = 4'b0101;
    sat_checks_allowed[1] = 4'b0001;
    s_records = sat_records[1];
    s_mag = sat_mag[1];

    // Restart at a random time: capture resumes within 64 band cycles
    wait_us(real'($urandom % 50));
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

    // The S bin takes the first half whose words were all written after the restart. It starts at the
    // first half boundary after the restart, or at the one the band stopped on (given 64 edges of slack).
    fresh_edges = ((stop_edges - 64) / 8192 + 2) * 8192;
    wait_edges(1, fresh_edges);
    fresh_ns = $realtime;
    while (sat_records[1] == s_records && u_s.edges < fresh_edges + 8192)
      wait_us(1.0);
    checks++;
    if (sat_records[1] == s_records)
      error("no S record from the first window written after the restart");
    else if (sat_first_ns[1] < fresh_ns)
      error($sformatf("S record at %.1f us, before the first window after the restart ended at %.1f us",
                      sat_first_ns[1] / 1000.0, fresh_ns / 1000.0));
    else
      $display("[%0t] S record %.1f us after its window, magnitude %0d, %0d before the stop", $time,
               (sat_first_ns[1] - fresh_ns) / 1000.0, sat_mag[1], s_mag);
    wait_records(2, 0, 1, 100.0);
    checks++;
    if (sat_records[2] > 0 && sat_first_ns[2] < fresh_ns)
      error("two-bin S sweep reported before the first window after the restart");
  endtask

  // A four-bin S sweep of half rings, its signal in bin 2. Bin 0 takes the first half. Bin 1's window job
  // is written while that half streams and bin 2's in the cycle of the second half's first beat, so both
  // take the half after; each is placed there from the band edges and the latencies above, whatever the
  // seed. Bin 3 takes the second half on the partition of bin 0. The band then stops while bin 2 waits and
  // the bin of a second sweep makes its code, for a time that is not a whole number of rings.
  // Partition 0 first holds an L5 bin, which an L5 reset frees early, so that bin 2 makes its code there.
  task automatic run_retry();
    longint stop_edge;
    longint stop_ps;
    longint fresh_edges;
    realtime stop_ns;
    realtime fresh_ns;
    int earlier;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd0, Step1200, 0, 160);
    add_satellite(2, 6'd5, 1'b0, 1'b0, 10'h15B, 10'h36E, 1'b0, 0.0, 0.0);
    sat_checks_allowed[2] = 4'b0000;
    reg_write(RegCtrl, 32'h07);
    wait_us(1.0);
    reg_write(RegSatCfg + 12'd16, {18'h0, 6'd5, 5'h0, 1'b0, 1'b0, 1'b0});

    reg_write(RegBins, 3);
    sweep_bins = 3;
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 1)] = -1;
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 2)] = -1;
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd31, 0)] = -1;
    add_satellite(0, 6'd23, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(2, 0.0), 56.0);
    sat_checks_allowed[0] = 4'b0001;

    // The second sweep has one bin and starts once the first has issued its bins
    wait_us(2.0);
    reg_write(RegBins, 0);
    add_satellite(1, 6'd31, 1'b1, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_checks_allowed[1] = 4'b0001;

    keep_off_core_edge(1'b1, 2);
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 1)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 512, 2);
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 2)] = code_release_cycle(first_beat_cycle(1'b1, 2), 0);
    stop_edge = half_edge(3) - 100 - $urandom % 200;
    stop_ps = edge_time_ps(1'b1, stop_edge);
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd31, 0)] = code_release_cycle(core_edge_after(stop_ps + 64'd15000000),
                                                                            3);
    $display("[%0t] bin 1 written at cycle %0d, bin 2 at %0d, the first beat of the second half", $time,
             first_beat_cycle(1'b1, 1) + 512, first_beat_cycle(1'b1, 2));

    // The L5 bin waits for its window until an L5 reset frees its partition. The reset lasts until bins 1
    // and 3 have reported, so the retried L5 bin takes a partition before the S stop.
    wait_us(300.0);
    l5_rst_n = 1'b0;
    wait_us(1000.0);
    l5_rst_n = 1'b1;

    // Both placements must have been met before the stop
    expect_release(1'b1, 6'd23, 1, "bin 1, job while the half streams", real'(stop_ps) / 1000.0);
    expect_release(1'b1, 6'd23, 2, "bin 2, job at the first beat", real'(stop_ps) / 1000.0);

    wait_edges(1, stop_edge);
    earlier = sat_records[0];
    u_s.stop_clock(1'($urandom));
    stop_ns = $realtime;
    $display("[%0t] S clock stopped at edge %0d", $time, u_s.edges);
    wait_us(40.3 + real'($urandom % 20));
    u_s.restart_clock();
    $display("[%0t] S clock restarted after %.1f us", $time, ($realtime - stop_ns) / 1000.0);
    expect_release(1'b1, 6'd31, 0, "second sweep, code during the stop", $realtime);

    // Every retried bin takes the first window written wholly after the restart
    fresh_edges = ((u_s.edges - 64) / 8192 + 2) * 8192;
    wait_edges(1, fresh_edges);
    fresh_ns = $realtime;
    while (sat_records[0] == earlier && u_s.edges < fresh_edges + 8192)
      wait_us(1.0);
    checks++;
    if (sat_records[0] != earlier + 1)
      error($sformatf("%0d records of satellite %0d from the first window after the restart, expected 1",
                      sat_records[0] - earlier, sat_number[0]));
    else if (sat_first_ns[0] < fresh_ns)
      error($sformatf("record of satellite %0d at %.1f us, before the first window after the restart ended at %.1f us",
                      sat_number[0], sat_first_ns[0] / 1000.0, fresh_ns / 1000.0));
  endtask

  // The candidate table fills while bins run; no peak may be lost
  task automatic run_table_full();
    logic [31:0] status;
    realtime full_ns;
    int held;
    start_monitors();
    bring_up();
    set_sweep(0, 32'd524288, 32'd0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      add_satellite(k, 6'(k * 7 + 1), k[0], 1'b1, 10'h0, 10'h0, k >= 6, bin_hz(0, 0.0), 56.0);
      sat_checks_allowed[k] = 4'b0001;
    end
    u_sink.hold_off = 1'b1;
    reg_write(RegIrqEn, 32'h10);
    reg_write(RegCtrl, 32'h07);

    do begin
      wait_us(20.0);
      reg_read(RegStatus, status);
    end while (!status[5] && $realtime < 1.5e6);
    full_ns = $realtime;
    checks++;
    if (!status[5])
      error("the table never filled with res_ready held low");
    checks++;
    if (!status[4])
      error("table full but no result waiting");
    expect_irq(1'b1, "result waiting with a full table");

    // S bins start after the table filled and must still report
    wait_us(300.0);
    $display("[%0t] table full since %.1f us, res_ready released", $time, full_ns / 1000.0);
    u_sink.hold_off = 1'b0;
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 500.0);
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
      sat_checks_allowed[k] = 4'b0001;
    end
    u_sink.hold_off = 1'b1;
    reg_write(RegCtrl, 32'h03);

    do begin
      wait_us(20.0);
      reg_read(RegStatus, status);
    end while (!status[5] && $realtime < 1.5e6);
    checks++;
    if (!status[5])
      error("eight restricted-service sweeps did not fill the table");
    u_sink.hold_off = 1'b0;
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 800.0);
  endtask

  // Restricted-service sweeps on a constant S input, then SPS sweeps on a repeating L5 pattern. The S
  // satellites take every partition first, so the L5 ones are enabled once their bins are issued.
  task automatic run_pattern();
    logic [5:0] numbers [8] = '{6'd6, 6'd17, 6'd30, 6'd44, 6'd4, 6'd9, 6'd15, 6'd22};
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
    u_sink.ready_percent = 70;
    for (int k = 0; k < 8; k++) begin
      if (k == 4) begin
        reg_write(RegCtrl, 32'h07);
        wait_us(60.0);
      end
      add_satellite(k, numbers[k], k < 4, k < 4, k >= 4 ? starts[k - 4] : 10'h0, 10'h0, 1'b0, 0.0, 0.0);
      sat_exact[k] = 1'b1;
      exact_index[k] = k >= 4 ? 16 * (k - 4) : 64 + 2 * k;
      exact_count[k] = k >= 4 ? 16 : 2;
      sat_checks_allowed[k] = 4'b0001;
    end
    for (int k = 0; k < 8; k++)
      wait_records(k, 0, 1, 1500.0 - $realtime / 1000.0);
  endtask

  // Two table entries of one restricted-service satellite on constant L5 and S inputs, whose S check peak
  // lies one step under THRESH by the reference model. The first is checked at THRESH and sends no record;
  // THRESH then drops one step and the second, checked next on the same peaks with the codes still held,
  // is confirmed. Records name the satellite, so both count as entry 0 here.
  localparam logic [5:0] ThresholdSatellite = 6'd45;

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

    // Core and APB resets alone: the L5 ring goes on with the same constant input
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    s_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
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

    set_sweep(0, ConstantDopFirst, 32'd0, 0, edge_thresh);
    reg_write(RegProdShift, 32'd5);
    for (int k = 0; k < 2; k++)
      add_satellite(k, ThresholdSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
    sat_exact[0] = 1'b1;
    exact_index[0] = 0;
    exact_count[0] = 1;
    sat_checks_allowed[0] = 4'b0000;
    reg_write(RegCtrl, 32'h0F);

    // Both band clocks run in phase, so S halves end a set number of band edges after L5 ones. Four
    // edges move the carried lag by one point. The first S half after this reset ends 449 us after an L5
    // half, just after the first check's codes are made.
    lead_edges = 4 * int'((exact_values[1] - exact_values[4]) % 2048);
    do begin
      @(posedge l5_clk);
      #(1.0);
    end while (u_l5.edges % 8192 != longint'(lead_edges));
    #(29.0);
    s_rst_n = 1'b1;
    wait_us(10.0);
    reg_write(RegStatus, 32'h0C);

    // The first check takes the first S half and ends a bin later
    wait_edges(1, half_edge(1));
    wait_us(300.0);
    $display("[%0t] THRESH %0d: no record, now %0d", $time, edge_thresh, edge_thresh - 1);
    sat_checks_allowed[0] = 4'b0010;
    reg_write(RegThresh, edge_thresh - 1);
    wait_records(0, 1, 1, 800.0);
  endtask

  function automatic logic [31:0] sat_cfg_pattern(input int k);
    return {18'h0, 6'(7 * k + 3), 5'h0, 3'(k + 5)};
  endfunction

  function automatic logic [31:0] sat_g2_pattern(input int k);
    return {6'h0, 10'(32'h2B3 + 61 * k), 6'h0, 10'(32'h15A ^ (67 * k))};
  endfunction

  // Core and APB resets against APB transfers, band resets against the APB port
  task automatic run_reset_apb();
    logic [31:0] data;
    logic failed;
    int cycles;
    int length;
    start_monitors();
    bring_up();

    // Satellite table with a value of its own in every entry
    // Each register is read three times, a whole table apart, so that the reads fall on both parities of
    // the core cycle count and a bit that moves on its own between writes shows.
    for (int k = 0; k < 16; k++) begin
      reg_write(RegSatCfg + 12'(8 * k), sat_cfg_pattern(k));
      reg_write(RegSatG2 + 12'(8 * k), sat_g2_pattern(k));
    end
    for (int pass = 0; pass < 3; pass++)
      for (int k = 0; k < 16; k++) begin
        expect_reg(RegSatCfg + 12'(8 * k), '1, sat_cfg_pattern(k), $sformatf("SAT_CFG %0d, read %0d", k, pass));
        expect_reg(RegSatG2 + 12'(8 * k), '1, sat_g2_pattern(k), $sformatf("SAT_G2 %0d, read %0d", k, pass));
      end
    for (int k = 0; k < 16; k++) begin
      reg_write(RegSatCfg + 12'(8 * k), 32'h0);
      reg_write(RegSatG2 + 12'(8 * k), 32'h0);
    end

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

    // The APB side sees the release of core_rst_n at the third rising apb_clk edge after it. A transfer
    // whose first two access edges see the reset and whose third sees the release is served; one that
    // sees the reset at its first three is refused.
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] result;
      core_rst_n = 1'b0;
      repeat (6)
        @(posedge apb_clk);
      @(negedge apb_clk);
      fork
        u_apb.transfer(1'b0, RegId, 32'h0, 1'b1, result, failed, cycles);
        begin
          // Setup edge after half a period, access edges after 1.5, 2.5 and 3.5
          #((pass == 0 ? 1.25 : 2.25) * apb_period_ns);
          core_rst_n = 1'b1;
        end
      join
      checks++;
      if (pass == 0 && (failed || result !== 32'h41435131))
        error($sformatf("transfer with the release before its first access edge: pslverr %b data %h", failed,
                        result));
      if (pass == 1 && (!failed || result !== 32'h0))
        error($sformatf("transfer with the release after its first access edge: pslverr %b data %h", failed,
                        result));
      repeat (4)
        @(posedge apb_clk);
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

    // Bump-jump test on a code delay 2 raw samples past a point, whose main peak lies at R + 2. The first
    // run must pass at once with the main peak's lag, checked exactly. Signals and code port settings of
    // the test before are cleared first.
    for (int s = 0; s < 4; s++) begin
      u_l5.signal_on[s] = 1'b0;
      u_s.signal_on[s] = 1'b0;
    end
    u_rs.stale_beats = 0;
    u_rs.headless_beats = 0;
    u_rs.gap_percent = 0;
    phase_tolerance = 3;
    set_sweep(0, 32'd0, Step1200, 0, 0);
    reg_write(RegCtrl, 32'h17);
    bumpjump_case(2, 6'd12, 0.3, real'($urandom % 2048) - 0.5, -1.0, "bump-jump at offset 2");
  endtask

  // L5 resets at the pointer's worst Gray values, across a word's sample phases and during a stream. S runs
  // a BPSK sweep and then a three-bin restricted-service sweep with the bump-jump test, with stale beats,
  // a stale first marker, beats of the current tag before the first marker, gaps, and a second first
  // marker that restarts a code.
  task automatic run_reset_band();
    start_monitors();
    bring_up();
    u_rs.stale_beats = 6;
    u_rs.headless_beats = 20;
    u_rs.restart_beats = 30;
    u_rs.restart_request = 2;
    u_rs.gap_percent = 25;

    // One L5 bin, which waits for every L5 window
    set_sweep(0, 32'd0, Step1200, 0, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(0, 0.0), 50.0);
    sat_checks_allowed[0] = 4'b0001;
    reg_write(RegCtrl, 32'h17);
    wait_us(2.0);

    // 1,000 Hz lies in bin 1 at the BOC rate and in bin 0 if the word were not halved. The BPSK satellite
    // is swept once. Bin 1 of the restricted-service sweep gets its window job while the half that bins 0
    // and 2 take streams, so it takes the half after.
    reg_write(RegBins, 2);
    sweep_bins = 2;
    add_satellite(1, 6'd9, 1'b1, 1'b0, 10'h26B, 10'h11D, 1'b1, bin_hz(1, 0.0), 50.0);
    wait_us(2.0);
    reg_write(RegSatCfg + 12'd8, {18'h0, 6'd9, 5'h0, 1'b0, 1'b1, 1'b0});
    sat_checks_allowed[1] = 4'b0001;

    // Pointer at word 2,047, then at word 1,365 (Gray all ones)
    wait_edges(0, longint'(2047 * 8 + $urandom % 8));
    band_reset_at_phase(0, -1);
    check_windows(0, 0, "L5 after a reset at word 2047");

    // The restricted-service sweep starts once the L5 bin has its partition back
    wait_us(5.0);
    u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd17, 1)] = code_release_cycle(first_beat_cycle(1'b1, 3) + 512, 2);
    whole_boc_delay = 1'b1;
    add_satellite(2, 6'd17, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, 1000.0, 56.0);
    whole_boc_delay = 1'b0;
    sat_checks_allowed[2] = 4'b0001;

    // Half a turn of carrier phase at time 0 sets the signs of the bump-jump test's imaginary sums, so
    // that a fault in their magnitudes changes its outcome
    u_s.signal_carrier0[sat_signal[2]] = Pi;

    wait_edges(0, longint'(1365 * 8 + $urandom % 8));
    band_reset_at_phase(0, -1);
    check_windows(0, 0, "L5 after a reset at word 1365");

    // No window before a whole ring, then one
    wait_edges(0, 16384 - 200);
    check_windows(0, 0, "L5 just before its first whole ring");
    wait_edges(0, 16384 + 40);
    check_windows(0, 0, "L5 after its first whole ring");

    // During the stream of that window, then at each sample of a word
    repeat ($urandom % 600)
      @(posedge core_clk);
    band_reset_at_phase(0, $urandom % 8);
    for (int phase = 0; phase < 8; phase++) begin
      wait_edges(0, longint'(40 + (phase % 3) * 8));
      band_reset_at_phase(0, phase);
      check_windows(0, 0, $sformatf("L5 after a reset at sample %0d of a word", phase));
    end

    // S went on all along
    wait_records(1, 0, 1, 500.0);
    wait_records(2, 0, 1, 1000.0);
    checks++;
    if (u_rs.answers < 1)
      error("no restricted-service code was taken");
  endtask

  // Band reset for four band cycles, starting at the given sample of a word (-1 where it falls)
  task automatic band_reset_at_phase(input logic band, input int phase);
    if (phase >= 0)
      while (((band ? u_s.edges : u_l5.edges) % 8) != longint'(phase))
        @(posedge core_clk);
    #(real'($urandom % 60));
    band_reset(band);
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

    set_sweep(0, 32'd0, Step1200, 0, 192);
    add_satellite(0, 6'd11, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
    sat_checks_allowed[0] = 4'b0001;
    reg_write(RegCtrl, 32'h03);
    wait_records(0, 0, 1, 1000.0);

    // Core reset alone while the search runs: registers stay, the search resumes
    wait_us(real'($urandom % 50));
    @(posedge core_clk);
    #(real'($urandom % 90) / 10.0);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    u_apb.transfer(1'b0, RegCtrl, 32'h0, 1'b1, data, failed, cycles);
    checks++;
    if (failed || data !== 32'h03)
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
    wait_records(0, 0, 2, 800.0);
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
      for (int c = 0; c < 4; c++)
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
      "rs_restart": run_rs_restart();
      "stop_count": run_stop_count();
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
      "check_disabled": run_check_disabled();
      "noncoh_restart": run_noncoh_restart();
      "bumpjump": run_bumpjump();
      default: error({"unknown test ", test_name});
    endcase

    // A second test runs after the first, from a fresh bring-up
    case (then_name)
      "": ;
      "reset_apb": run_reset_apb();
      "threshold": run_threshold();
      "held_code": run_held_code();
      "check_disabled": run_check_disabled();
      "noncoh_restart": run_noncoh_restart();
      default: error({"unknown test ", then_name});
    endcase

    $display("records %0d, worst phase error %.2f points", records_checked, worst_phase);
    if (measure_bins && worst_bin_cycles > 0.0)
      $display("FIGURE bin_cycles %0d", int'(worst_bin_cycles));
    finish_run();
  end

endmodule
