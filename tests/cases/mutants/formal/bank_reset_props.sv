// ============================================================================
// bank_reset_props.sv
// Bank reset properties that the tag proofs assume
// ============================================================================

// The bank starts in reset, rst_n stays low for at least two rising clk
// edges (the specification asks for 32) and test_mode does not change. Under these inputs a reset seen at
// one edge clears touch and allocate by the next cycle, and the bank's
// reset is seen at two edges at least each time.
module bank_reset_props (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic reset,
  input logic touch,
  input logic allocate
);

  logic       started = 1'b0;
  logic       reset_q;
  logic       reset_qq;
  logic [1:0] low_edges = '0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    reset_q   <= reset;
    reset_qq  <= reset_q;
    low_edges <= rst_n ? 2'd0 : (low_edges == 2'd3 ? 2'd3 : low_edges + 2'd1);
  end

  // Inputs
  always_ff @(posedge clk) begin
    if (started) assume (test_mode == $past(test_mode));
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (rst_n && low_edges != 2'd0) assume (low_edges >= 2'd2);
  end

  // Properties
  always_comb begin
    if (started && reset_q) assert (!touch && !allocate);
  end

  always_ff @(posedge clk) begin
    if (started && reset_q && !reset && $past(started)) assert (reset_qq);
  end

endmodule

bind wcb_bank bank_reset_props u_reset_props (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .reset     (reset),
  .touch     (touch),
  .allocate  (allocate)
);
