// ============================================================================
// wcb_clock_mux.sv
// Glitch-free static clock select from kit cells
// ============================================================================

module wcb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells are instantiated so that synthesis keeps the clock path as
  // one AO22 with an inverter on the select, and the generated clock and
  // case analysis have fixed pins to name.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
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
