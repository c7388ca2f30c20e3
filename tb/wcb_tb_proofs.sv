// ============================================================================
// wcb_tb_proofs.sv
// Assertions behind the coverage exclusions
// ============================================================================

// The relay FIFO of an inner bank holds at most the far bank's messages that
// its four up credits allow. Round robin sends one of them at least once in
// three cycles, as a reserved line write can also take the relay's turn, so
// the FIFO is never full and up_in is always written.
module wcb_tb_relay_proof
  import wcb_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic [2:0] relay_count,
  input logic       relay_space
);

  int peak = 0;

  // New peaks are printed as they occur, so that BENCH PASS stays last
  always @(posedge clk) begin
    if (!reset && relay_count > peak) begin
      peak = relay_count;
      $display("wcb_tb_proofs: %m relay FIFO peak %0d of %0d at %0t", peak, UP_CREDITS, $time);
    end
  end

  relay_never_full: assert property (@(posedge clk) disable iff (reset)
                                     relay_count < 3'(UP_CREDITS) && relay_space)
    else $error("relay FIFO of %m full: %0d entries", relay_count);

endmodule

bind wcb_bank_chain wcb_tb_relay_proof u_relay_proof (
  .clk         (clk),
  .reset       (reset),
  .relay_count (relay_count),
  .relay_space (relay_space)
);
