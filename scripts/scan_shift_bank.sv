// ============================================================================
// scan_shift_bank.sv
// Scan shift harness of the bank netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_bank #(
  parameter int MAX_CYCLES = 16384
);

  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];

  // Functional inputs are held at 0 and the bank's outputs other than
  // scan_out are left open.
  wcb_bank u_bank (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rq_in_valid      (1'b0),
    .rq_in_hop        (1'b0),
    .rq_in_op         ('0),
    .rq_in_line       ('0),
    .rq_in_token      ('0),
    .rq_in_data       ('0),
    .rq_in_mask       ('0),
    .rq_in_up_credit  ('0),
    .rq_out_valid     (),
    .rq_out_hop       (),
    .rq_out_op        (),
    .rq_out_line      (),
    .rq_out_token     (),
    .rq_out_data      (),
    .rq_out_mask      (),
    .rq_out_up_credit (),
    .up_out_valid     (),
    .up_out_hop       (),
    .up_out_op        (),
    .up_out_line      (),
    .up_out_token     (),
    .up_out_data      (),
    .up_out_req_credit(),
    .up_out_error     (),
    .up_in_valid      (1'b0),
    .up_in_hop        (1'b0),
    .up_in_op         ('0),
    .up_in_line       ('0),
    .up_in_token      ('0),
    .up_in_data       ('0),
    .up_in_req_credit ('0),
    .up_in_error      (1'b0)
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
      $fatal(1, "scan_shift_bank: +patterns, +results and +cycles are required");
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
