// ============================================================================
// wcb_sram_tag.sv
// Wrapper of the 32 x 46 single-port tag array
// ============================================================================

module wcb_sram_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_array (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
