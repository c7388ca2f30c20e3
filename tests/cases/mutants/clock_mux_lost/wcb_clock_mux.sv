// ============================================================================
// wcb_clock_mux.sv
// Bad case: test clock input of the select lost
// ============================================================================

// The test mode half of the AO22 is held off, so sensor_clk stops in test
// mode and the sensor proof must find a difference.
module wcb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_clock_ao22 (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (1'b0),
    .Y  (clk_out)
  );

endmodule
