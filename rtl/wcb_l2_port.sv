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
  input  logic [63:0]  l2_req_mask,
  input  logic [511:0] l2_req_data,

  output logic         port_valid,
  output logic [7:0]   port_type,
  output logic [7:0]   port_id,
  output logic [39:0]  port_addr,
  output logic [63:0]  port_mask,
  output logic [511:0] port_data,
  output logic [3:0]   port_token,
  output logic [5:0]   format_type   [WORDS],
  output logic [5:0]   format_offset [WORDS],
  input  logic         port_advance,
  input  logic [3:0]   entry_busy_next,

  input  logic         token_release,
  input  logic [3:0]   token_release_index
);

  logic               ready_q;
  logic               take;
  logic               take_token;
  logic               port_claim;
  logic [TOKENS-1:0]  claim_row;
  logic [TOKENS-1:0]  release_row;
  logic [TOKENS-1:0]  free_q;
  logic [TOKENS-1:0]  available;
  logic [TOKENS-1:0]  available_next;
  logic [TOKENS-1:0]  lowest_available;
  logic [3:0]         lowest_index;
  logic               spare_one;
  logic               spare_two;
  logic               tokens_left;
  logic               port_stays;
  logic               blocked;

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
  // Port register
  // ==========================================================================

  // The fields load in every ready cycle, valid or not, so that l2_req_valid
  // drives only port_valid and ready_q. A ready cycle always empties the port
  // register, and port_valid tells whether the fields hold a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take | (port_valid & ~port_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_type  <= l2_req_type;
      port_id    <= l2_req_id;
      port_addr  <= l2_req_addr;
      port_mask  <= l2_req_mask;
      port_data  <= l2_req_data;
      port_token <= lowest_index;
    end
  end

  // The format fields are kept once for each 64-bit slice of the shifter,
  // so that each copy drives the shift selects of its own slice only.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      for (int k = 0; k < WORDS; k++) begin
        format_type[k]   <= l2_req_type[5:0];
        format_offset[k] <= l2_req_addr[5:0];
      end
    end
  end

  // ==========================================================================
  // Token pool
  // ==========================================================================

  // The request in the port register claims its token from the registered
  // fields, one cycle after the handshake. Until free_q has caught up, the
  // claim is masked out of the pool here.
  assign port_claim = port_valid & (port_type[1:0] != L2_OP_STORE);

  always_comb begin
    claim_row   = '0;
    release_row = '0;
    claim_row[port_token]            = port_claim;
    release_row[token_release_index] = token_release;
  end

  assign available = free_q & ~claim_row;

  always_comb begin
    lowest_available = '0;
    lowest_index     = '0;
    for (int t = TOKENS - 1; t >= 0; t--) begin
      if (available[t]) begin
        lowest_available = TOKENS'(1) << t;
        lowest_index     = 4'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= available | release_row;
    end
  end

  // ==========================================================================
  // Registered ready
  // ==========================================================================

  // Both token counts come from registered state, so the request fields only
  // pick between them. A taken load, atomic or flush needs a second token
  // for the cycle after.
  assign available_next = available | release_row;
  assign spare_one      = |available_next;
  assign spare_two      = |(available_next & ~lowest_available);
  assign tokens_left    = take_token ? spare_two : spare_one;

  // The request held in the next cycle must be able to leave, which it
  // always can while its bank's holding entry in the steer stage is empty.
  assign port_stays = port_valid & ~port_advance & entry_busy_next[port_addr[7:6]];
  assign blocked    = take ? entry_busy_next[l2_req_addr[7:6]] : port_stays;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= tokens_left & ~blocked;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) (ready_q && port_valid) |-> port_advance);
  assert property (@(posedge clk) disable iff (!rst_n) take |-> (available != '0));

endmodule
