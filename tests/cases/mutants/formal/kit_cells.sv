// ============================================================================
// kit_cells.sv
// Functions of the kit cells that the RTL instantiates
// ============================================================================

// Written from the function part of the kit's Verilog models, which the
// formal tools cannot read (primitive tables and timing checks).

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

// Latch open while CLK is low, output gated by CLK
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;
endmodule
