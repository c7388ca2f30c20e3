// ============================================================================
// wcb_mc_arbiter.sv
// Ordered up queues and controller request register
// ============================================================================

module wcb_mc_arbiter
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid [2],
  input  logic         up_hop   [2],
  input  logic [1:0]   up_op    [2],
  input  logic [31:0]  up_line  [2],
  input  logic [5:0]   up_token [2],
  input  logic [511:0] up_data  [2],
  input  logic         up_error [2],
  output logic [1:0]   up_credit_return [2],

  output logic [TOKENS-1:0] request_select,
  input  logic [3:0]   request_type,
  input  logic [39:0]  request_addr,
  input  logic [63:0]  request_mask,
  input  logic [511:0] request_data,
  output logic [3:0]   flush_check_token [2],
  input  logic         flush_check       [2],

  output logic [TOKENS-1:0] flush_release,
  output logic         fill_record,
  output logic [3:0]   fill_record_index,
  output logic [31:0]  fill_record_line,

  output logic         line_write_sent,
  output logic         poison_sent,

  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [3:0]   mc_req_type,
  output logic [9:0]   mc_req_id,
  output logic [39:0]  mc_req_addr,
  output logic [63:0]  mc_req_mask,
  output logic [511:0] mc_req_data
);

  localparam int QUEUE_DEPTH = 2 * UP_CREDITS;

  logic         queue_hop   [2][QUEUE_DEPTH];
  logic [1:0]   queue_op    [2][QUEUE_DEPTH];
  logic [31:0]  queue_line  [2][QUEUE_DEPTH];
  logic [3:0]   queue_token [2][QUEUE_DEPTH];
  logic [511:0] queue_data  [2][QUEUE_DEPTH];
  logic         queue_error [2][QUEUE_DEPTH];

  logic [2:0]   read_pointer  [2];
  logic [2:0]   write_pointer [2];
  logic [3:0]   count         [2];
  logic [3:0]   count_next    [2];

  logic         empty         [2];
  logic         head_valid    [2];
  logic         head_hop      [2];
  logic [1:0]   head_op       [2];
  logic [31:0]  head_line     [2];
  logic [3:0]   head_token    [2];
  logic [511:0] head_data     [2];
  logic         head_error    [2];
  logic         head_flush    [2];
  logic [TOKENS-1:0] head_select [2];
  logic         pop           [2];
  logic [2:0]   next_read     [2];
  logic         next_from_bus [2];

  logic         first_hop     [2];
  logic [1:0]   first_op      [2];
  logic [3:0]   first_token   [2];
  logic         first_error   [2];

  logic         prefer_east;
  logic         choose_east;
  logic         chosen_hop;
  logic [1:0]   chosen_op;
  logic [31:0]  chosen_line;
  logic [3:0]   chosen_token;
  logic [511:0] chosen_data;
  logic         chosen_error;
  logic [1:0]   chosen_bank;
  logic         chosen_needs_request;
  logic         request_free;
  logic         request_load;

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // An empty queue passes its side's up bus straight to the head, so that a
  // release that arrives at an idle arbiter reaches mc_req at the next edge.
  // The narrow fields of a queued head come from the first registers rather
  // than through the read multiplexer, and the empty flag is a register of
  // its own, because the token starts the hold buffer read.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_valid[s] = ~empty[s] | up_valid[s];
      if (empty[s]) begin
        head_hop[s]   = up_hop[s];
        head_op[s]    = up_op[s];
        head_token[s] = up_token[s][3:0];
        head_error[s] = up_error[s];
        head_line[s]  = up_line[s];
        head_data[s]  = up_data[s];
      end else begin
        head_hop[s]   = first_hop[s];
        head_op[s]    = first_op[s];
        head_token[s] = first_token[s];
        head_error[s] = first_error[s];
        head_line[s]  = queue_line[s][read_pointer[s]];
        head_data[s]  = queue_data[s][read_pointer[s]];
      end
    end
  end

  assign flush_check_token = head_token;

  // The hold buffer row is selected one-hot, decoded on each side before the
  // side choice, to keep the decoder off the path into the wide read.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_select[s] = empty[s] ? (TOKENS'(1) << up_token[s][3:0]) : (TOKENS'(1) << first_token[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_flush[s] = head_valid[s] & (head_op[s] == UP_RELEASE) & flush_check[s];
    end
  end

  // ==========================================================================
  // Side choice
  // ==========================================================================

  // A flush release leaves its queue at once whether or not its side is
  // chosen, and costs the chosen side's slot when it is the chosen head.
  assign choose_east = head_valid[1] & (~head_valid[0] | prefer_east);

  assign chosen_hop   = choose_east ? head_hop[1]   : head_hop[0];
  assign chosen_op    = choose_east ? head_op[1]    : head_op[0];
  assign chosen_line  = choose_east ? head_line[1]  : head_line[0];
  assign chosen_token = choose_east ? head_token[1] : head_token[0];
  assign chosen_data  = choose_east ? head_data[1]  : head_data[0];
  assign chosen_error = choose_east ? head_error[1] : head_error[0];
  assign chosen_bank  = {choose_east, chosen_hop ^ ~choose_east};

  assign chosen_needs_request = choose_east ? (head_valid[1] & ~head_flush[1])
                                            : (head_valid[0] & ~head_flush[0]);

  assign request_select = choose_east ? head_select[1] : head_select[0];
  assign request_free  = ~mc_req_valid | mc_req_ready;
  assign request_load  = chosen_needs_request & request_free;

  assign pop[0] = head_flush[0] | (request_load & ~choose_east);
  assign pop[1] = head_flush[1] | (request_load & choose_east);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east <= 1'b0;
    end else if (pop[0] || pop[1]) begin
      prefer_east <= ~choose_east;
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Every up message is written, also one that leaves at once from an empty
  // queue, which then moves both pointers. The write enable so stays clear of
  // the controller ready and the hold buffer lookup.

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_read[s]        = read_pointer[s] + {2'b00, pop[s]};
      count_next[s]       = count[s] + {3'b000, up_valid[s]} - {3'b000, pop[s]};
      next_from_bus[s]    = up_valid[s] & (write_pointer[s] == next_read[s]);
      up_credit_return[s] = {pop[s] & head_hop[s], pop[s] & ~head_hop[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '{3'd0, 3'd0};
      write_pointer <= '{3'd0, 3'd0};
      count         <= '{4'd0, 4'd0};
      empty         <= '{1'b1, 1'b1};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (up_valid[s]) begin
          write_pointer[s] <= write_pointer[s] + 3'd1;
        end
        read_pointer[s] <= next_read[s];
        count[s]        <= count_next[s];
        empty[s]        <= count_next[s] == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (up_valid[s] && write_pointer[s] == 3'(e)) begin
          queue_hop[s][e]   <= up_hop[s];
          queue_op[s][e]    <= up_op[s];
          queue_line[s][e]  <= up_line[s];
          queue_token[s][e] <= up_token[s][3:0];
          queue_data[s][e]  <= up_data[s];
          queue_error[s][e] <= up_error[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (next_from_bus[s]) begin
        first_hop[s]   <= up_hop[s];
        first_op[s]    <= up_op[s];
        first_token[s] <= up_token[s][3:0];
        first_error[s] <= up_error[s];
      end else begin
        first_hop[s]   <= queue_hop[s][next_read[s]];
        first_op[s]    <= queue_op[s][next_read[s]];
        first_token[s] <= queue_token[s][next_read[s]];
        first_error[s] <= queue_error[s][next_read[s]];
      end
    end
  end

  // ==========================================================================
  // Flush releases and fill reads
  // ==========================================================================

  always_comb begin
    flush_release = '0;
    for (int s = 0; s < 2; s++) begin
      if (head_flush[s]) begin
        flush_release[head_token[s]] = 1'b1;
      end
    end
  end

  assign fill_record       = request_load & (chosen_op == UP_FILL_READ);
  assign fill_record_index = {chosen_bank, chosen_token[1:0]};
  assign fill_record_line  = chosen_line;

  // ==========================================================================
  // Controller request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
    end else if (request_free) begin
      mc_req_valid <= request_load;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      case (chosen_op)
        UP_RELEASE: begin
          mc_req_type <= request_type;
          mc_req_id   <= {6'b000000, chosen_token};
          mc_req_addr <= request_addr;
          mc_req_mask <= request_mask;
          mc_req_data <= request_data;
        end
        UP_FILL_READ: begin
          mc_req_type <= MC_FILL_READ;
          mc_req_id   <= {1'b1, 5'b00000, chosen_bank, chosen_token[1:0]};
          mc_req_addr <= {chosen_line, chosen_bank, 6'b000000};
          mc_req_mask <= '1;
          mc_req_data <= '0;
        end
        default: begin
          mc_req_type <= chosen_error ? MC_LINE_POISON : MC_LINE_WRITE;
          mc_req_id   <= '0;
          mc_req_addr <= {chosen_line, chosen_bank, 6'b000000};
          mc_req_mask <= '1;
          mc_req_data <= chosen_data;
        end
      endcase
    end
  end

  // ==========================================================================
  // Events for the registers
  // ==========================================================================

  assign line_write_sent = mc_req_valid & mc_req_ready & (mc_req_type[3:1] == 3'b000);
  assign poison_sent     = line_write_sent & mc_req_type[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(count[0] == 4'(QUEUE_DEPTH) && up_valid[0] && !pop[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(count[1] == 4'(QUEUE_DEPTH) && up_valid[1] && !pop[1]));

endmodule
