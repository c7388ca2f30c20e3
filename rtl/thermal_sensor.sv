// ============================================================================
// thermal_sensor.sv
// Port view of the thermal sensor macro
// ============================================================================

module thermal_sensor (
  input  logic        CLK,
  input  logic        START,
  output logic [11:0] CODE,
  output logic        DONE
);
endmodule
