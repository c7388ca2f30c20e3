// ============================================================================
// wcb_sensor_if.sv
// Sensor clock, conversion start and code capture
// ============================================================================

module wcb_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sensor_enable,

  output logic        sensor_clk,
  output logic        sensor_start,
  input  logic [11:0] sensor_code,
  input  logic        sensor_done,

  output logic [11:0] temperature_code,
  output logic        temperature_valid
);

  logic [2:0] divider;
  logic       gate_enable;
  logic       divided_clk;
  logic [5:0] interval;
  logic       done_q;

  // ==========================================================================
  // Sensor clock
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 3'd1;
    end
  end

  // The gate stays open while the core is in reset, so the sensor domain
  // sees clock edges and takes its synchronous reset with the core.
  assign gate_enable = ~rst_n | (divider == 3'd7);

  wcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (divided_clk)
  );

  wcb_clock_mux u_clock_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sensor_clk)
  );

  // ==========================================================================
  // Conversion start
  // ==========================================================================

  always_ff @(posedge sensor_clk) begin
    if (!rst_n) begin
      interval     <= '0;
      sensor_start <= 1'b0;
    end else begin
      interval     <= interval + 6'd1;
      sensor_start <= sensor_enable & (interval == 6'd63);
    end
  end

  // ==========================================================================
  // Code capture
  // ==========================================================================

  // DONE is taken as high from reset, so a sensor that powers up with DONE
  // high gives no reading before its first conversion.
  always_ff @(posedge sensor_clk) begin
    if (!rst_n) begin
      done_q            <= 1'b1;
      temperature_code  <= '0;
      temperature_valid <= 1'b0;
    end else begin
      done_q <= sensor_done;
      if (sensor_done && !done_q) begin
        temperature_code  <= sensor_code;
        temperature_valid <= 1'b1;
      end
    end
  end

endmodule
