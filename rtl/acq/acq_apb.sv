// APB slave, APB side of the bridge to core_clk. Each transfer raises a request that the core side
// answers with an acknowledge, and the next request waits until that acknowledge has fallen again.
// A transfer that starts while the core domain is in reset ends with an error without a request.
// A request already raised is always ended by the core side's answer, served or refused.
module acq_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        hold_write,
  output logic [9:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic       ack_sync;
  logic       access;
  logic       launch;
  logic       answer;
  logic       refuse;
  logic [1:0] core_up;
  logic [1:0] reset_seen;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // The core side refuses requests until its own release, which can trail ours by a few core
  // cycles, so we launch only two cycles after the core reset's release shows here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= '0;
    end else if (!core_rst_apb_n) begin
      core_up <= '0;
    end else if (core_up != 2'd2) begin
      core_up <= core_up + 2'd1;
    end
  end

  // A transfer started just after the core reset's release still sees the reset here for up to
  // two cycles, so it is refused only when the reset shows in three access cycles in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= '0;
    end else if (!access || core_rst_apb_n) begin
      reset_seen <= '0;
    end else if (reset_seen != 2'd2) begin
      reset_seen <= reset_seen + 2'd1;
    end
  end

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign launch = access & core_rst_apb_n & (core_up == 2'd2) & ~req & ~ack_sync;
  assign answer = access & req & ack_sync;
  assign refuse = access & ~req & ~core_rst_apb_n & (reset_seen == 2'd2);

  // Transfer held for the core side. Not reset, so that a request cut short by the APB reset
  // still finds its address and data if the core side has caught it.
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (launch) begin
        req <= 1'b1;
      end else if (answer) begin
        req <= 1'b0;
      end
      if (answer) begin
        apb_pready <= 1'b1;
        apb_pslverr <= resp_error;
        apb_prdata <= resp_rdata;
      end else if (refuse) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end
    end
  end

endmodule
