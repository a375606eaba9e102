// Band clock stop and restart at the top, judged at the ring macros' ports
`timescale 1ns / 1ps

// The ring macros keep their instance names in the final netlist, where the top is flat.
`ifdef STOP_NETLIST
`define L5_EVEN dut.\u_band_l5.u_ring.u_ram_even.u_macro
`define L5_ODD dut.\u_band_l5.u_ring.u_ram_odd.u_macro
`define S_EVEN dut.\u_band_s.u_ring.u_ram_even.u_macro
`define S_ODD dut.\u_band_s.u_ring.u_ram_odd.u_macro
`else
`define L5_EVEN dut.u_band_l5.u_ring.u_ram_even.u_macro
`define L5_ODD dut.u_band_l5.u_ring.u_ram_odd.u_macro
`define S_EVEN dut.u_band_s.u_ring.u_ram_even.u_macro
`define S_ODD dut.u_band_s.u_ring.u_ram_odd.u_macro
`endif

// Write and read ports of one band's two ring macros
module stop_ring_monitor #(
  parameter string Band = "L5"
) (
  input logic band_clk,
  input logic band_rst_n,
  input logic core_rst_n,
  input logic [1:0] band_i,
  input logic [1:0] band_q,
  input logic even_a_clk,
  input logic even_a_men,
  input logic even_a_wen,
  input logic even_a_bist_en,
  input logic [9:0] even_a_addr,
  input logic [31:0] even_a_din,
  input logic [31:0] even_a_bm,
  input logic even_b_clk,
  input logic even_b_men,
  input logic even_b_ren,
  input logic even_b_bist_en,
  input logic [9:0] even_b_addr,
  input logic [31:0] even_b_dout,
  input logic odd_a_clk,
  input logic odd_a_men,
  input logic odd_a_wen,
  input logic odd_a_bist_en,
  input logic [9:0] odd_a_addr,
  input logic [31:0] odd_a_din,
  input logic [31:0] odd_a_bm,
  input logic odd_b_clk,
  input logic odd_b_men,
  input logic odd_b_ren,
  input logic odd_b_bist_en,
  input logic [9:0] odd_b_addr,
  input logic [31:0] odd_b_dout
);

  localparam int Words = 2048;
  localparam int Depth = 4096;

  int errors = 0;

  task automatic fault(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] error: %s ring: %s", $time, Band, message);
  endtask

  // Band edges and the sample on the pins at each
  longint edges = 0;
  logic [3:0] history [Depth];

  // The pointer shows a word one band edge after its write, so the core sees a wrap there
  logic wrap_pending = 1'b0;
  longint wraps = 0;

  always @(posedge band_clk) begin
    history[int'(edges % Depth)] = {band_q, band_i};
    edges++;
    if (wrap_pending)
      wraps++;
    wrap_pending = 1'b0;
  end

  // Ring contents as written
  logic [31:0] shadow [Words];
  logic written [Words];
  int last_word = Words - 1;
  int prior_word = Words - 1;

  // Write bookkeeping
  longint writes = 0;
  longint epoch_writes = 0;
  longint lag = 0;
  longint last_write_edge = 0;
  int lost_samples = 0;
  int content_errors = 0;
  longint content_checks = 0;
  int order_errors = 0;
  logic delay_known = 1'b0;
  int delay = 0;
  realtime ring_end_ns [$];
  realtime half_end_ns [$];

  // Stop and restart
  logic stopped = 1'b0;
  int straddle_word = 0;
  int straddle_taken = 0;
  longint restart_edges = 0;
  logic resume_armed = 1'b0;
  logic resume_done = 1'b0;
  int resume_cycles = 0;

  // Reads
  longint reads = 0;
  longint stop_reads = 0;
  int first_word_reads = 0;

  initial
    for (int w = 0; w < Words; w++)
      written[w] = 1'b0;

  // A band reset restarts the pointer at word 0, and the core may read nothing written before it.
  always @(negedge band_rst_n) begin
    for (int w = 0; w < Words; w++)
      written[w] = 1'b0;
    last_word = Words - 1;
    epoch_writes = 0;
  end

  // Write ports, with the macro's own timing: the word is stored after the edge
  logic [31:0] write_data;
  int write_index;
  event write_seen;

  always @(posedge even_a_clk) begin
    if (band_rst_n === 1'b1 && $isunknown({even_a_men, even_a_wen, even_a_bist_en}))
      fault("unknown write enable on the even macro");
    if (even_a_bist_en === 1'b1)
      fault("BIST enabled on the even macro");
    if (even_a_men === 1'b1 && even_a_wen === 1'b1) begin
      if (even_a_bm !== '1)
        fault($sformatf("write of a partial word, mask %h, at even address %0d", even_a_bm, even_a_addr));
      shadow[{even_a_addr, 1'b0}] <= even_a_din;
      written[{even_a_addr, 1'b0}] <= 1'b1;
      last_word <= {even_a_addr, 1'b0};
      write_index = {even_a_addr, 1'b0};
      write_data = even_a_din;
      -> write_seen;
    end
  end

  always @(posedge odd_a_clk) begin
    if (band_rst_n === 1'b1 && $isunknown({odd_a_men, odd_a_wen, odd_a_bist_en}))
      fault("unknown write enable on the odd macro");
    if (odd_a_bist_en === 1'b1)
      fault("BIST enabled on the odd macro");
    if (odd_a_men === 1'b1 && odd_a_wen === 1'b1) begin
      if (odd_a_bm !== '1)
        fault($sformatf("write of a partial word, mask %h, at odd address %0d", odd_a_bm, odd_a_addr));
      shadow[{odd_a_addr, 1'b1}] <= odd_a_din;
      written[{odd_a_addr, 1'b1}] <= 1'b1;
      last_word <= {odd_a_addr, 1'b1};
      write_index = {odd_a_addr, 1'b1};
      write_data = odd_a_din;
      -> write_seen;
    end
  end

  // Eight samples ending delay samples before the newest, the oldest in bits 3:0
  function automatic logic [31:0] samples_word(input int late);
    logic [31:0] word;
    for (int k = 0; k < 8; k++)
      word[4 * k +: 4] = history[int'((edges - 8 - late + k) % Depth)];
    return word;
  endfunction

  // Counted one step after the edge, so that the band edge of the write is in edges
  always @(write_seen) begin
    int w;
    logic [31:0] data;
    longint now_lag;
    w = write_index;
    data = write_data;
    #0.001;
    writes++;
    epoch_writes++;

    // Order of the words
    if (epoch_writes == 1 && w != 0) begin
      order_errors++;
      fault($sformatf("first word after the band reset written at %0d", w));
    end else if (epoch_writes > 1 && w != (prior_word + 1) % Words) begin
      order_errors++;
      fault($sformatf("word %0d written after word %0d", w, prior_word));
    end
    prior_word = w;

    // Eight edges a word: any change in the lag is a sample lost or added
    now_lag = edges - 8 * epoch_writes;
    if (epoch_writes == 1)
      lag = now_lag;
    else if (now_lag != lag) begin
      lost_samples += int'(now_lag > lag ? now_lag - lag : lag - now_lag);
      fault($sformatf("%0d samples lost before word %0d", now_lag - lag, w));
      lag = now_lag;
    end

    // Contents against the pins. A constant input fits every delay and is not checked.
    if (!delay_known && epoch_writes >= 4) begin
      int fitting;
      fitting = 0;
      for (int late = 31; late >= 0; late--)
        if (samples_word(late) == data) begin
          fitting++;
          delay = late;
        end
      delay_known = fitting > 0 && fitting < 32;
    end
    if (delay_known)
      content_checks++;
    if (delay_known && samples_word(delay) != data) begin
      content_errors++;
      fault($sformatf("word %0d holds %h, the samples give %h", w, data, samples_word(delay)));
    end

    // Resume after a restart
    if (resume_armed) begin
      resume_cycles = int'(edges - restart_edges);
      resume_armed = 1'b0;
      resume_done = 1'b1;
      if (w != straddle_word)
        fault($sformatf("first word after the restart written at %0d, capture held word %0d", w, straddle_word));
    end

    if (w == Words - 1) begin
      wrap_pending = 1'b1;
      ring_end_ns.push_back($realtime);
    end
    if (w % 1024 == 1023)
      half_end_ns.push_back($realtime);
    last_write_edge = edges;
  end

  // Read ports. The word in the packing register is the one after the last written, and its
  // location still holds the word of one ring before. Word 0 is the exception: after word 2,047 that
  // location holds the first word of the whole ring that has just completed.
  task automatic check_read(input int w);
    reads++;
    if (stopped)
      stop_reads++;
    if (!written[w])
      fault($sformatf("read of word %0d, not written since the band reset", w));
    else if (w == (last_word + 1) % Words) begin
      if (w == 0)
        first_word_reads++;
      else
        fault($sformatf("partial word read: word %0d, with %0d of its samples taken", w,
                        int'(edges - last_write_edge)));
    end
  endtask

  logic even_reading = 1'b0;
  logic odd_reading = 1'b0;
  logic [31:0] even_expect;
  logic [31:0] odd_expect;
  int even_word;
  int odd_word;

  always @(posedge even_b_clk) begin
    even_reading = 1'b0;
    if (core_rst_n === 1'b1 && $isunknown({even_b_men, even_b_ren, even_b_bist_en}))
      fault("unknown read enable on the even macro");
    if (even_b_bist_en === 1'b1)
      fault("BIST enabled on the even macro's read port");
    if (even_b_men === 1'b1 && even_b_ren === 1'b1) begin
      even_word = {even_b_addr, 1'b0};
      check_read(even_word);
      even_expect = shadow[even_word];
      even_reading = 1'b1;
    end
  end

  always @(negedge even_b_clk)
    if (even_reading && written[even_word] && even_b_dout !== even_expect)
      fault($sformatf("word %0d read as %h, written as %h", even_word, even_b_dout, even_expect));

  always @(posedge odd_b_clk) begin
    odd_reading = 1'b0;
    if (core_rst_n === 1'b1 && $isunknown({odd_b_men, odd_b_ren, odd_b_bist_en}))
      fault("unknown read enable on the odd macro");
    if (odd_b_bist_en === 1'b1)
      fault("BIST enabled on the odd macro's read port");
    if (odd_b_men === 1'b1 && odd_b_ren === 1'b1) begin
      odd_word = {odd_b_addr, 1'b1};
      check_read(odd_word);
      odd_expect = shadow[odd_word];
      odd_reading = 1'b1;
    end
  end

  always @(negedge odd_b_clk)
    if (odd_reading && written[odd_word] && odd_b_dout !== odd_expect)
      fault($sformatf("word %0d read as %h, written as %h", odd_word, odd_b_dout, odd_expect));

  // Called by the bench when the clock has stopped and just before it restarts
  task automatic mark_stop();
    stopped = 1'b1;
    straddle_word = (last_word + 1) % Words;
    straddle_taken = int'(edges - last_write_edge);
  endtask

  task automatic mark_restart();
    stopped = 1'b0;
    restart_edges = edges;
    resume_armed = 1'b1;
    resume_done = 1'b0;
  endtask

endmodule

module acq_stop_tb;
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

  // Ring monitors
  stop_ring_monitor #(.Band("L5")) u_l5_ring (
    .band_clk(l5_clk),
    .band_rst_n(l5_rst_n),
    .core_rst_n(core_rst_n),
    .band_i(l5_i),
    .band_q(l5_q),
    .even_a_clk(`L5_EVEN .A_CLK),
    .even_a_men(`L5_EVEN .A_MEN),
    .even_a_wen(`L5_EVEN .A_WEN),
    .even_a_bist_en(`L5_EVEN .A_BIST_EN),
    .even_a_addr(`L5_EVEN .A_ADDR),
    .even_a_din(`L5_EVEN .A_DIN),
    .even_a_bm(`L5_EVEN .A_BM),
    .even_b_clk(`L5_EVEN .B_CLK),
    .even_b_men(`L5_EVEN .B_MEN),
    .even_b_ren(`L5_EVEN .B_REN),
    .even_b_bist_en(`L5_EVEN .B_BIST_EN),
    .even_b_addr(`L5_EVEN .B_ADDR),
    .even_b_dout(`L5_EVEN .B_DOUT),
    .odd_a_clk(`L5_ODD .A_CLK),
    .odd_a_men(`L5_ODD .A_MEN),
    .odd_a_wen(`L5_ODD .A_WEN),
    .odd_a_bist_en(`L5_ODD .A_BIST_EN),
    .odd_a_addr(`L5_ODD .A_ADDR),
    .odd_a_din(`L5_ODD .A_DIN),
    .odd_a_bm(`L5_ODD .A_BM),
    .odd_b_clk(`L5_ODD .B_CLK),
    .odd_b_men(`L5_ODD .B_MEN),
    .odd_b_ren(`L5_ODD .B_REN),
    .odd_b_bist_en(`L5_ODD .B_BIST_EN),
    .odd_b_addr(`L5_ODD .B_ADDR),
    .odd_b_dout(`L5_ODD .B_DOUT)
  );

  stop_ring_monitor #(.Band("S")) u_s_ring (
    .band_clk(s_clk),
    .band_rst_n(s_rst_n),
    .core_rst_n(core_rst_n),
    .band_i(s_i),
    .band_q(s_q),
    .even_a_clk(`S_EVEN .A_CLK),
    .even_a_men(`S_EVEN .A_MEN),
    .even_a_wen(`S_EVEN .A_WEN),
    .even_a_bist_en(`S_EVEN .A_BIST_EN),
    .even_a_addr(`S_EVEN .A_ADDR),
    .even_a_din(`S_EVEN .A_DIN),
    .even_a_bm(`S_EVEN .A_BM),
    .even_b_clk(`S_EVEN .B_CLK),
    .even_b_men(`S_EVEN .B_MEN),
    .even_b_ren(`S_EVEN .B_REN),
    .even_b_bist_en(`S_EVEN .B_BIST_EN),
    .even_b_addr(`S_EVEN .B_ADDR),
    .even_b_dout(`S_EVEN .B_DOUT),
    .odd_a_clk(`S_ODD .A_CLK),
    .odd_a_men(`S_ODD .A_MEN),
    .odd_a_wen(`S_ODD .A_WEN),
    .odd_a_bist_en(`S_ODD .A_BIST_EN),
    .odd_a_addr(`S_ODD .A_ADDR),
    .odd_a_din(`S_ODD .A_DIN),
    .odd_a_bm(`S_ODD .A_BM),
    .odd_b_clk(`S_ODD .B_CLK),
    .odd_b_men(`S_ODD .B_MEN),
    .odd_b_ren(`S_ODD .B_REN),
    .odd_b_bist_en(`S_ODD .B_BIST_EN),
    .odd_b_addr(`S_ODD .B_ADDR),
    .odd_b_dout(`S_ODD .B_DOUT)
  );

  // Run settings
  localparam int ResumeLimit = 64;
  localparam logic [31:0] ConstantDopFirst = 32'd1258288;
  localparam logic [31:0] Step600 = 32'd1258288;
  localparam real CorePeriodNs = 9.524;
  localparam real ApbPeriodNs = 20.0;

  string plan_name;
  string plant;
  int seed;
  int errors = 0;
  int checks = 0;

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
    if (failed)
      error($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic failed;
    apb_access(1'b0, addr, 32'h0, data, failed);
    if (failed)
      error($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // Satellites
  logic sat_on [16];
  logic [5:0] sat_number [16];
  logic sat_home [16];
  logic sat_mode [16];
  logic sat_exact [16];
  int exact_index [16];
  int exact_count [16];
  int sat_signal [16];
  real sat_hz [16];
  realtime sat_last_ns [16];
  logic [31:0] exact_values [144];
  int pattern_start = -1;
  logic [31:0] sweep_first;
  logic [31:0] sweep_step;
  int sweep_bins;

  task automatic set_sweep(input logic [31:0] first, input logic [31:0] step, input int bin_count, input int thresh,
                           input int prod_shift);
    sweep_first = first;
    sweep_step = step;
    sweep_bins = bin_count;
    reg_write(RegNoncoh, 0);
    reg_write(RegDopFirst, first);
    reg_write(RegDopStep, step);
    reg_write(RegBins, bin_count);
    reg_write(RegThresh, thresh);
    reg_write(RegProdShift, prod_shift);
  endtask

  task automatic enable_satellite(input int k, input logic [5:0] sat, input logic home, input logic mode,
                                  input logic [9:0] g2_l5, input logic [9:0] g2_s);
    sat_on[k] = 1'b1;
    sat_number[k] = sat;
    sat_home[k] = home;
    sat_mode[k] = mode;
    reg_write(RegSatG2 + 12'(8 * k), {6'h0, g2_s, 6'h0, g2_l5});
    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, mode, home, 1'b1});
  endtask

  function automatic int find_satellite(input logic [63:0] record);
    for (int k = 0; k < 16; k++)
      if (sat_on[k] && sat_number[k] == record[61:56] && sat_home[k] == record[63] && sat_mode[k] == record[62])
        return k;
    return -1;
  endfunction

  // Records
  int records_checked = 0;
  real worst_late = -10.0;
  real worst_phase = 0.0;
  realtime record_ns [$];
  logic record_band [$];

  // Known input: the magnitude and lag of the reference model, the lag carried from the write of the window's
  // last word. The stamp follows that write by one band cycle and the pointer synchronizer (about 0.2
  // points) and the record drops the fraction of the carried phase, so the record may read up to 1.5
  // points low. A stop moves later windows off the code period, so every window of the band from 100 us to
  // 4 ms before the record is tried.
  task automatic check_exact(input int k, input logic [63:0] record, input realtime first_ns);
    realtime ends [$];
    real rate;
    logic matched;
    int first_option;
    int last_option;
    if (record[18:0] !== sweep_first[31:13])
      error($sformatf("record %h: Doppler field %h, the only bin is %h", record, record[18:0], sweep_first[31:13]));
    if (!sat_mode[k]) begin
      ends = sat_home[k] ? u_s_ring.ring_end_ns : u_l5_ring.ring_end_ns;
      rate = 83772314.0;
    end else begin
      ends = sat_home[k] ? u_s_ring.half_end_ns : u_l5_ring.half_end_ns;
      rate = 2.0 * 83772314.0;
    end

    // The L5 pattern's start in the window is fixed by the band reset and by nothing after it
    first_option = 0;
    last_option = exact_count[k] - 1;
    if (exact_count[k] == 16 && pattern_start >= 0) begin
      first_option = pattern_start;
      last_option = pattern_start;
    end
    matched = 1'b0;
    foreach (ends[n]) begin
      real cycles;
      if (ends[n] > first_ns - 100000.0 || ends[n] < first_ns - 4.0e6)
        continue;
      cycles = (first_ns - ends[n]) / CorePeriodNs;
      for (int option = first_option; option <= last_option && !matched; option++) begin
        logic [23:0] mag;
        real expected;
        real late;
        mag = exact_values[2 * (exact_index[k] + option)][23:0];
        expected = wrap_points(2048.0 - real'(exact_values[2 * (exact_index[k] + option) + 1]) +
                               cycles * rate / 4294967296.0);
        late = wrap_points(expected - real'(record[53:43]));
        if (late > 1024.0)
          late -= 2048.0;
        if (record[42:19] == mag && late >= -0.5 && late <= 1.5) begin
          matched = 1'b1;
          if (late > worst_late)
            worst_late = late;
          if (exact_count[k] == 16)
            pattern_start = option;
        end
      end
    end
    checks++;
    if (!matched)
      error($sformatf("record %h: magnitude %0d and phase %0d match no window of the known input", record,
                      record[42:19], record[53:43]));
  endtask

  // Signal in noise: the Doppler field a bin or a quarter step toward a neighbour within half a step of
  // the signal, the phase within 2 points of the signal's at the first res_valid cycle
  task automatic check_signal(input int k, input logic [63:0] record, input realtime first_ns);
    real best_hz;
    real expected;
    real distance;
    longint quarter;
    best_hz = 1.0e9;
    quarter = longint'($signed(sweep_step)) >>> 2;
    for (int b = 0; b <= sweep_bins; b++)
      for (int q = -1; q <= 1; q++) begin
        longint word;
        logic [31:0] bits;
        word = longint'($signed(sweep_first)) + b * longint'($signed(sweep_step)) + q * quarter;
        bits = word[31:0];
        if (bits[31:13] == record[18:0]) begin
          real off;
          off = real'(word) / WordPerHz - sat_hz[k];
          if (off < 0.0)
            off = -off;
          if (off < best_hz)
            best_hz = off;
        end
      end
    checks++;
    if (best_hz > 0.5 * real'(longint'($signed(sweep_step))) / WordPerHz + 1.0)
      error($sformatf("record %h: Doppler field %h is %.0f Hz from the signal at %.0f Hz", record, record[18:0],
                      best_hz, sat_hz[k]));
    expected = sat_home[k] ? u_s.code_points(sat_signal[k], first_ns) : u_l5.code_points(sat_signal[k], first_ns);
    distance = phase_distance(real'(record[53:43]), expected);
    if (distance > worst_phase)
      worst_phase = distance;
    checks++;
    if (distance > 2.0)
      error($sformatf("record %h: phase %0d, the signal is at %.2f", record, record[53:43], expected));
  endtask

  task automatic check_record(input logic [63:0] record, input realtime first_ns);
    int k;
    k = find_satellite(record);
    records_checked++;
    $display("[%0t] record %h: band %0d mode %0d sat %0d check %0d phase %0d mag %0d doppler %h", $time, record,
             record[63], record[62], record[61:56], record[55:54], record[53:43], record[42:19], record[18:0]);
    if (k < 0) begin
      error($sformatf("record %h names no enabled satellite", record));
      return;
    end
    sat_last_ns[k] = first_ns;
    record_ns.push_back(first_ns);
    record_band.push_back(sat_home[k]);
    checks++;
    if (record[55:54] != 2'd0)
      error($sformatf("record %h: check field %0d with the cross-band check off", record, record[55:54]));
    if (sat_exact[k])
      check_exact(k, record, first_ns);
    else
      check_signal(k, record, first_ns);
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

  // Every enabled satellite reported after a given time
  task automatic wait_all_reported(input realtime since_ns, input real timeout_us, input string what);
    realtime deadline;
    logic done;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      done = 1'b1;
      for (int k = 0; k < 16; k++)
        if (sat_on[k] && sat_last_ns[k] <= since_ns)
          done = 1'b0;
      if (!done)
        wait_us(10.0);
    end while (!done && $realtime < deadline);
    checks++;
    if (!done)
      for (int k = 0; k < 16; k++)
        if (sat_on[k] && sat_last_ns[k] <= since_ns)
          error($sformatf("%s: satellite %0d not reported within %.0f us", what, sat_number[k], timeout_us));
  endtask

  // Resets
  function automatic real core_reset_ns();
    real low;
    low = 8.0 * CorePeriodNs;
    if (3.0 * ApbPeriodNs > low)
      low = 3.0 * ApbPeriodNs;
    return low + 0.5;
  endfunction

  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    u_l5.go = 1'b1;
    u_s.go = 1'b1;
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
    u_sink.monitor_on = 1'b1;
    u_rs.monitor_on = 1'b1;
  endtask

  // Ring monitor access by band (0 L5, 1 S)
  function automatic longint ring_edges(input int band);
    return band ? u_s_ring.edges : u_l5_ring.edges;
  endfunction

  function automatic longint ring_writes(input int band);
    return band ? u_s_ring.writes : u_l5_ring.writes;
  endfunction

  function automatic int ring_last_word(input int band);
    return band ? u_s_ring.last_word : u_l5_ring.last_word;
  endfunction

  function automatic longint ring_last_write_edge(input int band);
    return band ? u_s_ring.last_write_edge : u_l5_ring.last_write_edge;
  endfunction

  function automatic longint ring_wraps(input int band);
    return band ? u_s_ring.wraps : u_l5_ring.wraps;
  endfunction

  function automatic int ring_lost(input int band);
    return band ? u_s_ring.lost_samples : u_l5_ring.lost_samples;
  endfunction

  task automatic band_edge(input int band);
    if (band)
      @(posedge s_clk);
    else
      @(posedge l5_clk);
  endtask

  // Stop plan
  localparam int Short = 0;
  localparam int Threshold = 1;
  localparam int Medium = 2;
  localparam int Long = 3;

  int stop_count = 0;
  int plan_bands [$];
  int plan_class [$];
  int plan_target [$];
  int plan_taken [$];
  logic plan_full [$];
  logic plan_signals [$];
  real plan_wait_us [$];

  // Drawn for each stop and band
  logic stop_high [64][2];
  real stop_length_ns [64][2];
  int stop_taken [64][2];
  int stop_word [64][2];
  realtime stopped_ns [64][2];
  realtime restarted_ns [64][2];
  int stop_resume [64][2];
  longint stop_wraps [64][2];
  int stop_lost [64];
  int stop_records [64];
  logic stop_flag [2];
  longint wraps_base [2];
  longint wraps_alternative [2];

  task automatic add_stop(input int bands, input int length_class, input int target, input int taken,
                          input logic full, input logic signals);
    plan_bands.push_back(bands);
    plan_class.push_back(length_class);
    plan_target.push_back(target);
    plan_taken.push_back(taken);
    plan_full.push_back(full);
    plan_signals.push_back(signals);
    plan_wait_us.push_back(real'($urandom % 200));
  endtask

  function automatic real draw_length_ns(input int length_class);
    case (length_class)
      Short: return 5.0 + real'($urandom % 50000) / 1000.0;
      Threshold: return 300.0 + real'($urandom % 1200);
      Medium: return 5000.0 * (10.0 ** (real'($urandom % 1000) / 1000.0 * 1.78));
      default: return 1.5e6 + real'($urandom % 700) * 1000.0;
    endcase
  endfunction

  task automatic build_plan();
    logic flip;
    flip = 1'($urandom);
    case (plan_name)
      "full": begin
        add_stop(2, Short, -1, -1, 1'b0, 1'b0);
        add_stop(1, Short, -1, -1, 1'b0, 1'b0);
        add_stop(2, Threshold, -1, -1, 1'b0, 1'b0);
        add_stop(2, Medium, -1, -1, 1'b0, 1'b0);
        add_stop(1, Medium, -1, -1, 1'b0, 1'b0);
        add_stop(3, Medium, -1, -1, 1'b0, 1'b0);
        add_stop(1, Medium, 2047, -1, 1'b0, 1'b0);
        add_stop(1, Medium, 0, 0, 1'b0, 1'b0);
        add_stop(2, Medium, 1023, -1, 1'b0, 1'b0);
        add_stop(1, Medium, 8, -1, 1'b0, 1'b0);
        add_stop(2, Medium, 1028, -1, 1'b0, 1'b0);
        add_stop(2, Long, -1, -1, 1'b0, 1'b0);
        add_stop(1, Long, -1, -1, 1'b0, 1'b0);
        add_stop(3, Long, -1, -1, 1'b0, 1'b0);
        add_stop(2, Medium, -1, -1, 1'b1, 1'b0);
        add_stop(2, Medium, -1, -1, 1'b0, 1'b1);
        add_stop(1, Long, -1, -1, 1'b0, 1'b1);
        add_stop(3, Medium, -1, -1, 1'b0, 1'b1);
      end
      "netlist": begin
        add_stop(2, Short, -1, -1, 1'b0, 1'b0);
        add_stop(1, Medium, 2047, -1, 1'b0, 1'b0);
        add_stop(3, Long, -1, -1, 1'b0, 1'b0);
        add_stop(2, Medium, -1, -1, 1'b1, 1'b0);
        add_stop(1, Long, -1, -1, 1'b0, 1'b1);
      end
      "bad": add_stop(2, Long, 700, 4, 1'b0, 1'b0);
      default: error({"unknown plan ", plan_name});
    endcase
    stop_count = plan_bands.size();
    for (int n = 0; n < stop_count; n++)
      for (int b = 0; b < 2; b++) begin
        stop_high[n][b] = flip ^ n[0] ^ b[0];
        stop_length_ns[n][b] = draw_length_ns(plan_class[n]);
        stop_taken[n][b] = plan_taken[n] >= 0 ? plan_taken[n] : int'($urandom % 8);
        stop_resume[n][b] = -1;
      end
  endtask

  // Setups
  // The bands alternate in SAT_CFG, so that the four sweep slots hold both bands. Sweeps of a stopped
  // band keep their slots until their bins have run again, and four of them would hold the other band
  // back for the whole stop.
  task automatic setup_exact();
    logic [5:0] l5_numbers [4] = '{6'd4, 6'd9, 6'd15, 6'd22};
    logic [5:0] s_numbers [4] = '{6'd6, 6'd17, 6'd30, 6'd44};
    logic [9:0] starts [4] = '{10'h1B3, 10'h2C5, 10'h0E9, 10'h35A};
    set_sweep(ConstantDopFirst, 32'd0, 0, 0, 5);
    for (int k = 0; k < 8; k++) begin
      int j;
      j = k / 2;
      sat_exact[k] = 1'b1;
      exact_index[k] = k[0] ? 64 + 2 * j : 16 * j;
      exact_count[k] = k[0] ? 2 : 16;
      if (k[0])
        enable_satellite(k, s_numbers[j], 1'b1, 1'b1, 10'h0, 10'h0);
      else
        enable_satellite(k, l5_numbers[j], 1'b0, 1'b0, starts[j], 10'h0);
    end
    reg_write(RegCtrl, 32'h07);
  endtask

  // The search stops, a core reset drops what was under way, and the inputs turn to satellites in
  // noise. A ring passes before the search starts again, so that no window holds both inputs.
  task automatic setup_signals();
    reg_write(RegCtrl, 32'h0);
    @(posedge core_clk);
    #(real'($urandom % 90) / 10.0);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    wraps_alternative[0] = ring_wraps(0);
    wraps_alternative[1] = ring_wraps(1);
    for (int k = 0; k < 8; k++) begin
      sat_on[k] = 1'b0;
      reg_write(RegSatCfg + 12'(8 * k), 32'h0);
    end
    u_l5.pattern_on = 1'b0;
    u_s.fixed_on = 1'b0;
    set_sweep(-Step600, Step600, 3, 192, 9);
    sat_hz[8] = real'(longint'($signed(-Step600)) + 2 * longint'(Step600)) / WordPerHz;
    sat_hz[9] = real'(longint'($signed(-Step600)) + longint'(Step600)) / WordPerHz;
    u_l5.add_signal(0, 1'b0, sps_chips(10'h3A5), sat_hz[8], real'($urandom % 2048), 50.0);
    u_s.add_signal(0, 1'b0, sps_chips(10'h0D7), sat_hz[9], real'($urandom % 2048), 50.0);
    sat_signal[8] = 0;
    sat_signal[9] = 0;
    sat_exact[8] = 1'b0;
    sat_exact[9] = 1'b0;
    enable_satellite(8, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3);
    enable_satellite(9, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7);
    wait_us(1050.0);
    reg_write(RegCtrl, 32'h07);
  endtask

  // Window counts: ring wraps since the band's last stop, one behind when a wrap has just happened.
  // A core reset may or may not restart them, so either base is taken until the band's next stop.

  task automatic check_windows(input string what);
    logic [31:0] data;
    longint prior_wraps [2];
    for (int b = 0; b < 2; b++)
      prior_wraps[b] = ring_wraps(b);
    reg_read(RegWindows, data);
    for (int b = 0; b < 2; b++) begin
      longint count;
      logic fits;
      count = b ? longint'(data[31:16]) : longint'(data[15:0]);
      fits = 1'b0;
      for (int option = 0; option < 2; option++) begin
        longint base;
        base = option ? wraps_alternative[b] : wraps_base[b];
        if (count >= prior_wraps[b] - base - 1 && count <= ring_wraps(b) - base)
          fits = 1'b1;
      end
      checks++;
      if (!fits)
        error($sformatf("%s: %s window count %0d, %0d wraps since its last stop", what, b ? "S" : "L5", count,
                        ring_wraps(b) - wraps_base[b]));
    end
  endtask

  // Place and make one band's stop: the last rising edge comes taken edges after the write of the word
  // before the target (any word when the target is negative)
  task automatic stop_band(input int n, input int band);
    longint start_writes;
    longint edge_now;
    longint stop_edge;
    int before_target;
    start_writes = ring_writes(band);
    before_target = (plan_target[n] + 2046) % 2048;
    band_edge(band);
    #(1.0);
    while (ring_writes(band) == start_writes || (plan_target[n] >= 0 && ring_last_word(band) != before_target)) begin
      band_edge(band);
      #(1.0);
    end
    edge_now = ring_edges(band);
    stop_edge = ring_last_write_edge(band) + 8 + stop_taken[n][band];
    repeat (int'(stop_edge - edge_now))
      band_edge(band);
    if (band)
      u_s.stop_clock(stop_high[n][band]);
    else
      u_l5.stop_clock(stop_high[n][band]);
    stopped_ns[n][band] = $realtime;
    stop_flag[band] = 1'b1;
    if (band)
      u_s_ring.mark_stop();
    else
      u_l5_ring.mark_stop();
    stop_word[n][band] = band ? u_s_ring.straddle_word : u_l5_ring.straddle_word;
    stop_wraps[n][band] = ring_wraps(band);
    checks++;
    if ((band ? u_s_ring.straddle_taken : u_l5_ring.straddle_taken) != stop_taken[n][band] ||
        (plan_target[n] >= 0 && stop_word[n][band] != plan_target[n]))
      error($sformatf("stop %0d placed at word %0d with %0d samples, planned %0d with %0d", n + 1, stop_word[n][band],
                      band ? u_s_ring.straddle_taken : u_l5_ring.straddle_taken, plan_target[n], stop_taken[n][band]));
    $display("[%0t] stop %0d: %s clock stopped %s, word %0d with %0d samples taken, for %.3f us", $time, n + 1,
             band ? "S" : "L5", stop_high[n][band] ? "high" : "low", stop_word[n][band], stop_taken[n][band],
             stop_length_ns[n][band] / 1000.0);
    #(stop_length_ns[n][band]);

    // The planted resume delay holds the ring's write enables low for 70 band cycles
    if (band)
      u_s_ring.mark_restart();
    else
      u_l5_ring.mark_restart();
    if (plant == "resume" && band == 1) begin
      force `S_EVEN .A_MEN = 1'b0;
      force `S_ODD .A_MEN = 1'b0;
    end
    restarted_ns[n][band] = $realtime;
    if (band)
      u_s.restart_clock();
    else
      u_l5.restart_clock();
    stop_flag[band] = 1'b0;
    if (plant == "resume" && band == 1) begin
      repeat (70)
        @(posedge s_clk);
      release `S_EVEN .A_MEN;
      release `S_ODD .A_MEN;
    end
  endtask

  // While every band of the stop is stopped: STATUS, and the other planted faults
  task automatic while_stopped(input int n);
    logic [31:0] status;
    logic [31:0] mask;
    logic room;
    mask = 32'(plan_bands[n]);
    while (!((mask[0] ? stop_flag[0] : 1'b1) && (mask[1] ? stop_flag[1] : 1'b1)))
      @(posedge core_clk);
    if (plan_class[n] < Medium)
      return;
    wait_us(2.0);
    room = 1'b1;
    for (int b = 0; b < 2; b++)
      if (mask[b] && stopped_ns[n][b] + stop_length_ns[n][b] < $realtime + 1500.0)
        room = 1'b0;
    if (room) begin
      reg_read(RegStatus, status);
      checks++;
      if ((status & 32'h0F) !== (mask | (mask << 2)))
        error($sformatf("stop %0d: STATUS %h while %s stopped", n + 1, status, mask == 3 ? "both bands are" :
                        mask == 1 ? "L5 is" : "S is"));
      reg_write(RegStatus, 32'h0C);
    end

    // A word of L5 never written while S is stopped
    if (plant == "lost") begin
      longint start_writes;
      start_writes = u_l5_ring.writes;
      while (u_l5_ring.writes == start_writes)
        @(posedge l5_clk);
      repeat (3)
        @(posedge l5_clk);
      force `L5_EVEN .A_MEN = 1'b0;
      force `L5_ODD .A_MEN = 1'b0;
      repeat (8)
        @(posedge l5_clk);
      release `L5_EVEN .A_MEN;
      release `L5_ODD .A_MEN;
    end

    // One read of the word that capture holds
    if (plant == "partial") begin
      int w;
      w = u_s_ring.straddle_word;
      wait_us(20.0);
      @(negedge core_clk);
      if (w[0]) begin
        force `S_ODD .B_ADDR = 10'(w >> 1);
        force `S_ODD .B_MEN = 1'b1;
        force `S_ODD .B_REN = 1'b1;
      end else begin
        force `S_EVEN .B_ADDR = 10'(w >> 1);
        force `S_EVEN .B_MEN = 1'b1;
        force `S_EVEN .B_REN = 1'b1;
      end
      @(negedge core_clk);
      release `S_ODD .B_ADDR;
      release `S_ODD .B_MEN;
      release `S_ODD .B_REN;
      release `S_EVEN .B_ADDR;
      release `S_EVEN .B_MEN;
      release `S_EVEN .B_REN;
    end
  endtask

  task automatic fill_table();
    logic [31:0] status;
    realtime deadline;
    u_sink.hold_off = 1'b1;
    deadline = $realtime + 8.0e6;
    do begin
      wait_us(20.0);
      reg_read(RegStatus, status);
    end while (!status[5] && $realtime < deadline);
    checks++;
    if (!status[5])
      error("the candidate table did not fill with res_ready held low");
    else
      $display("[%0t] candidate table full", $time);
  endtask

  task automatic run_stop(input int n);
    logic [31:0] mask;
    logic [31:0] status;
    logic [31:0] stamp_before;
    logic [31:0] stamp_after;
    realtime stamp_ns;
    realtime last_restart_ns;
    int records_before;
    int lost_before [2];
    longint reads_before [2];
    int other;
    mask = 32'(plan_bands[n]);
    other = mask == 1 ? 1 : mask == 2 ? 0 : -1;
    wait_us(plan_wait_us[n]);
    if (plan_full[n])
      fill_table();
    reg_write(RegStatus, 32'h0C);
    records_before = records_checked;
    for (int b = 0; b < 2; b++)
      lost_before[b] = ring_lost(b);
    reads_before[0] = u_l5_ring.stop_reads;
    reads_before[1] = u_s_ring.stop_reads;
    reg_read(RegStamp, stamp_before);
    stamp_ns = $realtime;

    fork
      if (mask[0])
        stop_band(n, 0);
      if (mask[1])
        stop_band(n, 1);
      while_stopped(n);
    join
    last_restart_ns = 0.0;
    for (int b = 0; b < 2; b++)
      if (mask[b] && restarted_ns[n][b] > last_restart_ns)
        last_restart_ns = restarted_ns[n][b];

    // Capture again: the first ring write within 64 band cycles, the core's view after the synchronizer
    wait_us(6.0);
    for (int b = 0; b < 2; b++)
      if (mask[b]) begin
        logic done;
        done = b ? u_s_ring.resume_done : u_l5_ring.resume_done;
        stop_resume[n][b] = done ? (b ? u_s_ring.resume_cycles : u_l5_ring.resume_cycles) : 9999;
        checks++;
        if (!done)
          error($sformatf("stop %0d: no %s ring write in 6 us after the restart", n + 1, b ? "S" : "L5"));
        else if (stop_resume[n][b] > ResumeLimit)
          error($sformatf("stop %0d: %s capture resumed after %0d band cycles", n + 1, b ? "S" : "L5",
                          stop_resume[n][b]));
      end
    reg_read(RegStatus, status);
    checks++;
    if (status[1:0] !== 2'b00)
      error($sformatf("stop %0d: STATUS %h after the restart", n + 1, status));
    if (plan_class[n] == Short) begin
      checks++;
      if (status[3:2] !== 2'b00)
        error($sformatf("stop %0d: a stop of %.1f ns was taken for a band stop, STATUS %h", n + 1,
                        stop_length_ns[n][mask == 1 ? 0 : 1], status));
    end
    reg_write(RegStatus, 32'h0C);

    // Window counts restart for a band that the watchdog saw stopped. It may or may not see a stop
    // just over its 64 core cycles.
    for (int b = 0; b < 2; b++)
      if (mask[b] && plan_class[n] >= Medium) begin
        wraps_base[b] = stop_wraps[n][b];
        wraps_alternative[b] = stop_wraps[n][b];
      end else if (mask[b] && plan_class[n] == Threshold)
        wraps_alternative[b] = stop_wraps[n][b];
    check_windows($sformatf("stop %0d", n + 1));
    reg_read(RegStamp, stamp_after);
    begin
      real elapsed;
      elapsed = ($realtime - stamp_ns) / CorePeriodNs;
      checks++;
      if (real'(stamp_after - stamp_before) < elapsed - 60.0 || real'(stamp_after - stamp_before) > elapsed + 60.0)
        error($sformatf("stop %0d: STAMP moved %0d in %.0f core cycles", n + 1, stamp_after - stamp_before, elapsed));
    end

    // Searches: every satellite reported again, the other band's also during a long stop
    u_sink.hold_off = 1'b0;
    wait_all_reported(last_restart_ns, 8000.0, $sformatf("stop %0d", n + 1));
    if (other >= 0 && !plan_full[n] && stop_length_ns[n][1 - other] > 1.5e6) begin
      int during;
      during = 0;
      foreach (record_ns[r])
        if (record_band[r] == other[0] && record_ns[r] > stopped_ns[n][1 - other] &&
            record_ns[r] < restarted_ns[n][1 - other])
          during++;
      checks++;
      if (during == 0)
        error($sformatf("stop %0d: no %s record during the %s stop", n + 1, other ? "S" : "L5", other ? "L5" : "S"));
    end
    stop_lost[n] = other >= 0 ? ring_lost(other) - lost_before[other] : -1;
    stop_records[n] = records_checked - records_before;
    for (int b = 0; b < 2; b++)
      if (mask[b])
        $display("[%0t] stop %0d done: %s resumed in %0d band cycles, %0d reads of its ring while stopped", $time,
                 n + 1, b ? "S" : "L5", stop_resume[n][b], b ? u_s_ring.stop_reads - reads_before[1] :
                 u_l5_ring.stop_reads - reads_before[0]);
  endtask

  // Results table
  function automatic string pad(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string length_text(input real ns);
    if (ns < 1000.0)
      return $sformatf("%.1f ns", ns);
    if (ns < 1.0e6)
      return $sformatf("%.1f us", ns / 1000.0);
    return $sformatf("%.3f ms", ns / 1.0e6);
  endfunction

  task automatic print_table();
    $display("");
    $display("%s%s%s%s%s%s%s", pad("stop", 6), pad("band", 6), pad("phase", 34), pad("length", 24),
             pad("resume", 10), pad("lost", 6), "records");
    for (int n = 0; n < stop_count; n++) begin
      string phase;
      string length;
      string resume;
      string band;
      string lost;
      phase = "";
      length = "";
      resume = "";
      for (int b = 0; b < 2; b++) begin
        string text;
        if (!plan_bands[n][b])
          continue;
        if (phase != "") begin
          phase = {phase, ", "};
          length = {length, ", "};
          resume = {resume, "/"};
        end
        text = plan_bands[n] == 3 ? (b ? "S " : "L5 ") : "";
        phase = {phase, text, $sformatf("%s w%0d+%0d", stop_high[n][b] ? "high" : "low", stop_word[n][b],
                                        stop_taken[n][b])};
        length = {length, text, length_text(stop_length_ns[n][b])};
        resume = {resume, $sformatf("%0d", stop_resume[n][b])};
      end
      band = plan_bands[n] == 1 ? "L5" : plan_bands[n] == 2 ? "S" : "both";
      if (plan_full[n])
        band = {band, "*"};
      lost = stop_lost[n] < 0 ? "-" : $sformatf("%0d", stop_lost[n]);
      $display("%s%s%s%s%s%s%0d", pad($sformatf("%0d", n + 1), 6), pad(band, 6), pad(phase, 34), pad(length, 24),
               pad(resume, 10), pad(lost, 6), stop_records[n]);
    end
    $display("* with the candidate table full");
    $display("");
  endtask

  // Watchdog
  real limit_us = 150000.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    error("watchdog expired");
    finish_run();
  end

  task automatic finish_run();
    int total;
    int worst;
    logic measured;
    worst = 0;
    measured = 1'b0;
    print_table();
    for (int n = 0; n < stop_count; n++)
      for (int b = 0; b < 2; b++)
        if (plan_bands[n][b] && stop_resume[n][b] >= 0) begin
          measured = 1'b1;
          if (stop_resume[n][b] > worst)
            worst = stop_resume[n][b];
        end
    $display("ring reads checked: L5 %0d, S %0d; word 0 read while capture held its next word: L5 %0d, S %0d",
             u_l5_ring.reads, u_s_ring.reads, u_l5_ring.first_word_reads, u_s_ring.first_word_reads);
    $display("ring words compared with the pins: L5 %0d, S %0d", u_l5_ring.content_checks, u_s_ring.content_checks);
    $display("records %0d, worst lateness %.2f points (known input), worst phase error %.2f points (signals)",
             records_checked, worst_late, worst_phase);
    if (!measured)
      error("no restart was measured");
    $display("FIGURE stop_resume_cycles %0d", worst);
    if (worst > ResumeLimit)
      $error("stop_resume_cycles %0d is over %0d band cycles", worst, ResumeLimit);
    total = errors + u_l5_ring.errors + u_s_ring.errors + u_rs.errors + u_sink.errors + u_apb.hangs;
    if (total == 0 && checks > 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, errors %0d", checks, total);
      $display("BENCH FAIL");
      $error("stop-restart bench failed");
    end
    $finish;
  endtask

  initial begin
    for (int k = 0; k < 16; k++) begin
      sat_on[k] = 1'b0;
      sat_exact[k] = 1'b0;
      sat_last_ns[k] = 0.0;
    end
    stop_flag[0] = 1'b0;
    stop_flag[1] = 1'b0;
    wraps_base[0] = 0;
    wraps_base[1] = 0;
    wraps_alternative[0] = 0;
    wraps_alternative[1] = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("plan=%s", plan_name))
      plan_name = "full";
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    $display("stop-restart plan %s, seed %0d%s", plan_name, seed, plant != "" ? {", planted fault ", plant} : "");
    build_plan();

    // Known inputs: a 16-sample L5 pattern and a constant S sample
    $readmemh("tests/cases/acq_pattern/expect.hex", exact_values);
    u_l5.pattern_i = '{2'b10, 2'b01, 2'b11, 2'b11, 2'b01, 2'b11, 2'b11, 2'b01,
                       2'b00, 2'b01, 2'b01, 2'b10, 2'b01, 2'b00, 2'b11, 2'b10};
    u_l5.pattern_q = '{2'b10, 2'b00, 2'b11, 2'b00, 2'b00, 2'b10, 2'b11, 2'b00,
                       2'b10, 2'b10, 2'b11, 2'b01, 2'b01, 2'b10, 2'b01, 2'b01};
    u_l5.pattern_on = 1'b1;
    u_s.fixed_on = 1'b1;
    u_s.fixed_i = 2'b01;
    u_s.fixed_q = 2'b10;
    bring_up();
    setup_exact();
    wait_all_reported(0.0, 6000.0, "first sweeps");

    for (int n = 0; n < stop_count; n++) begin
      if (plan_signals[n] && (n == 0 || !plan_signals[n - 1])) begin
        setup_signals();
        wait_all_reported($realtime, 6000.0, "first sweeps in noise");
      end
      run_stop(n);
    end
    finish_run();
  end

endmodule
