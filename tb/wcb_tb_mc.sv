// ============================================================================
// wcb_tb_mc.sv
// Memory controller model with configurable latency and ready
// ============================================================================

`timescale 1ns/1ps

module wcb_tb_mc
  import wcb_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [3:0]   mc_req_type,
  input  logic [9:0]   mc_req_id,
  input  logic [39:0]  mc_req_addr,
  input  logic [63:0]  mc_req_mask,
  input  logic [511:0] mc_req_data,

  output logic         mc_rsp_valid,
  output logic [9:0]   mc_rsp_id,
  output logic [1:0]   mc_rsp_status,
  output logic [511:0] mc_rsp_data
);

  typedef struct {
    logic [9:0]  id;
    line_addr_t  line;
    longint      due;
    int unsigned order;
    logic [1:0]  status;
    line_data_t  data;
    bit          fill;
    int unsigned token;
  } response_t;

  typedef struct {
    longint      cycle;
    logic [3:0]  request_type;
    line_addr_t  line;
    line_data_t  data;
  } transfer_t;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  random_source random;
  bit           armed;
  int unsigned  ready_percent;
  longint       ready_low_until;
  int unsigned  latency_min;
  int unsigned  latency_max;
  int unsigned  fill_latency_min;
  int unsigned  fill_latency_max;
  int unsigned  error_percent;

  response_t    pending [$];
  response_t    on_bus;
  bit           ready_q;
  bit           response_q;
  bit           delivered;
  int unsigned  order_count;
  int unsigned  reset_edges;
  bit           fill_busy [int unsigned];
  longint       fill_due  [line_addr_t];
  int unsigned  fill_count[line_addr_t];
  transfer_t    log       [$];
  bit           keep_log;

  // Request held by a stall
  bit           stalled;
  logic [3:0]   held_type;
  logic [9:0]   held_id;
  logic [39:0]  held_addr;
  logic [63:0]  held_mask;
  line_data_t   held_data;

  // Responses are ignored while the core is in reset, which lasts until its
  // synchronizer releases two edges after rst_n rises. The bench drives
  // random responses over that time. In test mode the synchronizer is
  // bypassed, so the noise stops when rst_n rises.
  random_source noise;
  bit           reset_bypassed;
  bit           noise_on;
  bit           noise_valid;
  int unsigned  release_edges;

  assign mc_req_ready = ready_q & rst_n;
  assign mc_rsp_valid = noise_on ? noise_valid : response_q & rst_n;

  initial begin
    random           = new(64'd2);
    noise            = new(64'd3);
    noise_on         = 1'b0;
    reset_bypassed   = 1'b0;
    noise_valid      = 1'b0;
    release_edges    = 0;
    armed            = 1'b0;
    ready_percent    = 100;
    ready_low_until  = 0;
    latency_min      = 8;
    latency_max      = 24;
    fill_latency_min = 8;
    fill_latency_max = 24;
    error_percent    = 0;
    ready_q          = 1'b0;
    response_q       = 1'b0;
    delivered        = 1'b0;
    order_count      = 0;
    reset_edges      = 0;
    stalled          = 1'b0;
    keep_log         = 1'b0;
    mc_rsp_id        = '0;
    mc_rsp_status    = '0;
    mc_rsp_data      = '0;
  end

  function automatic void set_latency(int unsigned low, int unsigned high);
    latency_min      = low;
    latency_max      = high;
    fill_latency_min = low;
    fill_latency_max = high;
  endfunction

  function automatic int unsigned busy();
    return pending.size() + (response_q ? 1 : 0) + (stalled ? 1 : 0);
  endfunction

  function automatic void drop_state();
    pending.delete();
    fill_busy.delete();
    fill_due.delete();
    response_q = 1'b0;
    delivered  = 1'b0;
    stalled    = 1'b0;
  endfunction

  function automatic void schedule(logic [9:0] id, line_addr_t line, bit fill, logic [1:0] status,
                                   line_data_t data, int unsigned token);
    response_t response;
    response.id     = id;
    response.line   = line;
    response.order  = order_count++;
    response.status = status;
    response.data   = data;
    response.fill   = fill;
    response.token  = token;
    if (fill) response.due = board.cycle + random.range(fill_latency_min, fill_latency_max);
    else response.due = board.cycle + random.range(latency_min, latency_max);
    if (fill) fill_due[line] = response.due;
    pending.push_back(response);
  endfunction

  // ==========================================================================
  // Request handling
  // ==========================================================================

  function automatic void take_request();
    request_record request;
    line_addr_t    line;
    line_data_t    old_line;
    logic [1:0]    status;
    int unsigned   fill_key;

    line = line_ops::line_of(mc_req_addr);
    if (trace) begin
      note($sformatf("controller takes type %0d id %03h addr %010h", mc_req_type, mc_req_id,
                     mc_req_addr));
    end
    if (keep_log) begin
      transfer_t entry;
      entry.cycle        = board.cycle;
      entry.request_type = mc_req_type;
      entry.line         = line;
      entry.data         = mc_req_data;
      log.push_back(entry);
    end

    case (mc_req_type) inside

      4'd0, 4'd1: begin
        if (mc_req_addr[5:0] != 6'd0 || mc_req_mask != '1 || mc_req_id != '0) begin
          fail($sformatf("line write to %010h with address low bits, mask or id not as specified",
                         mc_req_addr));
        end
        board.line_write_taken(mc_req_addr, mc_req_data, mc_req_type[0]);
      end

      4'd2: begin
        board.fills_seen++;
        board.last_activity = board.cycle;
        fill_key = mc_req_id;
        if (mc_req_addr[5:0] != 6'd0 || mc_req_mask != '1 || mc_req_data != '0) begin
          fail($sformatf("fill read of %010h with address low bits, mask or data not as specified",
                         mc_req_addr));
        end
        if (mc_req_id[9] != 1'b1 || mc_req_id[8:4] != '0 ||
            int'(mc_req_id[3:2]) != line_ops::bank_of(mc_req_addr)) begin
          fail($sformatf("fill read of %010h has id %03h", mc_req_addr, mc_req_id));
        end
        if (fill_busy.exists(fill_key)) begin
          fail($sformatf("fill read id %03h reused while its fill is outstanding", mc_req_id));
        end
        fill_busy[fill_key] = 1'b1;
        board.fill_sent(line);
        if (fill_count.exists(line)) fill_count[line]++;
        else fill_count[line] = 1;
        status = 2'd0;
        if (board.memory.is_poisoned(line)) status = 2'd1;
        else if (random.chance(error_percent)) status = 2'(random.range(1, 3));
        schedule(mc_req_id, line, 1'b1, status, board.memory.read(line), 0);
      end

      4'd3, [4'd8:4'd15]: begin
        request = board.match_request(mc_req_type, mc_req_addr, mc_req_mask, mc_req_data);
        if (request == null) begin
          fail($sformatf("controller request type %0d to %010h matches no waiting L2 request",
                         mc_req_type, mc_req_addr));
          return;
        end
        if (mc_req_id[9:4] != '0) begin
          fail($sformatf("load or atomic to %010h has id %03h", mc_req_addr, mc_req_id));
        end
        old_line = board.memory.read(line);
        board.load_sent(request, int'(mc_req_id[3:0]), old_line);
        if (mc_req_type[3]) begin
          board.memory.write(line, line_ops::controller_atomic(old_line, mc_req_type[2:0], mc_req_mask,
                                                     mc_req_data),
                             board.memory.is_poisoned(line));
        end
        status = 2'd0;
        if (board.memory.is_poisoned(line)) status = 2'd1;
        else if (random.chance(error_percent)) status = 2'(random.range(1, 3));
        schedule(mc_req_id, line, 1'b0, status, old_line, int'(mc_req_id[3:0]));
      end

      default: fail($sformatf("controller request with reserved type %0d", mc_req_type));

    endcase
  endfunction

  // ==========================================================================
  // Sample point before the rising edge
  // ==========================================================================

  function automatic void sample();
    if (!rst_n) release_edges = 0;
    else if (release_edges < 3) release_edges++;
    noise_on = !rst_n || (!reset_bypassed && release_edges < 3);
    if (noise_on) begin
      noise_valid   = noise.chance(50);
      mc_rsp_id     = noise.next32();
      mc_rsp_status = noise.next32();
      mc_rsp_data   = noise.bits512();
    end else begin
      noise_valid = 1'b0;
    end
    if (!armed) return;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && mc_req_valid) fail("mc_req_valid is 1 during core reset");
      drop_state();
      return;
    end
    reset_edges = 0;
    if ($isunknown(mc_req_valid)) fail("mc_req_valid is unknown after reset");
    if (mc_req_valid && $isunknown({mc_req_type, mc_req_id, mc_req_addr, mc_req_mask, mc_req_data})) begin
      fail("controller request with unknown bits");
    end

    // Registered outputs hold while stalled
    if (stalled) begin
      if (!mc_req_valid || mc_req_type !== held_type || mc_req_id !== held_id ||
          mc_req_addr !== held_addr || mc_req_mask !== held_mask || mc_req_data !== held_data) begin
        fail("controller request changed while mc_req_ready was low");
      end
    end
    if (mc_req_valid && !stalled && mc_req_type inside {4'd0, 4'd1}) begin
      board.line_write_presented(mc_req_addr, mc_req_data, mc_req_type[0]);
    end
    if (mc_req_valid && mc_req_ready) take_request();
    stalled   = mc_req_valid && !mc_req_ready;
    held_type = mc_req_type;
    held_id   = mc_req_id;
    held_addr = mc_req_addr;
    held_mask = mc_req_mask;
    held_data = mc_req_data;

    // Response taken at the coming edge, pins change on the falling edge
    if (response_q && !delivered) begin
      delivered = 1'b1;
      if (trace) begin
        note($sformatf("controller answers id %03h status %0d", on_bus.id, on_bus.status));
      end
      if (on_bus.fill) begin
        fill_busy.delete(int'(on_bus.id));
        board.fill_returned(on_bus.line, on_bus.status);
      end else begin
        board.controller_answered(on_bus.token, on_bus.status, on_bus.data);
      end
      if (on_bus.fill && fill_due.exists(on_bus.line)) fill_due.delete(on_bus.line);
    end
  endfunction

  // ==========================================================================
  // Falling edge: ready and next response
  // ==========================================================================

  function automatic void drive();
    int pick;
    bit older;

    if (board.cycle < ready_low_until) ready_q = 1'b0;
    else ready_q = random.chance(ready_percent);
    if (!rst_n) ready_q = 1'b0;

    if (delivered) begin
      response_q = 1'b0;
      delivered  = 1'b0;
    end

    pick = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due > board.cycle) continue;
      older = 1'b0;
      for (int k = 0; k < pending.size(); k++) begin
        if (pending[k].line == pending[i].line && pending[k].order < pending[i].order) older = 1'b1;
      end
      if (older) continue;
      if (pick < 0 || pending[i].due < pending[pick].due) pick = i;
    end
    if (pick >= 0 && rst_n) begin
      on_bus = pending[pick];
      pending.delete(pick);
      response_q    = 1'b1;
      mc_rsp_id     = on_bus.id;
      mc_rsp_status = on_bus.status;
      mc_rsp_data   = on_bus.data;
    end
  endfunction

endmodule
