// ============================================================================
// wcb_reset.sv
// Reset synchronizers of the core and register port
// ============================================================================

module wcb_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_sync_n,
  output logic reg_side_rst_n,
  output logic reg_side_core_alive
);

  logic reg_sync;
  logic core_alive_sync;
  logic core_alive_q;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  wcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_sync_n)
  );

  // ==========================================================================
  // Register port domain
  // ==========================================================================

  wcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_reg_reset (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (1'b1),
    .data_out (reg_sync)
  );

  // The core reset is also brought into reg_clk, so the register port front
  // end sees any core reset pulse, however short, for at least two reg_clk
  // edges and can end an access that it overlapped.
  wcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_alive (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_alive_sync)
  );

  // rst_n clears that synchronizer at once, so its output falls at any time.
  // This flop has no reset and passes the fall on at a reg_clk edge, which
  // every front end register then sees alike.
  always_ff @(posedge reg_clk) begin
    core_alive_q <= core_alive_sync;
  end

  // ==========================================================================
  // Test mode bypass
  // ==========================================================================

  wcb_reset_mux u_core_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (core_sync_n),
    .reset_n    (core_rst_n)
  );

  wcb_reset_mux u_reg_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (reg_rst_n),
    .sync_rst_n (reg_sync),
    .reset_n    (reg_side_rst_n)
  );

  wcb_reset_mux u_core_alive_mux (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (core_alive_q),
    .reset_n    (reg_side_core_alive)
  );

endmodule
