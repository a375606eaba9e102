// Core side of the APB bridge. After its reset it takes a request only once it has seen the request
// low, so that a request raised before the reset is never served twice. A taken transfer is copied
// into core flops, applied to the register file the next cycle, and answered with ack.
module acq_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        hold_write,
  input  logic [9:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  logic req_sync;
  logic armed;
  logic pending;
  logic local_write;
  logic take;

  // Reset value 1: a request counts as still high until it has been seen low
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign take = armed & req_sync & ~ack & ~pending;

  always_ff @(posedge clk) begin
    if (take) begin
      local_write <= hold_write;
      bus_addr <= hold_addr;
      bus_wdata <= hold_wdata;
    end
  end

  assign bus_write = pending & local_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      pending <= take;
      if (pending) begin
        ack <= 1'b1;
        resp_rdata <= (local_write | bus_error) ? 32'd0 : bus_rdata;
        resp_error <= bus_error;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
