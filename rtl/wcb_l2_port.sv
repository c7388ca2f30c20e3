// ============================================================================
// wcb_l2_port.sv
// L2 request register, ready and token allocation
// ============================================================================

module wcb_l2_port
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_gate_n,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [7:0]   l2_req_type,
  input  logic [7:0]   l2_req_id,
  input  logic [39:0]  l2_req_addr,

  output logic         port_valid,
  output logic [7:0]   port_type,
  output logic [7:0]   port_id,
  output logic [39:0]  port_addr,
  output logic [3:0]   port_token,
  input  logic         port_advance,
  input  logic [3:0]   entry_busy_next,

  input  logic         token_release,
  input  logic [3:0]   token_release_index
);

  logic               ready_q;
  logic               take;
  logic               take_token;
  logic [TOKENS-1:0]  free_q;
  logic [TOKENS-1:0]  free_d;
  logic [TOKENS-1:0]  lowest_free;
  logic [3:0]         lowest_index;
  logic               next_valid;
  logic [1:0]         next_bank;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Ready is a register, so it is also gated by the reset synchronizer's own
  // output, which falls with rst_n, and no transfer completes at the edge
  // after a reset starts. The gate takes that flop before the test-mode
  // bypass and the reset tree, to keep the output path short.
  assign l2_req_ready = ready_q & ready_gate_n;
  assign take         = l2_req_valid & l2_req_ready;
  assign take_token   = take & (l2_req_type[1:0] != L2_OP_STORE);

  // ==========================================================================
  // Token pool
  // ==========================================================================

  always_comb begin
    lowest_free  = '0;
    lowest_index = '0;
    for (int t = TOKENS - 1; t >= 0; t--) begin
      if (free_q[t]) begin
        lowest_free  = TOKENS'(1) << t;
        lowest_index = 4'(t);
      end
    end
  end

  always_comb begin
    free_d = free_q;
    if (take_token) begin
      free_d = free_d & ~lowest_free;
    end
    if (token_release) begin
      free_d[token_release_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= free_d;
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (take) begin
      port_valid <= 1'b1;
    end else if (port_advance) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_type  <= l2_req_type;
      port_id    <= l2_req_id;
      port_addr  <= l2_req_addr;
      port_token <= lowest_index;
    end
  end

  // ==========================================================================
  // Registered ready
  // ==========================================================================

  // The next cycle takes a request only with a token to give and when the
  // request held then can leave, which it always can while its bank's
  // holding entry in the steer stage is empty.
  assign next_valid = take | (port_valid & ~port_advance);
  assign next_bank  = take ? l2_req_addr[7:6] : port_addr[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (|free_d) & ~(next_valid & entry_busy_next[next_bank]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) take |-> (!port_valid || port_advance));

endmodule
