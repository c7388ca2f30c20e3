// ============================================================================
// wcb_reset_mux.sv
// Test mode reset bypass from kit cells
// ============================================================================

module wcb_reset_mux (
  input  logic sync_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic test_mode_n;

  // Kit cells keep the bypass as one AO22 out of the register reset logic,
  // so that case analysis on test_mode blocks the rst_n path in func mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_reset_ao22 (
    .A1 (sync_rst_n),
    .A2 (test_mode_n),
    .B1 (test_rst_n),
    .B2 (test_mode),
    .Y  (reset_n)
  );

endmodule
