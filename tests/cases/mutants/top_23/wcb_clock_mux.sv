// ============================================================================
// wcb_clock_mux.sv
// Top mutant 23: select inverter input stuck at 0
// ============================================================================

module wcb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (1'b0),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_clock_ao22 (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
