// Tracking side of the result port, with back-pressure
`timescale 1ns / 1ps

module result_sink (
  input logic clk,
  input logic rst_n,
  input logic res_valid,
  input logic [63:0] res_data,
  output logic res_ready
);

  int ready_percent = 100;
  logic hold_off = 1'b0;
  logic monitor_on = 1'b0;

  int errors = 0;
  int taken = 0;
  event record_taken;
  logic [63:0] record_data [$];
  realtime record_first_ns [$];
  realtime record_taken_ns [$];

  logic pending = 1'b0;
  logic [63:0] pending_data;
  realtime pending_first_ns;

  initial
    res_ready = 1'b0;

  task automatic fault(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0t] error: result port: %s", $time, message);
  endtask

  // Sampled and driven on the falling edge, for the rising edge that follows
  always @(negedge clk) begin
    logic ready;
    if (rst_n !== 1'b1 || !monitor_on) begin
      pending = 1'b0;
      res_ready = 1'b0;
    end else begin
      if ($isunknown(res_valid))
        fault("res_valid is unknown");
      if (pending && res_valid !== 1'b1)
        fault($sformatf("res_valid fell before record %h was accepted", pending_data));
      if (pending && res_valid === 1'b1 && res_data !== pending_data)
        fault($sformatf("record %h changed to %h before it was accepted", pending_data, res_data));
      if (res_valid === 1'b1 && !pending) begin
        pending = 1'b1;
        pending_data = res_data;
        pending_first_ns = $realtime;
        if ($isunknown(res_data))
          fault("res_data has unknown bits");
      end
      ready = !hold_off && (($urandom % 100) < ready_percent);
      res_ready = ready;
      if (res_valid === 1'b1 && ready) begin
        record_data.push_back(res_data);
        record_first_ns.push_back(pending_first_ns);
        record_taken_ns.push_back($realtime);
        taken++;
        -> record_taken;
        pending = 1'b0;
      end
    end
  end

endmodule
