// ============================================================================
// wcb_secded_encode.sv
// SEC-DED (72,64) check byte of one word
// ============================================================================

module wcb_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // ==========================================================================
  // Check bit columns
  // ==========================================================================

  // Data bit i sits at the i-th Hamming position of 1..71 that is not a power
  // of two; check bit k covers the data bits whose position has bit k set.
  // Check bit 7 makes the parity of all 72 bits even, which comes to the data
  // bits whose position has an even number of ones.
  function automatic logic [8*64-1:0] columns ();
    int index;
    columns = '0;
    index   = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          columns[64*bit_index + index] = position[bit_index];
        end
        columns[64*7 + index] = !(^position[6:0]);
        index++;
      end
    end
  endfunction

  localparam logic [8*64-1:0] COLUMNS = columns();

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check[bit_index] = ^(data & COLUMNS[64*bit_index +: 64]);
    end
  end

endmodule
