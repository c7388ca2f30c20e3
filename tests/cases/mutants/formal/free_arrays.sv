// ============================================================================
// free_arrays.sv
// Bank arrays whose read data is free
// ============================================================================

// The properties that use these hold for any read data, so they also hold
// for the arrays' real contents.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);
  (* anyseq *) logic [45:0] free_data;
  assign rd_out = free_data;
endmodule
