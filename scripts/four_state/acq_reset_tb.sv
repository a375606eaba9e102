// Top outputs after each reset, in four states
`timescale 1ns / 1ps

module acq_reset_tb;

  localparam real CorePeriod = 9.524;
  localparam real ApbPeriod = 20.0;
  localparam real BandPeriod = 61.035;
  localparam int RunCycles = 3000;

  logic        core_clk;
  logic        apb_clk;
  logic        l5_clk;
  logic        s_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        l5_rst_n;
  logic        s_rst_n;
  logic [1:0]  l5_i;
  logic [1:0]  l5_q;
  logic [1:0]  s_i;
  logic [1:0]  s_q;
  wire         res_valid;
  wire  [63:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         rs_req;
  wire  [5:0]  rs_req_id;
  wire         rs_req_band;
  wire  [1:0]  rs_req_tag;
  wire         rs_ready;
  wire         irq;
  wire  [7:0]  scan_out;

  acq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .l5_clk      (l5_clk),
    .s_clk       (s_clk),
    .l5_rst_n    (l5_rst_n),
    .s_rst_n     (s_rst_n),
    .l5_i        (l5_i),
    .l5_q        (l5_q),
    .s_i         (s_i),
    .s_q         (s_q),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rs_req      (rs_req),
    .rs_req_id   (rs_req_id),
    .rs_req_band (rs_req_band),
    .rs_req_tag  (rs_req_tag),
    .rs_valid    (1'b0),
    .rs_ready    (rs_ready),
    .rs_first    (1'b0),
    .rs_tag      (2'd0),
    .rs_chip     (8'd0),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clocks, each with a phase drawn from the seed
  initial begin
    core_clk = 1'b0;
    #($urandom_range(999, 0) / 1000.0 * CorePeriod);
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #($urandom_range(999, 0) / 1000.0 * ApbPeriod);
    forever #(ApbPeriod / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    l5_clk = 1'b0;
    #($urandom_range(999, 0) / 1000.0 * BandPeriod);
    forever #(BandPeriod / 2.0) l5_clk = ~l5_clk;
  end

  initial begin
    s_clk = 1'b0;
    #($urandom_range(999, 0) / 1000.0 * BandPeriod);
    forever #(BandPeriod / 2.0) s_clk = ~s_clk;
  end

  // Band samples, known but not constant
  always @(negedge l5_clk) {l5_i, l5_q} <= 4'($urandom);
  always @(negedge s_clk) {s_i, s_q} <= 4'($urandom);

  // Resets
  // Each is low from time 0 and released once its minimum low time has passed.
  bit core_released;
  bit apb_released;
  bit l5_released;
  bit s_released;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    s_rst_n = 1'b0;
    {l5_i, l5_q, s_i, s_q} = '0;
    fork
      begin
        fork
          repeat (8) @(posedge core_clk);
          repeat (3) @(posedge apb_clk);
        join
        #1 core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        #1 apb_rst_n = 1'b1;
        apb_released = 1'b1;
      end
      begin
        repeat (4) @(posedge l5_clk);
        #1 l5_rst_n = 1'b1;
        l5_released = 1'b1;
      end
      begin
        repeat (4) @(posedge s_clk);
        #1 s_rst_n = 1'b1;
        s_released = 1'b1;
      end
    join
  end

  // Checks
  // Each domain's outputs are sampled at its falling edge, from its own release on.
  int errors;
  int core_samples;
  int apb_samples;
  int reads;
  int requests;
  bit done;

  task automatic unknown(input string name);
    errors++;
    if (errors <= 20)
      $error("%s is unknown at %.3f ns", name, $realtime);
  endtask

  always @(negedge core_clk) begin
    if (core_released && !done) begin
      core_samples++;
      if ($isunknown(res_valid)) unknown("res_valid");
      if ($isunknown(irq)) unknown("irq");
      if ($isunknown(rs_req)) unknown("rs_req");
      if ($isunknown(rs_ready)) unknown("rs_ready");
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown("res_data");
      if (rs_req === 1'b1) begin
        requests++;
        if ($isunknown({rs_req_id, rs_req_band, rs_req_tag})) unknown("rs_req_id/band/tag");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_released && !done) begin
      apb_samples++;
      if ($isunknown(apb_pready)) unknown("apb_pready");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr");
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && !apb_pwrite
          && $isunknown(apb_prdata))
        unknown($sformatf("apb_prdata of 0x%03h", apb_paddr));
    end
  end

  // APB transfers
  // A transfer that never ends is an error of its own, so that a hung port can't pass quietly.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] value);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'd0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("transfer at 0x%03h did not end", address);
    end
    if (!write)
      reads++;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
  endtask

  logic [11:0] extra_addresses [6] = '{12'h100, 12'h104, 12'h108, 12'h178, 12'h17c, 12'hffc};

  task automatic read_registers();
    for (int address = 12'h000; address <= 12'h040; address += 4)
      transfer(1'b0, 12'(address), 32'd0);
    foreach (extra_addresses[i])
      transfer(1'b0, extra_addresses[i], 32'd0);
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    wait (core_released && apb_released && l5_released && s_released);
    repeat (10) @(negedge apb_clk);

    // Registers as reset
    read_registers();

    // Two satellites, one restricted-service, then a search on both bands
    transfer(1'b1, 12'h100, 32'h0000_0101);
    transfer(1'b1, 12'h104, 32'h0155_0155);
    transfer(1'b1, 12'h108, 32'h0000_0205);
    transfer(1'b1, 12'h10c, 32'h02aa_02aa);
    transfer(1'b1, 12'h00c, 32'h0000_001c);
    transfer(1'b1, 12'h004, 32'h0000_0017);

    repeat (RunCycles) @(negedge core_clk);
    read_registers();
    done = 1'b1;

    if (reads == 0) begin
      errors++;
      $error("no APB read was made");
    end
    $display("four-state acq: %0d core and %0d APB samples, %0d reads, %0d request cycles, %0d unknown",
             core_samples, apb_samples, reads, requests, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS acq");
    else
      $display("FOUR-STATE FAIL acq");
    $finish;
  end

endmodule
