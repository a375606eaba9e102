// Core side of the APB bridge. A taken transfer is copied into core flops, applied to the register
// file the next cycle, and answered with ack. While the core domain is in reset the bridge still
// answers, but refuses: the transfer ends with an error and the register file is not written.
// The handshake, the pending write and the answer are cleared by the APB reset with the register
// file, not by the core reset, so that a write done just before a core reset keeps its answer and
// is never reported as refused.
module acq_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        regs_rst_n,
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
  logic serving;
  logic pending;
  logic local_write;
  logic local_refused;
  logic take;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (regs_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Core domain out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else begin
      serving <= 1'b1;
    end
  end

  assign take = req_sync & ~ack & ~pending;

  // The refusal is decided once, in local_refused, and both the write and the answer follow it.
  always_ff @(posedge clk) begin
    if (take) begin
      local_write <= hold_write;
      local_refused <= ~serving;
      bus_addr <= hold_addr;
      bus_wdata <= hold_wdata;
    end
  end

  assign bus_write = pending & local_write & ~local_refused;

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      pending <= 1'b0;
      ack <= 1'b0;
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      pending <= take;
      if (pending) begin
        ack <= 1'b1;
        resp_rdata <= (local_write | local_refused | bus_error) ? 32'd0 : bus_rdata;
        resp_error <= local_refused | bus_error;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
