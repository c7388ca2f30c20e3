// ============================================================================
// wcb_format.sv
// Typed store to aligned line image and nibble mask
// ============================================================================

module wcb_format
  import wcb_pkg::*;
(
  input  logic         clk,

  input  logic         load,
  input  logic [7:0]   l2_type,
  input  logic [5:0]   l2_offset,
  input  logic [63:0]  l2_mask,
  input  logic [511:0] l2_data,

  output logic         format_reserved,
  output logic [63:0]  held_mask,
  output logic [511:0] held_data,
  output logic [511:0] line_data,
  output logic [127:0] line_mask
);

  logic         decode_op_store;
  logic [2:0]   decode_format;
  logic         decode_store;
  logic [6:0]   decode_shift;
  logic [127:0] expanded_mask;

  logic         store;
  logic [3:0]   fine_shift;
  logic [511:0] data_field;
  logic [127:0] mask_field;

  // ==========================================================================
  // Decode and expand at the L2 inputs
  // ==========================================================================

  assign decode_op_store = l2_type[1:0] == L2_OP_STORE;
  assign decode_format   = l2_type[4:2];
  assign decode_store    = decode_op_store & (decode_format <= FMT_NIBBLE);

  // Shift in nibbles from line nibble 0 to the first texel. Anything but a
  // store keeps a shift of zero, so its data and mask pass unchanged to the
  // hold buffer.
  always_comb begin
    decode_shift = '0;
    if (decode_store) begin
      case (decode_format)
        FMT_TEXEL4:  decode_shift = {l2_offset[5:2], 3'b000};
        FMT_TEXEL8:  decode_shift = {l2_offset[5:3], 4'b0000};
        FMT_TEXEL16: decode_shift = {l2_offset[5:4], 5'b00000};
        FMT_NIBBLE:  decode_shift = {l2_offset, l2_type[5]};
        default:     decode_shift = '0;
      endcase
    end
  end

  // A mask bit covers a byte (raw, 4-byte texels), two bytes, four bytes or
  // one nibble.
  always_comb begin
    for (int n = 0; n < 128; n++) begin
      case (decode_format)
        FMT_TEXEL8:  expanded_mask[n] = l2_mask[n / 4];
        FMT_TEXEL16: expanded_mask[n] = l2_mask[n / 8];
        FMT_NIBBLE:  expanded_mask[n] = (n < 64) & l2_mask[n % 64];
        default:     expanded_mask[n] = l2_mask[n / 2];
      endcase
    end
  end

  // ==========================================================================
  // Coarse shift into the port stage
  // ==========================================================================

  // Steps of 16, 32 and 64 nibbles are taken before the register and the
  // rest after it, to split the shifter between the two cycles.
  always_ff @(posedge clk) begin
    if (load) begin
      store           <= decode_store;
      format_reserved <= decode_op_store & ~decode_store;
      fine_shift      <= decode_shift[3:0];
      data_field      <= l2_data << {decode_shift[6:4], 6'b000000};
      mask_field      <= decode_store ? (expanded_mask << {decode_shift[6:4], 4'b0000})
                                      : {64'd0, l2_mask};
    end
  end

  assign held_data = data_field;
  assign held_mask = mask_field[63:0];

  // ==========================================================================
  // Fine shift after the port register
  // ==========================================================================

  // Loads, atomics and flushes carry no mask or data to the bank.
  assign line_mask = store ? (mask_field << fine_shift) : '0;
  assign line_data = store ? (data_field << {fine_shift, 2'b00}) : '0;

endmodule
