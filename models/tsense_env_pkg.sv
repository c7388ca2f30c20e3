// ============================================================================
// tsense_env_pkg.sv
// Temperature code that the testbench gives the sensor
// ============================================================================

package tsense_env_pkg;

  logic [11:0] code = 12'h000;

endpackage
