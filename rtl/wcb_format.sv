// ============================================================================
// wcb_format.sv
// Typed store to aligned line image and nibble mask
// ============================================================================

module wcb_format
  import wcb_pkg::*;
(
  input  logic [5:0]   format_type   [WORDS],
  input  logic [5:0]   format_offset [WORDS],
  input  logic [63:0]  port_mask,
  input  logic [511:0] port_data,

  output logic         format_reserved,
  output logic [511:0] line_data,
  output logic [127:0] line_mask
);

  localparam int TEXEL_STAGES  = 4;
  localparam int NIBBLE_STAGES = 7;

  logic [2:0]               slice_format [WORDS];
  logic                     slice_texel  [WORDS];
  logic                     slice_nibble [WORDS];
  logic [TEXEL_STAGES-1:0]  texel_shift  [WORDS];
  logic [NIBBLE_STAGES-1:0] nibble_shift [WORDS];

  logic [511:0]             texel_data;
  logic [127:0]             texel_mask;
  logic [511:0]             nibble_data;
  logic [127:0]             nibble_mask;

  // ==========================================================================
  // Decode per slice
  // ==========================================================================

  // RAW and the texel formats move by whole 4-byte steps (8 nibbles), NIBBLE
  // stores by single nibbles from {addr[5:0], type[5]}.
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      slice_format[k] = format_type[k][4:2];
      slice_texel[k]  = (format_type[k][1:0] == L2_OP_STORE) & (slice_format[k] <= FMT_TEXEL16);
      slice_nibble[k] = (format_type[k][1:0] == L2_OP_STORE) & (slice_format[k] == FMT_NIBBLE);
      nibble_shift[k] = {format_offset[k], format_type[k][5]};
      case (slice_format[k])
        FMT_TEXEL4:  texel_shift[k] = format_offset[k][5:2];
        FMT_TEXEL8:  texel_shift[k] = {format_offset[k][5:3], 1'b0};
        FMT_TEXEL16: texel_shift[k] = {format_offset[k][5:4], 2'b00};
        default:     texel_shift[k] = '0;
      endcase
    end
  end

  assign format_reserved = (format_type[0][1:0] == L2_OP_STORE) & (slice_format[0] > FMT_NIBBLE);

  // ==========================================================================
  // Shifter inputs
  // ==========================================================================

  // NIBBLE stores have a shifter of their own, whose selects are the raw
  // offset bits, so the format decode only delays the four coarse stages.
  // Each input is cleared for the other formats and for anything but a
  // store, so an OR joins the two results.
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      texel_data[64*k +: 64] = port_data[64*k +: 64] & {64{slice_texel[k]}};
    end
    for (int n = 0; n < NIBBLES; n++) begin
      case (slice_format[n / 16])
        FMT_TEXEL8:  texel_mask[n] = port_mask[n / 4] & slice_texel[n / 16];
        FMT_TEXEL16: texel_mask[n] = port_mask[n / 8] & slice_texel[n / 16];
        default:     texel_mask[n] = port_mask[n / 2] & slice_texel[n / 16];
      endcase
    end
  end

  always_comb begin
    nibble_data = '0;
    nibble_mask = '0;
    for (int k = 0; k < WORDS / 2; k++) begin
      nibble_data[64*k +: 64] = port_data[64*k +: 64] & {64{slice_nibble[k]}};
      nibble_mask[16*k +: 16] = port_mask[16*k +: 16] & {16{slice_nibble[k]}};
    end
  end

  // ==========================================================================
  // Texel shifter
  // ==========================================================================

  for (genvar s = 0; s < TEXEL_STAGES; s++) begin : g_texel
    logic [511:0] data_in;
    logic [511:0] data_moved;
    logic [511:0] data_out;
    logic [127:0] mask_in;
    logic [127:0] mask_moved;
    logic [127:0] mask_out;

    if (s == 0) begin : g_first
      assign data_in = texel_data;
      assign mask_in = texel_mask;
    end else begin : g_next
      assign data_in = g_texel[s-1].data_out;
      assign mask_in = g_texel[s-1].mask_out;
    end

    assign data_moved = data_in << (32 << s);
    assign mask_moved = mask_in << (8 << s);

    always_comb begin
      for (int k = 0; k < WORDS; k++) begin
        data_out[64*k +: 64] = texel_shift[k][s] ? data_moved[64*k +: 64] : data_in[64*k +: 64];
        mask_out[16*k +: 16] = texel_shift[k][s] ? mask_moved[16*k +: 16] : mask_in[16*k +: 16];
      end
    end
  end

  // ==========================================================================
  // Nibble shifter
  // ==========================================================================

  for (genvar s = 0; s < NIBBLE_STAGES; s++) begin : g_nibble
    logic [511:0] data_in;
    logic [511:0] data_moved;
    logic [511:0] data_out;
    logic [127:0] mask_in;
    logic [127:0] mask_moved;
    logic [127:0] mask_out;

    if (s == 0) begin : g_first
      assign data_in = nibble_data;
      assign mask_in = nibble_mask;
    end else begin : g_next
      assign data_in = g_nibble[s-1].data_out;
      assign mask_in = g_nibble[s-1].mask_out;
    end

    assign data_moved = data_in << (4 << s);
    assign mask_moved = mask_in << (1 << s);

    always_comb begin
      for (int k = 0; k < WORDS; k++) begin
        data_out[64*k +: 64] = nibble_shift[k][s] ? data_moved[64*k +: 64] : data_in[64*k +: 64];
        mask_out[16*k +: 16] = nibble_shift[k][s] ? mask_moved[16*k +: 16] : mask_in[16*k +: 16];
      end
    end
  end

  // ==========================================================================
  // Line image
  // ==========================================================================

  assign line_data = g_texel[TEXEL_STAGES-1].data_out | g_nibble[NIBBLE_STAGES-1].data_out;
  assign line_mask = g_texel[TEXEL_STAGES-1].mask_out | g_nibble[NIBBLE_STAGES-1].mask_out;

endmodule
