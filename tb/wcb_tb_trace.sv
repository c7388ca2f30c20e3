// ============================================================================
// wcb_tb_trace.sv
// Port trace and masked write check for mutant runs
// ============================================================================

// Every change of the top's outputs is printed with its clk cycle, and every
// controller request taken and L2 response sent with its fields, so that two
// runs of one seed can be compared line by line.
module wcb_tb_port_trace (
  input logic         clk,
  input logic         l2_req_ready,
  input logic         l2_rsp_valid,
  input logic [7:0]   l2_rsp_id,
  input logic [1:0]   l2_rsp_status,
  input logic [511:0] l2_rsp_data,
  input logic         mc_req_valid,
  input logic         mc_req_ready,
  input logic [3:0]   mc_req_type,
  input logic [9:0]   mc_req_id,
  input logic [39:0]  mc_req_addr,
  input logic [63:0]  mc_req_mask,
  input logic [511:0] mc_req_data,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic [39:0]  scan_out
);

  localparam int OUTPUT_BITS = 1 + 1 + 8 + 2 + 512 + 1 + 4 + 10 + 40 + 64 + 512 + 1 + 32 + 40;

  longint                 cycle = 0;
  logic [OUTPUT_BITS-1:0] outputs;
  logic [OUTPUT_BITS-1:0] last_outputs = 'x;

  always @(posedge clk) begin
    cycle++;
    outputs = {l2_req_ready, l2_rsp_valid, l2_rsp_id, l2_rsp_status, l2_rsp_data, mc_req_valid,
               mc_req_type, mc_req_id, mc_req_addr, mc_req_mask, mc_req_data, reg_ack, reg_rdata,
               scan_out};
    if (outputs !== last_outputs) $display("TRACE port %0d %h", cycle, outputs);
    last_outputs = outputs;
    if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
      $display("TRACE mc %h %h %h %h %h", mc_req_type, mc_req_id, mc_req_addr, mc_req_mask, mc_req_data);
    end
    if (l2_rsp_valid === 1'b1) begin
      $display("TRACE l2 %h %h %h", l2_rsp_id, l2_rsp_status, l2_rsp_data);
    end
  end

endmodule

bind wcb_top wcb_tb_port_trace u_port_trace (.*);

// The write data of a data array word outside its mask must equal the word
// held, with two exceptions. A word that holds no valid nibble afterwards may
// differ, because such a word is written whole before any of its nibbles
// becomes valid. A word that the write leaves unwritten may differ in the one
// data bit that its held check byte names as a single error, because such a
// word is presented corrected and not rewritten (specification, section 4.6).
// The syndrome below follows the code of that section. The array contents
// come from the bench models of the macros. Writes are judged once the bank
// has seen its reset, because a run from a random state may write before that.
module wcb_tb_masked_write (
  input logic         clk,
  input logic         reset,
  input logic         array_write_enable,
  input logic [6:0]   array_write_address,
  input logic [511:0] data_write,
  input logic [511:0] data_write_mask,
  input logic [127:0] mask_write
);

  bit          reset_seen      = 1'b0;
  int unsigned writes          = 0;
  int unsigned stale_words     = 0;
  int unsigned corrected_words = 0;
  logic [511:0] held;
  logic [63:0]  held_check;
  logic [63:0]  differ;

  // Data bit i sits at the i-th position of 1 to 71 that is not a power of
  // two; check bit k covers the positions with bit k set and check bit 7
  // makes the parity of all 72 bits even. Returns the data bit that the
  // syndrome of the word names as a single error, or -1.
  function automatic int single_data_error(logic [63:0] data, logic [7:0] check);
    int          position_of [64];
    logic [7:0]  code;
    logic [7:0]  syndrome;
    int          index;
    index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_of[index] = position;
        index++;
      end
    end
    code = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        code[6:0] ^= position_of[i][6:0];
        code[7]   ^= !(^position_of[i][6:0]);
      end
    end
    syndrome = code ^ check;
    if (^syndrome !== 1'b1) return -1;
    for (int i = 0; i < 64; i++) begin
      if (syndrome[6:0] == position_of[i][6:0]) return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen = 1'b1;
    if (reset_seen && reset === 1'b0 && array_write_enable === 1'b1) begin
      writes++;
      held = {wcb_bank.u_data7.u_array.memory[array_write_address],
              wcb_bank.u_data6.u_array.memory[array_write_address],
              wcb_bank.u_data5.u_array.memory[array_write_address],
              wcb_bank.u_data4.u_array.memory[array_write_address],
              wcb_bank.u_data3.u_array.memory[array_write_address],
              wcb_bank.u_data2.u_array.memory[array_write_address],
              wcb_bank.u_data1.u_array.memory[array_write_address],
              wcb_bank.u_data0.u_array.memory[array_write_address]};
      held_check = wcb_bank.u_check.u_array.memory[array_write_address];
      for (int word = 0; word < 8; word++) begin
        differ = ~data_write_mask[64*word +: 64] & (data_write[64*word +: 64] ^ held[64*word +: 64]);
        if (differ !== '0) begin
          if (data_write_mask[64*word +: 64] === '0 && $onehot(differ) &&
              single_data_error(held[64*word +: 64], held_check[8*word +: 8]) == $clog2(differ)) begin
            corrected_words++;
          end else if ((|mask_write[16*word +: 16]) !== 1'b0) begin
            $error("masked write of %m: word %0d at %0d differs outside the mask (%h) with valid nibbles %h",
                   word, array_write_address, differ, mask_write[16*word +: 16]);
          end else begin
            stale_words++;
          end
        end
      end
    end
  end

  final $display("wcb_tb_masked_write: %m checked %0d writes, %0d words without a valid nibble differ outside the mask, %0d unwritten words presented corrected",
                 writes, stale_words, corrected_words);

endmodule

bind wcb_bank wcb_tb_masked_write u_masked_write (.*);
