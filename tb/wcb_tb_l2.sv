// ============================================================================
// wcb_tb_l2.sv
// L2 slice model: request driver and response monitor
// ============================================================================

`timescale 1ns/1ps

module wcb_tb_l2
  import wcb_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [7:0]   l2_req_type,
  output logic [7:0]   l2_req_id,
  output logic [39:0]  l2_req_addr,
  output logic [63:0]  l2_req_mask,
  output logic [511:0] l2_req_data,

  input  logic         l2_rsp_valid,
  input  logic [7:0]   l2_rsp_id,
  input  logic [1:0]   l2_rsp_status,
  input  logic [511:0] l2_rsp_data
);

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  random_source  random;
  l2_request_t   queue [$];
  l2_request_t   current;
  bit            presenting;
  bit            accepted;
  bit            armed;
  int unsigned   gap_percent;
  logic [7:0]    next_id;
  int unsigned   idle_run;
  int unsigned   reset_edges;
  int            release_edges;

  // Throughput window
  bit            measuring;
  longint        measure_cycles;
  longint        measure_stores;
  longint        measure_stalls;
  longint        first_accept_cycle;
  longint        last_accept_cycle;
  longint        window_stores;

  initial begin
    random             = new(64'd1);
    presenting         = 1'b0;
    accepted           = 1'b0;
    armed              = 1'b0;
    gap_percent        = 0;
    next_id            = 8'd0;
    idle_run           = 0;
    reset_edges        = 0;
    release_edges      = -1;
    measuring          = 1'b0;
    measure_cycles     = 0;
    measure_stores     = 0;
    measure_stalls     = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    window_stores      = 0;
    l2_req_valid       = 1'b0;
    l2_req_type        = '0;
    l2_req_id          = '0;
    l2_req_addr        = '0;
    l2_req_mask        = '0;
    l2_req_data        = '0;
  end

  function automatic void push(logic [7:0] request_type, logic [39:0] addr, logic [63:0] mask,
                               line_data_t data);
    l2_request_t request;
    request.request_type = request_type;
    request.addr         = addr;
    request.mask         = mask;
    request.data         = data;
    request.idle_before  = 0;
    queue.push_back(request);
  endfunction

  function automatic bit busy();
    return presenting || queue.size() != 0;
  endfunction

  function automatic void clear_window();
    measure_cycles     = 0;
    measure_stores     = 0;
    measure_stalls     = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    window_stores      = 0;
  endfunction

  // ==========================================================================
  // Sample point: handshake and responses
  // ==========================================================================

  function automatic void sample_request();
    accepted = 1'b0;
    if (!armed) return;

    if (!rst_n) begin
      if (l2_req_ready) fail("l2_req_ready is 1 while rst_n is low");
      release_edges = 0;
      return;
    end

    // Ready by the eighth rising edge after rst_n rises
    if (release_edges >= 0) begin
      release_edges++;
      if (l2_req_ready) release_edges = -1;
      else if (release_edges >= 8) begin
        fail("l2_req_ready still 0 at the eighth edge after rst_n rose");
        release_edges = -1;
      end
    end
    if ($isunknown(l2_req_ready)) fail("l2_req_ready is unknown after reset");
    if (measuring) begin
      measure_cycles++;
      if (l2_req_valid && !l2_req_ready) measure_stalls++;
    end
    if (!(l2_req_valid && l2_req_ready)) return;

    accepted = 1'b1;
    if (current.request_type[1:0] == OP_STORE) begin
      window_stores++;
      if (first_accept_cycle < 0) first_accept_cycle = board.cycle;
      last_accept_cycle = board.cycle;
      if (measuring) measure_stores++;
    end
    void'(board.accept(l2_req_type, l2_req_id, l2_req_addr, l2_req_mask, l2_req_data));
  endfunction

  function automatic void sample_response();
    if (!armed) return;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && l2_rsp_valid) fail("l2_rsp_valid is 1 during core reset");
      return;
    end
    reset_edges = 0;
    if ($isunknown(l2_rsp_valid)) fail("l2_rsp_valid is unknown after reset");
    if (l2_rsp_valid && $isunknown({l2_rsp_id, l2_rsp_status, l2_rsp_data})) begin
      fail("L2 response with unknown bits");
    end
    if (l2_rsp_valid) board.l2_response(l2_rsp_id, l2_rsp_status, l2_rsp_data);
  endfunction

  // ==========================================================================
  // Falling edge: next request
  // ==========================================================================

  function automatic logic [7:0] free_id();
    for (int i = 0; i < 256; i++) begin
      next_id++;
      if (!board.by_id.exists(int'(next_id))) return next_id;
    end
    fail("no free L2 id");
    return next_id;
  endfunction

  function automatic void drive();
    if (accepted) begin
      presenting = 1'b0;
      accepted   = 1'b0;
      idle_run   = 0;
    end
    if (!presenting && queue.size() != 0 && idle_run < queue[0].idle_before) begin
      idle_run++;
    end else if (!presenting && queue.size() != 0 && !random.chance(gap_percent)) begin
      current    = queue.pop_front();
      presenting = 1'b1;
      l2_req_type = current.request_type;
      l2_req_addr = current.addr;
      l2_req_mask = current.mask;
      l2_req_data = current.data;
      if (current.request_type[1:0] == OP_STORE) l2_req_id = random.next32();
      else l2_req_id = free_id();
    end
    l2_req_valid = presenting;
  endfunction

  // A held request keeps its place across a core reset
  function automatic void drop_queue();
    queue.delete();
  endfunction

endmodule
