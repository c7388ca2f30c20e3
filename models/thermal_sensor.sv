// ============================================================================
// thermal_sensor.sv
// Bench model of the thermal sensor macro
// ============================================================================

`timescale 1ps / 1ps

module thermal_sensor (
  input  logic        CLK,
  input  logic        START,
  output logic [11:0] CODE,
  output logic        DONE
);

  localparam time OUTPUT_DELAY = 1600ps;
  localparam time START_SETUP  = 150ps;
  localparam time START_HOLD   = 20ps;

  int unsigned edges_left = 0;
  time         start_change = 0;
  time         last_rise = 0;

  initial begin
    CODE = 12'h000;
    DONE = 1'b0;
  end

  // ==========================================================================
  // Conversion
  // ==========================================================================

  // A conversion sampled at edge k ends 1.6 ns after edge k+4, and DONE
  // falls 1.6 ns after the edge that samples START.
  always @(posedge CLK) begin
    last_rise = $time;
    if (START === 1'b1) begin
      edges_left = 4;
      DONE <= #OUTPUT_DELAY 1'b0;
      CODE <= #OUTPUT_DELAY 12'hxxx;
    end else if (edges_left != 0) begin
      edges_left = edges_left - 1;
      if (edges_left == 0) begin
        DONE <= #OUTPUT_DELAY 1'b1;
        CODE <= #OUTPUT_DELAY tsense_env_pkg::code;
      end
    end
  end

  // ==========================================================================
  // START timing
  // ==========================================================================

  // A change in the same time step as the edge is the zero-delay form of a
  // clock-to-output delay and is not a hold violation.
  always @(START) begin
    start_change = $time;
    if ($time != last_rise && $time - last_rise < START_HOLD) begin
      $error("thermal_sensor: START changed %0t after CLK, hold is %0t", $time - last_rise, START_HOLD);
    end
  end

  always @(posedge CLK) begin
    if ($time > 0 && start_change != 0 && $time - start_change < START_SETUP) begin
      $error("thermal_sensor: START changed %0t before CLK, setup is %0t", $time - start_change, START_SETUP);
    end
  end

endmodule
