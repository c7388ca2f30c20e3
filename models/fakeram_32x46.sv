// ============================================================================
// fakeram_32x46.sv
// Bench model of the 32 x 46 single-port RAM
// ============================================================================

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [0:31];

  // Single port
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
