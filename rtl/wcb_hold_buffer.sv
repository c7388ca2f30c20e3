// ============================================================================
// wcb_hold_buffer.sv
// Per-token payload of loads, atomics and flushes
// ============================================================================

module wcb_hold_buffer
  import wcb_pkg::*;
(
  input  logic         clk,

  input  logic         write_valid,
  input  logic [3:0]   write_token,
  input  logic [7:0]   write_type,
  input  logic [7:0]   write_id,
  input  logic [39:0]  write_addr,
  input  logic [63:0]  write_mask,
  input  logic [511:0] write_data,

  input  logic [TOKENS-1:0] request_select [WORDS+2],
  output logic [3:0]   request_type,
  output logic [39:0]  request_addr,
  output logic [63:0]  request_mask,
  output logic [511:0] request_data,

  input  logic [3:0]   flush_check_token [2],
  output logic         flush_check       [2],

  input  logic [3:0]   response_token,
  output logic [7:0]   response_id,
  input  logic [3:0]   flush_response_token,
  output logic [7:0]   flush_response_id
);

  logic [TOKENS-1:0] held_flush;
  logic [3:0]        held_type [TOKENS];
  logic [7:0]        held_id   [TOKENS];
  logic [39:0]       held_addr [TOKENS];
  logic [63:0]       held_mask [TOKENS];
  logic [511:0]      held_data [TOKENS];

  logic              write_atomic;

  // ==========================================================================
  // Write at the port register
  // ==========================================================================

  // The controller request type is formed here, and a load keeps zero data,
  // so the release path only selects.
  assign write_atomic = write_type[1:0] == L2_OP_ATOMIC;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (write_valid && write_token == 4'(t)) begin
        held_flush[t] <= write_type[1:0] == L2_OP_FLUSH;
        held_type[t]  <= write_atomic ? (MC_ATOMIC | {1'b0, write_type[7:5]}) : MC_LOAD_READ;
        held_id[t]    <= write_id;
        held_addr[t]  <= write_addr;
        held_mask[t]  <= write_mask;
        held_data[t]  <= write_atomic ? write_data : '0;
      end
    end
  end

  // ==========================================================================
  // Reads by token
  // ==========================================================================

  // Each 64-bit slice of the data has its own copy of the row select, and
  // two more copies read the type and address, and the mask.
  always_comb begin
    request_type = '0;
    request_addr = '0;
    request_mask = '0;
    request_data = '0;
    for (int t = 0; t < TOKENS; t++) begin
      request_type = request_type | (held_type[t] & {4{request_select[WORDS][t]}});
      request_addr = request_addr | (held_addr[t] & {40{request_select[WORDS][t]}});
      request_mask = request_mask | (held_mask[t] & {64{request_select[WORDS+1][t]}});
      for (int k = 0; k < WORDS; k++) begin
        request_data[64*k +: 64] = request_data[64*k +: 64] | (held_data[t][64*k +: 64] & {64{request_select[k][t]}});
      end
    end
  end

  assign flush_check[0] = held_flush[flush_check_token[0]];
  assign flush_check[1] = held_flush[flush_check_token[1]];

  assign response_id       = held_id[response_token];
  assign flush_response_id = held_id[flush_response_token];

endmodule
