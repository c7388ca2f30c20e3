// ============================================================================
// scan_shift_top.sv
// Scan shift harness of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top #(
  parameter int MAX_CYCLES = 16384
);

  localparam int CHAINS = 40;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];

  // reg_clk runs in phase with clk, because the register port's flops form a
  // chain of their own. Functional inputs are held at 0.
  wcb_top u_top (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .l2_req_valid  (1'b0),
    .l2_req_ready  (),
    .l2_req_type   ('0),
    .l2_req_id     ('0),
    .l2_req_addr   ('0),
    .l2_req_mask   ('0),
    .l2_req_data   ('0),
    .l2_rsp_valid  (),
    .l2_rsp_id     (),
    .l2_rsp_status (),
    .l2_rsp_data   (),
    .mc_req_valid  (),
    .mc_req_ready  (1'b0),
    .mc_req_type   (),
    .mc_req_id     (),
    .mc_req_addr   (),
    .mc_req_mask   (),
    .mc_req_data   (),
    .mc_rsp_valid  (1'b0),
    .mc_rsp_id     ('0),
    .mc_rsp_status ('0),
    .mc_rsp_data   ('0),
    .reg_req       (1'b0),
    .reg_ack       (),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_rdata     ()
  );

  // Shift at 100 MHz
  // scan_in changes while clk is low, and scan_out is recorded once per
  // cycle after the falling edge.
  initial begin
    string pattern_file;
    string result_file;
    int    cycles;
    int    results;

    if (!$value$plusargs("patterns=%s", pattern_file) ||
        !$value$plusargs("results=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_top: +patterns, +results and +cycles are required");
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    results = $fopen(result_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = patterns[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      #0 $fwrite(results, "%b\n", scan_out);
    end

    $fclose(results);
    $finish;
  end

endmodule
