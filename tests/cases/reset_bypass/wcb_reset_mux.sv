// ============================================================================
// wcb_reset_mux.sv
// Bad case: bypass select held on the synchronizer
// ============================================================================

// The select of the AO22 is tied to functional operation whatever test_mode
// is, so every bypassed reset keeps its synchronizer's delay in test mode.
module wcb_reset_mux (
  input  logic sync_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic reset_n
);

  AO22x2_ASAP7_75t_R u_reset_ao22 (
    .A1 (sync_rst_n),
    .A2 (1'b1),
    .B1 (test_rst_n),
    .B2 (1'b0),
    .Y  (reset_n)
  );

endmodule
