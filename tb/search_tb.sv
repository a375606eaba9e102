// Search partition testbench
`timescale 1ns / 1ps

module search_tb;

  localparam int MaxWindows = 16;
  localparam int MaxLines = 128;

  // Ports
  logic core_clk;
  logic rst_in_n;
  wire rst_out_n;
  logic test_mode_in;
  wire test_mode_out;
  logic scan_en_in;
  wire scan_en_out;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [1:0] part_id;
  wire [1:0] smp_in_valid;
  wire [1:0] smp_in_first;
  wire [63:0] smp_in_data;
  wire [1:0] smp_out_valid;
  wire [1:0] smp_out_first;
  wire [63:0] smp_out_data;
  logic cod_in_valid;
  logic cod_in_first;
  logic [1:0] cod_in_part;
  logic [1:0] cod_in_data;
  wire cod_out_valid;
  wire cod_out_first;
  wire [1:0] cod_out_part;
  wire [1:0] cod_out_data;
  logic cfg_in_valid;
  logic [1:0] cfg_in_part;
  logic [2:0] cfg_in_addr;
  logic [31:0] cfg_in_data;
  wire cfg_out_valid;
  wire [1:0] cfg_out_part;
  wire [2:0] cfg_out_addr;
  wire [31:0] cfg_out_data;
  logic pk_in_valid;
  logic [63:0] pk_in_data;
  wire pk_out_valid;
  wire [63:0] pk_out_data;

  // Lane drivers
  logic lane_valid [2];
  logic lane_first [2];
  logic [31:0] lane_data [2];

  assign smp_in_valid = {lane_valid[1], lane_valid[0]};
  assign smp_in_first = {lane_first[1], lane_first[0]};
  assign smp_in_data = {lane_data[1], lane_data[0]};

  search dut (
    .core_clk(core_clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .test_mode_in(test_mode_in),
    .test_mode_out(test_mode_out),
    .scan_en_in(scan_en_in),
    .scan_en_out(scan_en_out),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .part_id(part_id),
    .smp_in_valid(smp_in_valid),
    .smp_in_first(smp_in_first),
    .smp_in_data(smp_in_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_first(smp_out_first),
    .smp_out_data(smp_out_data),
    .cod_in_valid(cod_in_valid),
    .cod_in_first(cod_in_first),
    .cod_in_part(cod_in_part),
    .cod_in_data(cod_in_data),
    .cod_out_valid(cod_out_valid),
    .cod_out_first(cod_out_first),
    .cod_out_part(cod_out_part),
    .cod_out_data(cod_out_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_part(cfg_in_part),
    .cfg_in_addr(cfg_in_addr),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_part(cfg_out_part),
    .cfg_out_addr(cfg_out_addr),
    .cfg_out_data(cfg_out_data),
    .pk_in_valid(pk_in_valid),
    .pk_in_data(pk_in_data),
    .pk_out_valid(pk_out_valid),
    .pk_out_data(pk_out_data)
  );

  // Run settings
  string test_name;
  string case_name;
  real period_ns;
  int errors;
  int checks;
  longint cycle;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] error: %s", $time, message);
  endtask

  // Clock
  initial begin
    period_ns = 9.524;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Case data
  logic [31:0] info [4];
  logic [35:0] cfg_line [MaxLines];
  logic [1:0] code_beat [1024];
  logic [31:0] window_beat [MaxWindows * 1024];
  logic [63:0] expect_record [MaxLines];
  int line_count;
  int window_count;
  int record_count;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/search_", name, "/"};
    foreach (info[i])
      info[i] = 'x;
    $readmemh({folder, "info.hex"}, info);
    if ($isunknown(info[0]) || $isunknown(info[3])) begin
      error({"case files missing in ", folder});
      finish_run();
    end
    line_count = int'(info[1]);
    window_count = int'(info[2]);
    record_count = int'(info[3]);
    if (line_count > MaxLines || window_count > MaxWindows || record_count > MaxLines || window_count < 1) begin
      error($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    $readmemh({folder, "cfg.hex"}, cfg_line, 0, line_count - 1);
    $readmemh({folder, "code.hex"}, code_beat);
    $readmemh({folder, "smp.hex"}, window_beat, 0, window_count * 1024 - 1);
    $readmemh({folder, "expect.hex"}, expect_record, 0, record_count - 1);
    part_id = info[0][1:0];
    $display("case %s: part %0d, %0d writes, %0d windows, %0d records", name, part_id, line_count, window_count,
             record_count);
  endtask

  // Verdict
  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, errors %0d", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 12000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    error("watchdog expired");
    finish_run();
  end

  // Chain monitor
  logic monitor_on;
  logic live_q;
  logic [1:0] smp_valid_q;
  logic [1:0] smp_first_q;
  logic [63:0] smp_data_q;
  logic cod_valid_q;
  logic cod_first_q;
  logic [1:0] cod_part_q;
  logic [1:0] cod_data_q;
  logic cfg_valid_q;
  logic [1:0] cfg_part_q;
  logic [2:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic pk_valid_q;
  logic [63:0] pk_data_q;
  longint east_sent;
  longint east_passed;
  longint last_east_cycle;
  logic [63:0] own_record [$];
  longint own_cycle [$];

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (rst_out_n !== 1'b1) begin
        if (smp_out_valid !== 2'b00 || cod_out_valid !== 1'b0 || cfg_out_valid !== 1'b0 || pk_out_valid !== 1'b0)
          error("a chain is valid while the partition is in reset");
      end else if (live_q) begin
        checks++;
        for (int lane = 0; lane < 2; lane++) begin
          if (smp_out_valid[lane] !== smp_valid_q[lane])
            error($sformatf("smp_out_valid[%0d] is not smp_in_valid one cycle later", lane));
          else if (smp_valid_q[lane] && (smp_out_first[lane] !== smp_first_q[lane]
                   || smp_out_data[lane*32+:32] !== smp_data_q[lane*32+:32]))
            error($sformatf("lane %0d beat changed on its way east", lane));
        end
        if (cod_out_valid !== cod_valid_q)
          error("cod_out_valid is not cod_in_valid one cycle later");
        else if (cod_valid_q && {cod_out_first, cod_out_part, cod_out_data} !== {cod_first_q, cod_part_q, cod_data_q})
          error("code beat changed on its way east");
        if (cfg_out_valid !== cfg_valid_q)
          error("cfg_out_valid is not cfg_in_valid one cycle later");
        else if (cfg_valid_q && {cfg_out_part, cfg_out_addr, cfg_out_data} !== {cfg_part_q, cfg_addr_q, cfg_data_q})
          error("configuration write changed on its way east");

        // Peak chain: east records pass in one cycle, our own only in a gap
        if (pk_valid_q) begin
          if (pk_out_valid !== 1'b1)
            error($sformatf("record %h from the east was lost", pk_data_q));
          else if (pk_out_data !== pk_data_q)
            error($sformatf("record %h from the east came out as %h", pk_data_q, pk_out_data));
          else begin
            east_passed++;
            last_east_cycle = cycle;
          end
        end else if (pk_out_valid === 1'b1) begin
          own_record.push_back(pk_out_data);
          own_cycle.push_back(cycle);
        end else if (pk_out_valid !== 1'b0)
          error("pk_out_valid is unknown");
      end
    end
    live_q <= (rst_out_n === 1'b1);
    smp_valid_q <= smp_in_valid;
    smp_first_q <= smp_in_first;
    smp_data_q <= smp_in_data;
    cod_valid_q <= cod_in_valid;
    cod_first_q <= cod_in_first;
    cod_part_q <= cod_in_part;
    cod_data_q <= cod_in_data;
    cfg_valid_q <= cfg_in_valid;
    cfg_part_q <= cfg_in_part;
    cfg_addr_q <= cfg_in_addr;
    cfg_data_q <= cfg_in_data;
    pk_valid_q <= pk_in_valid;
    pk_data_q <= pk_in_data;
  end

  // East traffic
  int east_density;
  longint east_burst_from;
  longint east_burst_to;

  always @(negedge core_clk) begin
    logic send;
    send = (east_density > 0 && ($urandom % 100) < east_density) || (cycle >= east_burst_from && cycle < east_burst_to);
    if (send && rst_in_n === 1'b1) begin
      logic [63:0] record;
      record = {$urandom, $urandom};
      record[61:60] = part_id + 2'd1 + 2'($urandom % 3);
      pk_in_valid <= 1'b1;
      pk_in_data <= record;
      east_sent++;
    end else begin
      pk_in_valid <= 1'b0;
      pk_in_data <= {$urandom, $urandom};
    end
  end

  // Stimulus changes on the falling edge, so that no input moves in the time step of a rising edge, which
  // a clock gate or mux inside the partition would see a delta later

  // Configuration and code drivers
  task automatic cfg_write(input logic [1:0] part, input logic [2:0] addr, input logic [31:0] data);
    cfg_in_valid = 1'b1;
    cfg_in_part = part;
    cfg_in_addr = addr;
    cfg_in_data = data;
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = $urandom;
  endtask

  int code_gap_percent;
  logic code_busy;

  task automatic send_code(input logic [1:0] part, input logic scramble);
    int beat;
    beat = 0;
    code_busy = 1'b1;
    while (beat < 1024) begin
      if (code_gap_percent > 0 && ($urandom % 100) < code_gap_percent) begin
        // Beats for other partitions, and idle cycles, inside our own code
        cod_in_valid = 1'($urandom);
        cod_in_first = 1'($urandom);
        cod_in_part = part_id ^ (2'd1 + 2'($urandom % 3));
        cod_in_data = 2'($urandom);
      end else begin
        cod_in_valid = 1'b1;
        cod_in_first = (beat == 0);
        cod_in_part = part;
        cod_in_data = scramble ? 2'($urandom) : code_beat[beat];
        beat++;
      end
      @(negedge core_clk);
    end
    cod_in_valid = 1'b0;
    cod_in_first = 1'b0;
    code_busy = 1'b0;
  endtask

  // Window streams
  logic lane_busy [2];
  logic stream_stop;
  longint first_beat_cycle [2];

  task automatic send_window(input int lane, input int window, input logic decoy);
    lane_busy[lane] = 1'b1;
    for (int beat = 0; beat < 1024 && !stream_stop; beat++) begin
      lane_valid[lane] = 1'b1;
      lane_first[lane] = (beat == 0);
      lane_data[lane] = decoy ? $urandom : window_beat[window * 1024 + beat];
      if (beat == 0 && !decoy)
        first_beat_cycle[lane] = cycle;
      @(negedge core_clk);
    end
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = $urandom;
    lane_busy[lane] = 1'b0;
  endtask

  // Traffic on a lane that no job of the case uses
  logic other_lane_on;
  int other_lane;

  initial begin
    other_lane_on = 1'b0;
    forever begin
      @(negedge core_clk);
      if (other_lane_on && !lane_busy[other_lane] && rst_in_n === 1'b1) begin
        repeat ($urandom % 40)
          @(negedge core_clk);
        if (other_lane_on && !lane_busy[other_lane])
          send_window(other_lane, 0, 1'b1);
      end
    end
  end

  // Record check
  int expect_index;
  longint bin_cycles_max;
  longint bin_cycles_min;
  longint figure_bin_cycles;
  longint code_cycles_max;
  int noise_writes;

  task automatic wait_own_record(input string what, output logic [63:0] record, output longint at_cycle);
    longint deadline;
    deadline = cycle + 120000;
    while (own_record.size() == 0) begin
      if (cycle > deadline) begin
        error({"no record for ", what});
        finish_run();
      end
      if (noise_writes > 0 && !code_busy && ($urandom % 50) == 0) begin
        logic [1:0] part;
        logic [2:0] addr;
        logic [31:0] data;
        part = part_id ^ (2'd1 + 2'($urandom % 3));
        addr = 3'($urandom);
        data = $urandom;
        cfg_write(part, addr, data);
      end
      else
        @(negedge core_clk);
    end
    record = own_record.pop_front();
    at_cycle = own_cycle.pop_front();
  endtask

  task automatic check_record(input string what, input logic [63:0] record);
    checks++;
    if (expect_index >= record_count)
      error($sformatf("%s: record %h beyond the expected %0d", what, record, record_count));
    else if (record !== expect_record[expect_index])
      error($sformatf("%s: record %h, expected %h", what, record, expect_record[expect_index]));
    expect_index++;
  endtask

  task automatic no_stray_record(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
    if (own_record.size() != 0) begin
      error($sformatf("unexpected record %h", own_record[0]));
      own_record.delete();
      own_cycle.delete();
    end
  endtask

  // Case walk
  int window_job;
  logic decoy_at_job;
  int late_abort;
  int collide_burst;
  int held_records;
  int skip_lines;

  task automatic run_case(input int from_line);
    int line;
    line = from_line;
    while (line < line_count) begin
      logic [2:0] addr;
      logic [31:0] data;
      logic [63:0] record;
      longint at_cycle;
      addr = cfg_line[line][34:32];
      data = cfg_line[line][31:0];

      if (addr != 3'd3) begin
        cfg_write(part_id, addr, data);
        line++;
        continue;
      end

      case (data[1:0])
        2'd0: begin
          longint start;
          cfg_write(part_id, addr, data);
          if (noise_writes > 0)
            send_code(part_id ^ 2'd1, 1'b1);
          start = cycle;
          send_code(part_id, 1'b0);
          wait_own_record("code job", record, at_cycle);
          check_record("code job", record);
          if (code_gap_percent == 0 && at_cycle - start > code_cycles_max)
            code_cycles_max = at_cycle - start;
          line++;
        end

        2'd1: begin
          int lane;
          int window;
          logic aborted;
          logic late;
          lane = int'(data[2]);
          window = window_job % window_count;
          aborted = (line + 1 < line_count) && cfg_line[line + 1][34:32] == 3'd3 && cfg_line[line + 1][1:0] == 2'd2;
          late = aborted && cfg_line[line + 1][35];
          aborted = aborted && !late;
          while (lane_busy[lane])
            @(negedge core_clk);

          if (aborted) begin
            cfg_write(part_id, addr, data);
            cfg_write(part_id, 3'd3, cfg_line[line + 1][31:0]);
            fork
              send_window(lane, window, 1'b0);
            join_none
            wait_own_record("aborted window job", record, at_cycle);
            check_record("aborted window job", record);
            if (at_cycle > first_beat_cycle[lane] + 2 && lane_busy[lane])
              $display("note: abort record came %0d cycles after the next first beat", at_cycle - first_beat_cycle[lane]);
            while (lane_busy[lane])
              @(negedge core_clk);
            line += 2;
            continue;
          end

          if (decoy_at_job) begin
            // A window whose first beat meets the job write must be skipped
            fork
              begin
                send_window(lane, 0, 1'b1);
                send_window(lane, window, 1'b0);
              end
            join_none
            cfg_write(part_id, addr, data);
          end else begin
            cfg_write(part_id, addr, data);
            fork
              send_window(lane, window, 1'b0);
            join_none
          end

          if (late) begin
            // Abort once the first beat is in: it must be ignored
            repeat (late_abort)
              @(negedge core_clk);
            cfg_write(part_id, 3'd3, cfg_line[line + 1][31:0]);
          end

          if (collide_burst > 0 && bin_cycles_max > 0) begin
            longint job_cycle;
            job_cycle = cycle;
            fork
              begin
                while (first_beat_cycle[lane] < job_cycle)
                  @(negedge core_clk);
                east_burst_from = first_beat_cycle[lane] + bin_cycles_min - longint'(collide_burst / 2);
                east_burst_to = first_beat_cycle[lane] + bin_cycles_max + longint'(collide_burst / 2);
              end
            join_none
          end

          wait_own_record("window job", record, at_cycle);
          check_record("window job", record);
          if (collide_burst > 0 && at_cycle >= east_burst_to && at_cycle <= east_burst_to + 2)
            held_records++;
          if (at_cycle - first_beat_cycle[lane] > bin_cycles_max)
            bin_cycles_max = at_cycle - first_beat_cycle[lane];
          if (bin_cycles_min == 0 || at_cycle - first_beat_cycle[lane] < bin_cycles_min)
            bin_cycles_min = at_cycle - first_beat_cycle[lane];
          if (at_cycle - last_east_cycle > 200 && at_cycle - first_beat_cycle[lane] > figure_bin_cycles)
            figure_bin_cycles = at_cycle - first_beat_cycle[lane];
          window_job++;
          while (lane_busy[lane])
            @(negedge core_clk);
          line += late ? 2 : 1;
        end

        default: begin
          error($sformatf("case line %0d is an abort with no window job before it", line));
          line++;
        end
      endcase
    end
  endtask

  // Reset
  // Asserted at a random point of a cycle, released no sooner than low_cycles periods later
  task automatic apply_reset(input int low_cycles);
    realtime start_ns;
    real assert_at;
    real release_at;
    start_ns = $realtime;
    assert_at = 0.02 + 0.96 * real'($urandom % 1000) / 1000.0;
    release_at = assert_at + real'(low_cycles) + 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
    if (release_at - 0.5 - $floor(release_at - 0.5) > 0.95)
      release_at += 0.1;
    #(assert_at * period_ns);
    rst_in_n = 1'b0;
    #(0.2);
    checks++;
    if (rst_out_n !== 1'b0)
      error("rst_out_n did not follow rst_in_n low at once");
    #(start_ns + release_at * period_ns - $realtime);
    rst_in_n = 1'b1;
    #(0.1);
    if (rst_out_n !== 1'b0)
      error("rst_out_n released before a clock edge");
    @(posedge core_clk);
    checks++;
    if (rst_out_n !== 1'b0)
      error("rst_out_n released without retiming");
    #(0.2);
    if (rst_out_n !== 1'b1)
      error("rst_out_n not released one edge after rst_in_n");
    @(negedge core_clk);
  endtask

  // Buffered test controls
  task automatic check_test_controls();
    @(posedge core_clk);
    #(1.0);
    for (int value = 0; value < 4; value++) begin
      test_mode_in = value[0];
      scan_en_in = value[1];
      #(0.3);
      checks++;
      if (test_mode_out !== test_mode_in || scan_en_out !== scan_en_in)
        error("test_mode or scan_en is not passed through");
    end
    test_mode_in = 1'b0;
    scan_en_in = 1'b0;
  endtask

  // Runs
  initial begin
    logic [63:0] record;
    longint at_cycle;
    errors = 0;
    checks = 0;
    cycle = 0;
    monitor_on = 1'b0;
    live_q = 1'b0;
    east_sent = 0;
    east_passed = 0;
    last_east_cycle = -1000;
    east_density = 0;
    east_burst_from = -1;
    east_burst_to = -1;
    expect_index = 0;
    window_job = 0;
    bin_cycles_max = 0;
    bin_cycles_min = 0;
    figure_bin_cycles = 0;
    code_cycles_max = 0;
    noise_writes = 0;
    decoy_at_job = 1'b0;
    late_abort = 3;
    collide_burst = 0;
    held_records = 0;
    code_gap_percent = 0;
    code_busy = 1'b0;
    other_lane = 1;
    lane_busy[0] = 1'b0;
    lane_busy[1] = 1'b0;
    stream_stop = 1'b0;
    first_beat_cycle[0] = 0;
    first_beat_cycle[1] = 0;
    rst_in_n = 1'b1;
    test_mode_in = 1'b0;
    scan_en_in = 1'b0;
    scan_in = 8'h00;
    part_id = 2'd0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_data[lane] = 32'h0;
    end
    cod_in_valid = 1'b0;
    cod_in_first = 1'b0;
    cod_in_part = 2'd0;
    cod_in_data = 2'd0;
    cfg_in_valid = 1'b0;
    cfg_in_part = 2'd0;
    cfg_in_addr = 3'd0;
    cfg_in_data = 32'h0;
    pk_in_valid = 1'b0;
    pk_in_data = 64'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "chains": case_name = "clean";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s", test_name);
    load_case(case_name);

    // State from power-up is arbitrary: judge nothing before the first reset
    repeat (3)
      @(negedge core_clk);
    rst_in_n = 1'b0;
    #(0.2);
    monitor_on = 1'b1;
    repeat (10)
      @(negedge core_clk);
    @(negedge core_clk);
    rst_in_n = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);

    for (int lane = 0; lane < 2; lane++) begin
      logic used;
      used = 1'b0;
      for (int line = 0; line < line_count; line++)
        if (cfg_line[line][34:32] == 3'd3 && cfg_line[line][1:0] == 2'd1 && cfg_line[line][2] == lane[0])
          used = 1'b1;
      if (!used) begin
        other_lane = lane;
        other_lane_on = 1'b1;
      end
    end

    case (test_name)
      "workload": begin
        run_case(0);
      end

      "noncoh": begin
        east_density = 30;
        collide_burst = 64;
        run_case(0);
      end

      "maxcount", "saturate", "tie", "clean", "twowindows", "registers": begin
        run_case(0);
      end

      "single_delay", "boc": begin
        decoy_at_job = !$test$plusargs("nodecoy");
        run_case(0);
      end

      "chains": begin
        // Kind 3 does nothing
        cfg_write(part_id, 3'd3, 32'h0000_2A03);
        no_stray_record(300);
        east_density = 70;
        noise_writes = 1;
        code_gap_percent = 20;
        run_case(0);
        east_density = 0;
        repeat (20)
          @(negedge core_clk);
        check_test_controls();
      end

      "abort": begin
        int offsets [4];
        int group;
        offsets = '{0, 1, 40, 900};
        run_case(0);
        // Again with the late abort at other distances from the first beat
        for (group = line_count - 1; group > 0; group--)
          if (cfg_line[group][34:32] == 3'd3 && cfg_line[group][1:0] == 2'd1)
            break;
        group = group - 1;
        while (group > 0 && cfg_line[group - 1][34:32] != 3'd3)
          group = group - 1;
        for (int k = 0; k < 4; k++) begin
          expect_index = record_count - 1;
          window_job--;
          late_abort = offsets[k];
          run_case(group);
        end
      end

      "reset": begin
        int line;
        int hit [3];
        // Reset in mid-job at the minimum length, then a write at once
        for (line = 0; line < line_count; line++)
          if (cfg_line[line][34:32] == 3'd3 && cfg_line[line][1:0] == 2'd1)
            break;
        hit[0] = -1;
        hit[1] = 300 + $urandom % 600;
        hit[2] = 2000 + $urandom % 20000;
        for (int k = 0; k < 3; k++) begin
          expect_index = 0;
          window_job = 0;
          run_case_prefix(line);
          cfg_write(part_id, 3'd3, cfg_line[line][31:0]);
          if (hit[k] >= 0)
            fork
              send_window(int'(cfg_line[line][2]), 0, 1'b0);
            join_none
          repeat (hit[k] < 0 ? 200 : hit[k])
            @(negedge core_clk);
          disable_streams();
          apply_reset(8);
          own_record.delete();
          own_cycle.delete();
        end
        expect_index = 0;
        window_job = 0;
        run_case(0);
      end

      default: begin
        error({"unknown test ", test_name});
      end
    endcase

    east_density = 0;
    east_burst_from = -1;
    east_burst_to = -1;
    no_stray_record(100);
    if (expect_index != record_count)
      error($sformatf("%0d of %0d records checked", expect_index, record_count));
    if (east_sent != east_passed)
      error($sformatf("%0d records sent from the east, %0d passed", east_sent, east_passed));
    if (collide_burst > 0) begin
      $display("records held behind a burst from the east: %0d", held_records);
      checks++;
      if (held_records == 0)
        error("no record of ours met a burst from the east");
    end
    // Records that waited behind the east are left out of the figure
    if (figure_bin_cycles > 0)
      $display("FIGURE bin_cycles %0d", figure_bin_cycles);
    if (code_cycles_max > 0)
      $display("FIGURE code_cycles %0d", code_cycles_max);
    finish_run();
  end

  task automatic run_case_prefix(input int upto);
    int saved;
    saved = line_count;
    line_count = upto;
    run_case(0);
    line_count = saved;
  endtask

  task automatic disable_streams();
    other_lane_on = 1'b0;
    stream_stop = 1'b1;
    while (lane_busy[0] || lane_busy[1])
      @(negedge core_clk);
    stream_stop = 1'b0;
  endtask

endmodule
