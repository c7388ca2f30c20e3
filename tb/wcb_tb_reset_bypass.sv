// ============================================================================
// wcb_tb_reset_bypass.sv
// Test mode reset bypass assertions
// ============================================================================

// While test_mode is 1 a bypassed reset must equal its pin at both clock
// edges, so no synchronizer output is in use. The count of cycles checked
// is printed at the end, so that a run which never entered test mode shows.
module wcb_tb_reset_bypass (
  input logic clk,
  input logic test_mode,
  input logic pin_rst_n,
  input logic reset_n
);

  int unsigned checked = 0;

  always @(posedge clk) begin
    if (test_mode === 1'b1) checked++;
  end

  bypass_rise: assert property (@(posedge clk) test_mode |-> reset_n === pin_rst_n)
    else $error("reset bypass of %m: reset %b with its pin at %b in test mode", $sampled(reset_n), $sampled(pin_rst_n));

  bypass_fall: assert property (@(negedge clk) test_mode |-> reset_n === pin_rst_n)
    else $error("reset bypass of %m: reset %b with its pin at %b in test mode", $sampled(reset_n), $sampled(pin_rst_n));

  final $display("wcb_tb_reset_bypass: %m checked in %0d cycles of test mode", checked);

endmodule

// Internal reset of each bank
bind wcb_bank wcb_tb_reset_bypass u_bank_reset_check (
  .clk       (clk),
  .test_mode (test_mode),
  .pin_rst_n (rst_n),
  .reset_n   (reset_n)
);

// Core, register port and core-alive resets of the spine
bind wcb_reset wcb_tb_reset_bypass u_core_reset_check (
  .clk       (clk),
  .test_mode (test_mode),
  .pin_rst_n (rst_n),
  .reset_n   (core_rst_n)
);

bind wcb_reset wcb_tb_reset_bypass u_reg_reset_check (
  .clk       (reg_clk),
  .test_mode (test_mode),
  .pin_rst_n (reg_rst_n),
  .reset_n   (reg_side_rst_n)
);

bind wcb_reset wcb_tb_reset_bypass u_core_alive_check (
  .clk       (reg_clk),
  .test_mode (test_mode),
  .pin_rst_n (rst_n),
  .reset_n   (reg_side_core_alive)
);
