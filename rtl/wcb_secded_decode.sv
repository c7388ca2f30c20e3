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

  // An odd syndrome is a single error only if its low seven bits are a
  // position of the code (0 to 71). Odd syndromes above 71 are uncorrectable
  // like the even ones, and the poison syndrome is one of them.
  logic odd;
  logic beyond;

  assign odd    = ^syndrome;
  assign beyond = syndrome[6] && (|syndrome[5:3]);

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      error[index] = odd && (syndrome[6:0] == POSITIONS[7*index +: 7]);
    end
  end

  assign uncorrectable = odd ? beyond : (syndrome != 8'h00);

endmodule
