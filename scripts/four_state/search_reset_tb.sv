// Search partition outputs after reset, in four states
`timescale 1ns / 1ps

module search_reset_tb;

  localparam real Period = 9.524;
  localparam int ResetCycles = 8;
  localparam int RunCycles = 400;

  logic        core_clk;
  logic        rst_in_n;
  wire         rst_out_n;
  wire         test_mode_out;
  wire         scan_en_out;
  wire  [7:0]  scan_out;
  logic [1:0]  smp_in_valid;
  logic [1:0]  smp_in_first;
  logic [63:0] smp_in_data;
  wire  [1:0]  smp_out_valid;
  wire  [1:0]  smp_out_first;
  wire  [63:0] smp_out_data;
  logic        cod_in_valid;
  logic        cod_in_first;
  logic [1:0]  cod_in_part;
  logic [1:0]  cod_in_data;
  wire         cod_out_valid;
  wire         cod_out_first;
  wire  [1:0]  cod_out_part;
  wire  [1:0]  cod_out_data;
  logic        cfg_in_valid;
  logic [1:0]  cfg_in_part;
  logic [2:0]  cfg_in_addr;
  logic [31:0] cfg_in_data;
  wire         cfg_out_valid;
  wire  [1:0]  cfg_out_part;
  wire  [2:0]  cfg_out_addr;
  wire  [31:0] cfg_out_data;
  logic        pk_in_valid;
  logic [63:0] pk_in_data;
  wire         pk_out_valid;
  wire  [63:0] pk_out_data;

  search dut (
    .core_clk      (core_clk),
    .rst_in_n      (rst_in_n),
    .rst_out_n     (rst_out_n),
    .test_mode_in  (1'b0),
    .test_mode_out (test_mode_out),
    .scan_en_in    (1'b0),
    .scan_en_out   (scan_en_out),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .part_id       (2'd1),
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
    .cfg_out_data  (cfg_out_data),
    .pk_in_valid   (pk_in_valid),
    .pk_in_data    (pk_in_data),
    .pk_out_valid  (pk_out_valid),
    .pk_out_data   (pk_out_data)
  );

  // Clock, with a phase drawn from the seed
  initial begin
    core_clk = 1'b0;
    #($urandom_range(999, 0) / 1000.0 * Period);
    forever #(Period / 2.0) core_clk = ~core_clk;
  end

  // Checks
  // Outputs are sampled at the falling edge, half a period clear of the rising one.
  bit checking;
  int errors;
  int samples;
  int records;

  task automatic unknown(input string name);
    errors++;
    if (errors <= 20)
      $error("%s is unknown at %.3f ns", name, $realtime);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(rst_out_n)) unknown("rst_out_n");
      if ($isunknown(test_mode_out)) unknown("test_mode_out");
      if ($isunknown(scan_en_out)) unknown("scan_en_out");
      if ($isunknown(pk_out_valid)) unknown("pk_out_valid");
      if ($isunknown(smp_out_valid)) unknown("smp_out_valid");
      if ($isunknown(cod_out_valid)) unknown("cod_out_valid");
      if ($isunknown(cfg_out_valid)) unknown("cfg_out_valid");
      if (pk_out_valid === 1'b1) begin
        records++;
        if ($isunknown(pk_out_data)) unknown("pk_out_data");
      end
      if (smp_out_valid[0] === 1'b1 && $isunknown(smp_out_data[31:0])) unknown("smp_out_data[31:0]");
      if (smp_out_valid[1] === 1'b1 && $isunknown(smp_out_data[63:32])) unknown("smp_out_data[63:32]");
      if (smp_out_valid !== 2'b00 && $isunknown(smp_out_first)) unknown("smp_out_first");
      if (cod_out_valid === 1'b1 && $isunknown({cod_out_first, cod_out_part, cod_out_data}))
        unknown("cod_out_first/part/data");
      if (cfg_out_valid === 1'b1 && $isunknown({cfg_out_part, cfg_out_addr, cfg_out_data}))
        unknown("cfg_out_part/addr/data");
    end
  end

  // Stimulus
  task automatic write_config(input logic [2:0] address, input logic [31:0] value);
    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_part = 2'd1;
    cfg_in_addr = address;
    cfg_in_data = value;
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_part = 2'd0;
    cfg_in_addr = 3'd0;
    cfg_in_data = 32'd0;
  endtask

  initial begin
    rst_in_n = 1'b0;
    smp_in_valid = 2'b00;
    smp_in_first = 2'b00;
    smp_in_data = 64'd0;
    cod_in_valid = 1'b0;
    cod_in_first = 1'b0;
    cod_in_part = 2'd0;
    cod_in_data = 2'd0;
    cfg_in_valid = 1'b0;
    cfg_in_part = 2'd0;
    cfg_in_addr = 3'd0;
    cfg_in_data = 32'd0;
    pk_in_valid = 1'b0;
    pk_in_data = 64'd0;

    // Reset for its minimum length
    repeat (ResetCycles) @(posedge core_clk);
    #1 rst_in_n = 1'b1;
    checking = 1'b1;

    repeat (20) @(negedge core_clk);

    // A window job, aborted before its first beat, reports kind 3
    write_config(3'd3, 32'h0000_2a19);
    repeat (10) @(negedge core_clk);
    write_config(3'd3, 32'h0000_2a02);

    // One record from the east and a few idle sample beats
    repeat (10) @(negedge core_clk);
    pk_in_valid = 1'b1;
    pk_in_data = 64'h4123_4567_89ab_cdef;
    smp_in_valid = 2'b11;
    smp_in_data = 64'h0102_0304_0506_0708;
    @(negedge core_clk);
    pk_in_valid = 1'b0;
    pk_in_data = 64'd0;
    smp_in_valid = 2'b00;
    smp_in_data = 64'd0;

    repeat (RunCycles) @(negedge core_clk);
    checking = 1'b0;
    if (records == 0) begin
      errors++;
      $error("no peak record left the partition");
    end
    $display("four-state search: %0d samples, %0d records, %0d unknown", samples, records, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS search");
    else
      $display("FOUR-STATE FAIL search");
    $finish;
  end

endmodule
