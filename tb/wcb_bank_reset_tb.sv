// ============================================================================
// wcb_bank_reset_tb.sv
// Reset release of one bank, at the bank's own ports
// ============================================================================

// Sablefish-WCB Specification, section 3.3: each bank releases rst_n through
// its own two-stage synchronizer, and in test mode the synchronizer is
// bypassed so that rst_n reaches the flops directly. The bank relays the
// operation of a request and the far up credit on its rq_out port one clk
// cycle after its rq_in port, and holds both at their reset values while it
// is in reset.
//
// The bench holds the bank's inputs idle (no valid request or message) and
// pulses rst_n many times. Ahead of each release it reads the two relayed
// outputs in reset and then drives inputs that differ from them. rst_n rises
// between clk edges. It checks:
//   - func (test_mode 0): the synchronizer's output rises at the second
//     rising clk edge after rst_n rises, so the relayed outputs keep their
//     reset values at the first and second edges and follow the inputs from
//     the third, when the registers first see the bank out of reset;
//   - test mode: the outputs follow the inputs from the first edge.
// The last line is BENCH PASS only when every release was checked.

`timescale 1ns/1ps

module wcb_bank_reset_tb;

  localparam int RELEASES   = 24;
  localparam int MIN_CYCLES = 4;

  real period_ns = 0.7407;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;

  logic           rq_in_valid = 1'b0;
  logic           rq_in_hop = 1'b0;
  logic [2:0]     rq_in_op = '0;
  logic [31:0]    rq_in_line = '0;
  logic [5:0]     rq_in_token = '0;
  logic [511:0]   rq_in_data = '0;
  logic [127:0]   rq_in_mask = '0;
  logic [1:0]     rq_in_up_credit = '0;

  logic           rq_out_valid;
  logic           rq_out_hop;
  logic [2:0]     rq_out_op;
  logic [31:0]    rq_out_line;
  logic [5:0]     rq_out_token;
  logic [511:0]   rq_out_data;
  logic [127:0]   rq_out_mask;
  logic [1:0]     rq_out_up_credit;

  logic           up_out_valid;
  logic           up_out_hop;
  logic [1:0]     up_out_op;
  logic [31:0]    up_out_line;
  logic [5:0]     up_out_token;
  logic [511:0]   up_out_data;
  logic [1:0]     up_out_req_credit;
  logic           up_out_error;

  logic           up_in_valid = 1'b0;
  logic           up_in_hop = 1'b0;
  logic [1:0]     up_in_op = '0;
  logic [31:0]    up_in_line = '0;
  logic [5:0]     up_in_token = '0;
  logic [511:0]   up_in_data = '0;
  logic [1:0]     up_in_req_credit = '0;
  logic           up_in_error = 1'b0;

  wcb_bank dut (.*);

  always #(period_ns / 2.0) clk = !clk;

  int unsigned errors  = 0;
  int unsigned checked = 0;

  task automatic fail(string text);
    errors++;
    $error("wcb_bank_reset_tb: %s", text);
  endtask

  // One pulse of rst_n and its release. The pulse falls and rises at a time
  // inside the low phase of clk, away from both edges.
  task automatic release_once(int index, bit test);
    logic [2:0] reset_op;
    logic       reset_credit;
    logic [2:0] next_op;
    logic       next_credit;
    int         cycles;
    real        offset;

    test_mode = test;
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    cycles = MIN_CYCLES + $urandom_range(0, 6);
    repeat (cycles) @(posedge clk);

    // The relayed outputs in reset, and inputs that differ from them
    #(period_ns * 0.1);
    reset_op     = rq_out_op;
    reset_credit = rq_out_up_credit[0];
    if ($isunknown({reset_op, reset_credit})) begin
      fail($sformatf("release %0d: rq_out_op %b, rq_out_up_credit %b in reset",
                     index, rq_out_op, rq_out_up_credit));
    end
    next_op            = reset_op ^ 3'($urandom_range(1, 7));
    next_credit        = !reset_credit;
    rq_in_op           = next_op;
    rq_in_up_credit[1] = next_credit;

    // rst_n rises inside the low phase after a short random wait
    @(negedge clk);
    offset = period_ns * (0.1 + 0.3 * $urandom_range(0, 100) / 100.0);
    #(offset);
    rst_n = 1'b1;

    // First rising edge after the release
    @(posedge clk);
    #(period_ns * 0.1);
    if (test) begin
      if (rq_out_op !== next_op || rq_out_up_credit[0] !== next_credit) begin
        fail($sformatf("release %0d, test mode: rq_out_op %b and far credit %b at the first edge, expected %b and %b (bypassed synchronizer)",
                       index, rq_out_op, rq_out_up_credit[0], next_op, next_credit));
      end
    end else begin
      // The synchronizer's second stage rises at the second edge, and the
      // registers leave their synchronous reset at the third
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        if (edge_number > 1) begin
          @(posedge clk);
          #(period_ns * 0.1);
        end
        if (rq_out_op !== reset_op || rq_out_up_credit[0] !== reset_credit) begin
          fail($sformatf("release %0d: rq_out_op %b and far credit %b at edge %0d after the release, expected the reset values %b and %b (two-stage synchronizer)",
                         index, rq_out_op, rq_out_up_credit[0], edge_number, reset_op, reset_credit));
        end
      end
      @(posedge clk);
      #(period_ns * 0.1);
      if (rq_out_op !== next_op || rq_out_up_credit[0] !== next_credit) begin
        fail($sformatf("release %0d: rq_out_op %b and far credit %b at the third edge, expected %b and %b",
                       index, rq_out_op, rq_out_up_credit[0], next_op, next_credit));
      end
    end
    checked++;
    repeat (2) @(posedge clk);
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("wcb_bank_reset_tb: seed %0d, clk period %0.4f ns", seed, period_ns);
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(posedge clk);
    for (int index = 0; index < RELEASES; index++) begin
      release_once(index, index % 4 == 3);
    end
    $display("wcb_bank_reset_tb: %0d releases checked, %0d in test mode, %0d errors",
             checked, RELEASES / 4, errors);
    if (errors == 0 && checked == RELEASES) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 2000);
    $display("wcb_bank_reset_tb: watchdog after %0d releases", checked);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
