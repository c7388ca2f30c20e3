// ============================================================================
// wcb_secded_decode.sv
// SEC-DED (72,64) syndrome decode of one word
// ============================================================================

module wcb_secded_decode (
  input  logic [7:0]  syndrome,
  output logic [63:0] error,
  output logic        uncorrectable
);

  // ==========================================================================
  // Hamming positions of the data bits
  // ==========================================================================

  // Data bit i sits at the i-th position of 1..71 that is not a power of two
  function automatic logic [7*64-1:0] positions ();
    int index;
    positions = '0;
    index     = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[7*index +: 7] = 7'(position);
        index++;
      end
    end
  endfunction

  localparam logic [7*64-1:0] POSITIONS = positions();

  // ==========================================================================
  // Decode
  // ==========================================================================

  // An odd syndrome is a single error, located by its low seven bits. The
  // poison pattern (check byte inverted) gives 8'hFF, which is even and so
  // falls into the double-error class with the other uncorrectable words.
  logic odd;

  assign odd = ^syndrome;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      error[index] = odd && (syndrome[6:0] == POSITIONS[7*index +: 7]);
    end
  end

  assign uncorrectable = !odd && (syndrome != 8'h00);

endmodule
