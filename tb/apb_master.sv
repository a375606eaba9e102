// APB master with wait states
`timescale 1ns / 1ps

module apb_master (
  input logic clk,
  input logic rst_n,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);

  int timeout_cycles = 200;
  int hangs = 0;
  logic busy = 1'b0;
  logic dropped = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h000;
    pwdata = 32'h0;
  end

  // Signals change on the falling edge and are read there; with at_once set, the setup phase starts at
  // the call, which must then fall between edges
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data, input logic at_once,
                          output logic [31:0] read_data, output logic error, output int cycles);
    busy = 1'b1;
    if (!at_once)
      @(negedge clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    dropped = 1'b0;
    @(posedge clk);
    @(negedge clk);
    penable = 1'b1;
    cycles = 1;

    // The CPU side shares the APB reset and gives up its transfer
    while (pready !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (rst_n !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (cycles > timeout_cycles) begin
        hangs++;
        $display("[%0t] error: APB transfer to %h had no answer in %0d cycles", $time, addr, timeout_cycles);
        break;
      end
    end
    read_data = prdata;
    error = (pslverr === 1'b1) || (cycles > timeout_cycles) || $isunknown(pslverr) || dropped;
    if (!dropped)
      @(negedge clk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
    busy = 1'b0;
  endtask

endmodule
