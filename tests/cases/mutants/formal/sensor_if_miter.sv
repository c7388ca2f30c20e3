// ============================================================================
// sensor_if_miter.sv
// Sensor interface against its mutant, from reset
// ============================================================================

// Both copies start from any state. rst_n is held low for the first four
// rising clk edges, as the core reset is far longer, and from then on every
// output must be equal whatever the inputs, test_mode included.
module sensor_if_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        sensor_enable,
  input logic [11:0] sensor_code,
  input logic        sensor_done
);

  logic        golden_clk,   mutant_clk;
  logic        golden_start, mutant_start;
  logic [11:0] golden_code,  mutant_code;
  logic        golden_valid, mutant_valid;

  sensor_golden u_golden (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .sensor_enable     (sensor_enable),
    .sensor_clk        (golden_clk),
    .sensor_start      (golden_start),
    .sensor_code       (sensor_code),
    .sensor_done       (sensor_done),
    .temperature_code  (golden_code),
    .temperature_valid (golden_valid)
  );

  sensor_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .sensor_enable     (sensor_enable),
    .sensor_clk        (mutant_clk),
    .sensor_start      (mutant_start),
    .sensor_code       (sensor_code),
    .sensor_done       (sensor_done),
    .temperature_code  (mutant_code),
    .temperature_valid (mutant_valid)
  );

  // Reset phase
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges < 3'd4) assume (!rst_n);
  end

  // Outputs
  always_comb begin
    if (edges >= 3'd4) begin
      assert (golden_clk == mutant_clk);
      assert (golden_start == mutant_start);
      assert (golden_code == mutant_code);
      assert (golden_valid == mutant_valid);
    end
  end

endmodule
