// Test clock muxes and reset synchronizers of every domain
module acq_resets (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic l5_clk,
  input  logic s_clk,
  input  logic core_rst_n,
  input  logic apb_rst_n,
  input  logic l5_rst_n,
  input  logic s_rst_n,
  input  logic test_mode,
  output logic apb_clock,
  output logic l5_clock,
  output logic s_clock,
  output logic core_rst_sync_n,
  output logic apb_rst_sync_n,
  output logic l5_rst_sync_n,
  output logic s_rst_sync_n,
  output logic l5_rst_core_n,
  output logic s_rst_core_n,
  output logic core_rst_apb_n,
  output logic apb_rst_core_n
);

  // Test clock muxes
  clock_mux u_clock_mux_apb (
    .clk_func  (apb_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  clock_mux u_clock_mux_l5 (
    .clk_func  (l5_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (l5_clock)
  );

  clock_mux u_clock_mux_s (
    .clk_func  (s_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (s_clock)
  );

  // Each reset in its own domain
  reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_reset_apb (
    .clk       (apb_clock),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  reset_sync u_reset_l5 (
    .clk       (l5_clock),
    .rst_in_n  (l5_rst_n),
    .test_mode (test_mode),
    .rst_out_n (l5_rst_sync_n)
  );

  reset_sync u_reset_s (
    .clk       (s_clock),
    .rst_in_n  (s_rst_n),
    .test_mode (test_mode),
    .rst_out_n (s_rst_sync_n)
  );

  // Band resets seen by the core watchdogs
  reset_sync u_reset_l5_core (
    .clk       (core_clk),
    .rst_in_n  (l5_rst_n),
    .test_mode (test_mode),
    .rst_out_n (l5_rst_core_n)
  );

  reset_sync u_reset_s_core (
    .clk       (core_clk),
    .rst_in_n  (s_rst_n),
    .test_mode (test_mode),
    .rst_out_n (s_rst_core_n)
  );

  // Core reset seen by the APB side of the bridge
  reset_sync u_reset_core_apb (
    .clk       (apb_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_apb_n)
  );

  // APB reset for the register file, which sits in core_clk
  reset_sync u_reset_apb_core (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_core_n)
  );

endmodule
