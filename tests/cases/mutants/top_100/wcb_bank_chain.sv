// ============================================================================
// wcb_bank_chain.sv
// Top mutant 100: own_idle without the up credit term
// ============================================================================

module wcb_bank_chain
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      rq_in_valid,
  input  logic                      rq_in_hop,
  input  logic [2:0]                rq_in_op,
  input  logic [LINE_ADDR_BITS-1:0] rq_in_line,
  input  logic [TOKEN_BITS-1:0]     rq_in_token,
  input  logic [LINE_BITS-1:0]      rq_in_data,
  input  logic [NIBBLES-1:0]        rq_in_mask,
  input  logic [1:0]                rq_in_up_credit,

  output logic                      rq_out_valid,
  output logic                      rq_out_hop,
  output logic [2:0]                rq_out_op,
  output logic [LINE_ADDR_BITS-1:0] rq_out_line,
  output logic [TOKEN_BITS-1:0]     rq_out_token,
  output logic [LINE_BITS-1:0]      rq_out_data,
  output logic [NIBBLES-1:0]        rq_out_mask,
  output logic [1:0]                rq_out_up_credit,

  output logic                      up_out_valid,
  output logic                      up_out_hop,
  output logic [1:0]                up_out_op,
  output logic [LINE_ADDR_BITS-1:0] up_out_line,
  output logic [TOKEN_BITS-1:0]     up_out_token,
  output logic [LINE_BITS-1:0]      up_out_data,
  output logic [1:0]                up_out_req_credit,
  output logic                      up_out_error,

  input  logic                      up_in_valid,
  input  logic [1:0]                up_in_op,
  input  logic [LINE_ADDR_BITS-1:0] up_in_line,
  input  logic [TOKEN_BITS-1:0]     up_in_token,
  input  logic [LINE_BITS-1:0]      up_in_data,
  input  logic [1:0]                up_in_req_credit,
  input  logic                      up_in_error,

  // Registered request for this bank
  output logic                      request_valid,
  output logic [2:0]                request_op,
  output logic [LINE_ADDR_BITS-1:0] request_line,
  output logic [TOKEN_BITS-1:0]     request_token,
  output logic [LINE_BITS-1:0]      request_data,
  output logic [NIBBLES-1:0]        request_mask,
  input  logic                      request_credit,

  // Own up messages
  input  logic                      release_valid,
  input  logic [3:0]                release_token,
  output logic                      release_taken,
  input  logic                      message_valid,
  input  logic                      message_fill,
  input  logic [LINE_ADDR_BITS-1:0] message_line,
  input  logic [3:0]                message_token,
  output logic                      message_space,
  input  logic                      line_write_valid,
  input  logic [LINE_ADDR_BITS-1:0] line_write_line,
  input  logic [LINE_BITS-1:0]      line_write_data,
  input  logic                      line_write_error,
  input  logic                      tokens_held,
  output logic                      line_write_slot,
  output logic                      own_idle,

  // Reservation for a deferred line write
  input  logic                      reserve,
  input  logic                      reserve_final
);

  localparam int OWN_DEPTH = 4;

  // ==========================================================================
  // Request register and repeat
  // ==========================================================================

  // The data fields serve both this bank and the repeat to the far bank.
  logic [LINE_ADDR_BITS-1:0] rq_line;
  logic [TOKEN_BITS-1:0]     rq_token;
  logic [LINE_BITS-1:0]      rq_data;
  logic [NIBBLES-1:0]        rq_mask;
  logic [2:0]                rq_op;
  logic                      far_up_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      rq_out_valid  <= 1'b0;
      rq_op         <= RQ_STORE;
      far_up_credit <= 1'b0;
    end else begin
      request_valid <= rq_in_valid && !rq_in_hop;
      rq_out_valid  <= rq_in_valid && rq_in_hop;
      rq_op         <= rq_in_op;
      far_up_credit <= rq_in_up_credit[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rq_in_valid) begin
      rq_line  <= rq_in_line;
      rq_token <= rq_in_token;
      rq_data  <= rq_in_data;
      rq_mask  <= rq_in_mask;
    end
  end

  assign request_op       = rq_op;
  assign request_line     = rq_line;
  assign request_token    = rq_token;
  assign request_data     = rq_data;
  assign request_mask     = rq_mask;

  assign rq_out_hop       = 1'b0;
  assign rq_out_op        = rq_op;
  assign rq_out_line      = rq_line;
  assign rq_out_token     = rq_token;
  assign rq_out_data      = rq_data;
  assign rq_out_mask      = rq_mask;
  assign rq_out_up_credit = {1'b0, far_up_credit};

  // ==========================================================================
  // Up credits
  // ==========================================================================

  // A message sent straight from the lookup is taken off the count one cycle
  // later, because that decision comes late in the cycle.
  logic       credit_return;
  logic [2:0] credit_count;
  logic [2:0] up_credits;
  logic       queued_send;
  logic       direct_sent;
  logic       own_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count  <= 3'(UP_CREDITS);
      direct_sent   <= 1'b0;
    end else begin
      credit_return <= rq_in_up_credit[0];
      credit_count  <= credit_count - 3'(queued_send) - 3'(direct_sent) + 3'(credit_return);
      direct_sent   <= own_send && !queued_send;
    end
  end

  assign up_credits = credit_count - 3'(direct_sent);

  // ==========================================================================
  // Relay queue for the far bank
  // ==========================================================================

  logic [1:0]                relay_op    [UP_CREDITS];
  logic [LINE_ADDR_BITS-1:0] relay_line  [UP_CREDITS];
  logic [TOKEN_BITS-1:0]     relay_token [UP_CREDITS];
  logic [LINE_BITS-1:0]      relay_data  [UP_CREDITS];
  logic                      relay_error [UP_CREDITS];
  logic [1:0]                relay_head;
  logic [1:0]                relay_tail;
  logic [2:0]                relay_count;
  logic                      relay_ready;
  logic                      relay_space;
  logic                      relay_send;
  logic                      relay_direct;
  logic                      relay_push;

  // up_in is written at the tail whenever there is room, valid or not; the
  // tail only moves for a message that did not go straight to up_out. This
  // keeps up_in_valid off the enables of the wide entries.
  always_ff @(posedge clk) begin
    if (relay_space) begin
      relay_op[relay_tail]    <= up_in_op;
      relay_line[relay_tail]  <= up_in_line;
      relay_token[relay_tail] <= up_in_token;
      relay_data[relay_tail]  <= up_in_data;
      relay_error[relay_tail] <= up_in_error;
    end
  end

  // up_in_valid comes late in the cycle, so it only selects between
  // pointers and counts worked out from the other terms.
  always_ff @(posedge clk) begin
    if (reset) begin
      relay_head  <= '0;
      relay_tail  <= '0;
      relay_count <= '0;
    end else begin
      relay_head  <= relay_head + 2'(relay_send);
      relay_tail  <= relay_push ? relay_tail + 2'd1 : relay_tail;
      relay_count <= relay_push ? relay_count + 3'd1 - 3'(relay_send) : relay_count - 3'(relay_send);
    end
  end

  assign relay_ready = relay_count != '0;
  assign relay_space = relay_count != 3'(UP_CREDITS);

  // ==========================================================================
  // Own message queue
  // ==========================================================================

  logic                      own_fill  [OWN_DEPTH];
  logic [LINE_ADDR_BITS-1:0] own_line  [OWN_DEPTH];
  logic [3:0]                own_token [OWN_DEPTH];
  logic [1:0]                own_head;
  logic [1:0]                own_tail;
  logic [2:0]                own_count;
  logic                      own_ready;
  logic                      own_pop;
  logic                      message_direct;
  logic                      message_push;

  // The tail entry is written whenever there is room; the tail only moves
  // when a message is pushed, which is decided late in the cycle.
  always_ff @(posedge clk) begin
    if (message_space) begin
      own_fill[own_tail]  <= message_fill;
      own_line[own_tail]  <= message_line;
      own_token[own_tail] <= message_token;
    end
  end

  // A push is decided late, by the lookup and by up_in_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      own_head  <= '0;
      own_tail  <= '0;
      own_count <= '0;
    end else begin
      own_head  <= own_head + 2'(own_pop);
      own_tail  <= message_push ? own_tail + 2'd1 : own_tail;
      own_count <= message_push ? own_count + 3'd1 - 3'(own_pop) : own_count - 3'(own_pop);
    end
  end

  assign own_ready     = own_count != '0;
  assign message_space = own_count != 3'(OWN_DEPTH);

  // Messages queued under a reservation stay behind the target's line
  // write. They sit at the tail, so only their number is kept.
  logic [2:0] behind_count;
  logic       ahead_ready;

  always_ff @(posedge clk) begin
    if (reset || !reserve) begin
      behind_count <= '0;
    end else begin
      behind_count <= behind_count + 3'(message_push);
    end
  end

  assign ahead_ready = own_ready && !(reserve && (own_count == behind_count));

  // ==========================================================================
  // Up arbitration
  // ==========================================================================

  logic own_turn;
  logic own_allowed;
  logic spare_credit;
  logic target_slot;
  logic other_slot;

  // Own messages leave in order: held releases, then queued messages, then
  // a line write. A message from the lookup is decided late in the cycle, so
  // it goes straight out only when nothing else wants the register and is
  // queued otherwise.
  assign own_allowed     = (up_credits != '0) && (!relay_ready || own_turn);
  assign spare_credit    = up_credits > 3'd1;

  // Under a reservation the target's line write goes once the held releases
  // and the messages queued ahead of it have left, and it takes the register
  // in the relay's turn too. Lookup messages are queued behind it. A line
  // write of another line must leave it a credit and goes only while no
  // token is held in the bank, because its releases would go first.
  assign target_slot     = (up_credits != '0) && !release_valid && !ahead_ready;
  assign other_slot      = own_allowed && !release_valid && !own_ready &&
                           (!reserve || (spare_credit && !tokens_held));

  // A line write has its slot, so it needs no other term
  assign queued_send     = (own_allowed && (release_valid || ahead_ready)) || line_write_valid;
  assign relay_send      = relay_ready && !queued_send;
  assign relay_direct    = !relay_ready && !queued_send && up_in_valid;
  assign relay_push      = up_in_valid && !relay_direct;
  assign message_direct  = (up_credits != '0) && !reserve && !release_valid && !own_ready &&
                           !line_write_valid && !relay_ready && !up_in_valid;
  assign own_send        = queued_send || (message_valid && message_direct);

  assign line_write_slot = reserve_final ? target_slot : other_slot;
  assign own_idle        = !ahead_ready;
  assign release_taken   = own_allowed && release_valid;
  assign own_pop         = own_allowed && !release_valid && ahead_ready;
  assign message_push    = message_valid && !message_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_turn <= 1'b0;
    end else if (queued_send || relay_send || relay_direct) begin
      own_turn <= !queued_send;
    end
  end

  // ==========================================================================
  // Up register
  // ==========================================================================

  logic                      next_error;
  logic [1:0]                next_op;
  logic [LINE_ADDR_BITS-1:0] next_line;
  logic [TOKEN_BITS-1:0]     next_token;

  always_comb begin
    next_error = 1'b0;
    if (release_taken) begin
      next_op    = UP_RELEASE;
      next_line  = '0;
      next_token = TOKEN_BITS'(release_token);
    end else if (own_pop) begin
      next_op    = own_fill[own_head] ? UP_FILL_READ : UP_RELEASE;
      next_line  = own_line[own_head];
      next_token = TOKEN_BITS'(own_token[own_head]);
    end else if (line_write_valid) begin
      next_op    = UP_LINE_WRITE;
      next_line  = line_write_line;
      next_token = '0;
      next_error = line_write_error;
    end else if (message_direct) begin
      next_op    = message_fill ? UP_FILL_READ : UP_RELEASE;
      next_line  = message_line;
      next_token = TOKEN_BITS'(message_token);
    end else if (relay_ready) begin
      next_op    = relay_op[relay_head];
      next_line  = relay_line[relay_head];
      next_token = relay_token[relay_head];
      next_error = relay_error[relay_head];
    end else begin
      next_op    = up_in_op;
      next_line  = up_in_line;
      next_token = up_in_token;
      next_error = up_in_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      up_out_valid      <= 1'b0;
      up_out_hop        <= 1'b0;
      up_out_op         <= UP_LINE_WRITE;
      up_out_error      <= 1'b0;
      up_out_req_credit <= '0;
    end else begin
      up_out_valid      <= own_send || relay_send || relay_direct;
      up_out_hop        <= relay_send || relay_direct;
      up_out_op         <= next_op;
      up_out_error      <= next_error;
      up_out_req_credit <= {up_in_req_credit[0], request_credit};
    end
  end

  always_ff @(posedge clk) begin
    up_out_line  <= next_line;
    up_out_token <= next_token;
  end

  // Line data moves with a line write, and otherwise follows the relay
  // path whenever no own message is sent. The wide select then depends on
  // registered state only and not on up_in_valid, which arrives late; the
  // data of a message without a line is not used.
  always_ff @(posedge clk) begin
    if (line_write_valid) begin
      up_out_data <= line_write_data;
    end else if (relay_ready && !queued_send) begin
      up_out_data <= relay_data[relay_head];
    end else if (!queued_send) begin
      up_out_data <= up_in_data;
    end
  end

endmodule
