// Scan shift through every chain of the top and its four partitions
`timescale 1ns / 1ps

module acq_shift_tb;

  import scan_chains::*;

  localparam real Period = 40.0;

  // Stream lengths
  // Every chain is first filled with 0011, then a single one walks through in a field of
  // zeros, then 0011 again, so each output must show all three after exactly its length.
  // Chain k starts 3k cycles late, so that two chains swapped can't pass.
  function automatic int longest();
    int result = 0;
    for (int k = 0; k < Chains; k++)
      if (Length[k] > result) result = Length[k];
    return result;
  endfunction

  localparam int Fill = longest() + 8;
  localparam int Field = 24;
  localparam int Skew = 3;
  localparam int Cycles = 2 * Fill + 2 * Field + 1 + Skew * Chains;

  function automatic bit base(input int t);
    if (t < 0)
      return 1'b0;
    if (t < Fill)
      return t % 4 >= 2;
    if (t < Fill + 2 * Field + 1)
      return t == Fill + Field;
    return (t - Fill - 2 * Field - 1) % 4 >= 2;
  endfunction

  function automatic bit stream(input int k, input int t);
    return base(t - Skew * k);
  endfunction

  logic        core_clk;
  logic  [7:0] scan_in;
  wire   [7:0] scan_out;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         rs_req;
  wire   [5:0] rs_req_id;
  wire         rs_req_band;
  wire   [1:0] rs_req_tag;
  wire         rs_ready;
  wire         irq;

  // The band and APB clocks stay low, so their flops shift only if the test clock
  // muxes pass core_clk. The resets are held inactive throughout.
  acq dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (1'b0),
    .apb_rst_n   (1'b1),
    .l5_clk      (1'b0),
    .s_clk       (1'b0),
    .l5_rst_n    (1'b1),
    .s_rst_n     (1'b1),
    .l5_i        (2'd0),
    .l5_q        (2'd0),
    .s_i         (2'd0),
    .s_q         (2'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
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
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(Period / 2.0) core_clk = ~core_clk;
  end

  // Shift and record
  // scan_in changes at the falling edge; what scan_out shows after rising edge n is
  // kept as seen[k][n], taken at the next falling edge before scan_in moves on.
  logic seen [Chains][Cycles];

  initial begin
    scan_in = '0;
    repeat (2) @(negedge core_clk);

    for (int k = 0; k < Chains; k++)
      scan_in[k] = stream(k, 0);
    for (int n = 0; n < Cycles; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < Chains; k++) begin
        seen[k][n] = scan_out[k];
        scan_in[k] = stream(k, n + 1);
      end
    end
    judge();
    $finish;
  end

  // Compare
  // A chain of length L shows the bit shifted in at edge n - L + 1 after edge n.
  function automatic bit follows(input int k, input int delay);
    for (int n = delay - 1; n < Cycles; n++)
      if (seen[k][n] !== (stream(k, n - delay + 1) ^ Inverted[k]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    for (int k = 0; k < Chains; k++) begin
      int unknowns = 0;
      int mismatches = 0;
      int first = -1;
      int found = -1;
      for (int n = Length[k] - 1; n < Cycles; n++) begin
        logic expected = stream(k, n - Length[k] + 1) ^ Inverted[k];
        if ($isunknown(seen[k][n]))
          unknowns++;
        else if (seen[k][n] !== expected)
          mismatches++;
        if (seen[k][n] !== expected && first < 0)
          first = n;
      end
      // On a failure, the delay that the output does follow helps to find the fault.
      if (unknowns + mismatches > 0) begin
        failures++;
        for (int delay = 1; delay < Cycles - 2 * Field && found < 0; delay++)
          if (follows(k, delay))
            found = delay;
        $error("chain %0d, length %0d: %0d bits wrong and %0d unknown from shift %0d; %s",
               k, Length[k], mismatches, unknowns, first,
               found < 0 ? "no length fits" : $sformatf("the output follows a length of %0d", found));
      end else begin
        $display("chain %0d: length %0d%s, %0d bits shifted out as sent", k, Length[k],
                 Inverted[k] ? ", inverted" : "", Cycles - Length[k] + 1);
      end
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS %0d chains", Chains);
    else
      $display("SCAN-SHIFT FAIL %0d of %0d chains", failures, Chains);
  endtask

endmodule
