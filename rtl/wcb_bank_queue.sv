// ============================================================================
// wcb_bank_queue.sv
// Bank input queue, parking entry and lookup issue
// ============================================================================

module wcb_bank_queue
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Fast path straight from the bank input
  input  logic                      rq_in_valid,
  input  logic                      rq_in_hop,
  input  logic [2:0]                rq_in_op,
  input  logic [SET_BITS-1:0]       rq_in_set,

  // Registered request
  input  logic                      request_valid,
  input  logic [2:0]                request_op,
  input  logic [LINE_ADDR_BITS-1:0] request_line,
  input  logic [TOKEN_BITS-1:0]     request_token,
  input  logic [LINE_BITS-1:0]      request_data,
  input  logic [NIBBLES-1:0]        request_mask,
  output logic                      request_credit,

  // Tag port
  input  logic                      tag_busy,
  input  logic                      evict_request,
  input  logic [SET_BITS-1:0]       evict_set,
  input  logic                      reserve,
  output logic                      evict_grant,
  output logic [SET_BITS-1:0]       lookup_set,
  output logic                      tag_read,

  // Request at the lookup stage
  output logic                      lookup_valid,
  output logic                      lookup_evict,
  output logic                      lookup_parked,
  output logic [SET_BITS-1:0]       lookup_set_held,
  output logic [2:0]                lookup_op,
  output logic [LINE_ADDR_BITS-1:0] lookup_line,
  output logic [3:0]                lookup_token,
  output logic [LINE_BITS-1:0]      lookup_data,
  output logic [NIBBLES-1:0]        lookup_mask,
  output logic                      lookup_any,
  output logic                      park_valid,
  output logic                      park_match,
  input  logic                      lookup_done,
  input  logic                      lookup_park,
  input  logic                      park_wake,

  // Stores waiting behind the read stage
  input  logic [LINE_ADDR_BITS-1:0] read_stage_line,
  output logic                      store_behind
);

  typedef enum logic [1:0] {
    SOURCE_INPUT,
    SOURCE_QUEUE,
    SOURCE_PARK,
    SOURCE_EVICT
  } source_t;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [2:0]                queue_op    [RQ_DEPTH];
  logic [LINE_ADDR_BITS-1:0] queue_line  [RQ_DEPTH];
  logic [3:0]                queue_token [RQ_DEPTH];
  logic [LINE_BITS-1:0]      queue_data  [RQ_DEPTH];
  logic [NIBBLES-1:0]        queue_mask  [RQ_DEPTH];
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;
  logic [2:0]                queue_count;
  logic [1:0]                head_next;
  logic [1:0]                tail_next;
  logic [2:0]                count_next;
  logic                      enqueue_write;

  // Every request for this bank is written at the tail; the tail only moves
  // when the fast path did not finish it.
  assign enqueue_write = request_valid && (request_op != RQ_FILL) && (request_op != RQ_FILL_POISON);

  always_ff @(posedge clk) begin
    if (enqueue_write) begin
      queue_op[queue_tail]    <= request_op;
      queue_line[queue_tail]  <= request_line;
      queue_token[queue_tail] <= request_token[3:0];
      queue_data[queue_tail]  <= request_data;
      queue_mask[queue_tail]  <= request_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= head_next;
      queue_tail  <= tail_next;
      queue_count <= count_next;
    end
  end

  // ==========================================================================
  // Parking entry
  // ==========================================================================

  logic [2:0]                park_op;
  logic [LINE_ADDR_BITS-1:0] park_line;
  logic [3:0]                park_token;
  logic [LINE_BITS-1:0]      park_data;
  logic [NIBBLES-1:0]        park_mask;
  logic                      park_ready;

  // ==========================================================================
  // Lookup stage state
  // ==========================================================================

  source_t    held_source;
  logic       held_valid;
  logic [1:0] held_entry;
  logic       held_speculative;
  logic       last_failed;
  logic       squash;
  logic       finished;
  logic       from_input;
  logic       from_queue;

  assign from_input    = held_valid && (held_source == SOURCE_INPUT);
  assign from_queue    = held_valid && (held_source == SOURCE_QUEUE);

  // A younger request looked up behind one that failed must not overtake it
  assign squash        = (from_input || (from_queue && held_speculative)) && last_failed;

  assign lookup_valid  = held_valid && !squash;
  assign lookup_evict  = held_source == SOURCE_EVICT;
  assign lookup_parked = held_source == SOURCE_PARK;
  assign finished      = lookup_valid && (lookup_done || lookup_park);

  // The lookup result comes late in the cycle, so it only selects between
  // pointers and counts worked out from the other terms. A request finished
  // on the fast path is not queued.
  assign head_next     = (from_queue && finished) ? queue_head + 2'd1 : queue_head;
  assign tail_next     = finished ? queue_tail + 2'(enqueue_write && !from_input) :
                                    queue_tail + 2'(enqueue_write);
  assign count_next    = finished ? queue_count + 3'(enqueue_write && !from_input) - 3'(from_queue) :
                                    queue_count + 3'(enqueue_write);

  // Fields that the decision reads are copied at issue; the fast path reads
  // them from the request register.
  logic [2:0]                held_op;
  logic [LINE_ADDR_BITS-1:0] held_line;
  logic [3:0]                held_token;
  logic                      held_any;

  always_comb begin
    if (held_source == SOURCE_INPUT) begin
      lookup_op    = request_op;
      lookup_line  = request_line;
      lookup_token = request_token[3:0];
      lookup_any   = |request_mask;
    end else begin
      lookup_op    = held_op;
      lookup_line  = held_line;
      lookup_token = held_token;
      lookup_any   = held_any;
    end
  end

  always_comb begin
    case (held_source)
      SOURCE_INPUT: begin
        lookup_data = request_data;
        lookup_mask = request_mask;
      end
      SOURCE_QUEUE: begin
        lookup_data = queue_data[held_entry];
        lookup_mask = queue_mask[held_entry];
      end
      default: begin
        lookup_data = park_data;
        lookup_mask = park_mask;
      end
    endcase
  end

  assign park_match = park_valid && (park_line == lookup_line);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       speculative;
  logic [1:0] issue_entry;
  logic       issue_park;
  logic       issue_evict;
  logic       issue_queue;
  logic       issue_input;
  logic       lookup_issue;
  logic       evict_held;
  source_t    issue_source;

  // A reserved deferred-write pass that finds the merge stage busy is tried
  // again in the next cycle but one. Nothing from the queue or the input is
  // looked up in between, so that it cannot take the stage first each time.
  assign evict_held   = reserve && held_valid && (held_source == SOURCE_EVICT);

  // While the head is at the lookup stage the next entry is issued on the
  // assumption that the head leaves; the squash above undoes it otherwise.
  assign speculative  = from_queue && !squash;
  assign issue_entry  = speculative ? held_entry + 2'd1 : queue_head;

  assign issue_park   = !tag_busy && park_valid && park_ready;
  assign issue_evict  = !tag_busy && !issue_park && evict_request;
  assign issue_queue  = !tag_busy && !issue_park && !evict_request && !evict_held &&
                        (queue_count > 3'(speculative));

  // The fast path is open only while nothing older waits, including a
  // request in the register that was not looked up and is being queued.
  assign issue_input  = !tag_busy && !issue_park && !evict_request && !evict_held && (queue_count == '0) &&
                        !(enqueue_write && !from_input) &&
                        rq_in_valid && !rq_in_hop && (rq_in_op != RQ_FILL) && (rq_in_op != RQ_FILL_POISON);

  assign evict_grant  = issue_evict;
  assign lookup_issue = issue_park || issue_evict || issue_queue || issue_input;

  // The tag arrays are read whenever a lookup may be issued. The input's
  // operation and the priority above stay off the array enable, because
  // rq_in arrives late; a read that no lookup uses is harmless.
  assign tag_read     = rq_in_valid || park_valid || evict_request || (queue_count != '0);

  logic [2:0]                issue_op;
  logic [LINE_ADDR_BITS-1:0] issue_line;
  logic [3:0]                issue_token;
  logic                      issue_any;

  always_comb begin
    issue_op    = queue_op[issue_entry];
    issue_line  = queue_line[issue_entry];
    issue_token = queue_token[issue_entry];
    issue_any   = |queue_mask[issue_entry];
    if (issue_park) begin
      issue_source = SOURCE_PARK;
      lookup_set   = park_line[SET_BITS-1:0];
      issue_op     = park_op;
      issue_line   = park_line;
      issue_token  = park_token;
      issue_any    = 1'b1;
    end else if (issue_evict) begin
      issue_source = SOURCE_EVICT;
      lookup_set   = evict_set;
    end else if (issue_queue) begin
      issue_source = SOURCE_QUEUE;
      lookup_set   = issue_line[SET_BITS-1:0];
    end else begin
      issue_source = SOURCE_INPUT;
      lookup_set   = rq_in_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      held_source <= SOURCE_INPUT;
      last_failed <= 1'b0;
      park_valid  <= 1'b0;
      park_ready  <= 1'b0;
    end else begin
      held_valid  <= lookup_issue;
      held_source <= issue_source;
      last_failed <= (from_input || from_queue) && !finished;
      park_valid  <= (park_valid && !(lookup_parked && lookup_valid && lookup_done)) ||
                     (lookup_valid && lookup_park);
      park_ready  <= park_wake || (park_ready && !issue_park);
    end
  end

  always_ff @(posedge clk) begin
    held_entry       <= issue_entry;
    held_speculative <= speculative;
    lookup_set_held  <= lookup_set;
    held_op          <= issue_op;
    held_line        <= issue_line;
    held_token       <= issue_token;
    held_any         <= issue_any;
  end

  // The entry is loaded whenever it is free; only park_valid waits for the
  // decision, which comes late in the cycle.
  always_ff @(posedge clk) begin
    if (!park_valid) begin
      park_op    <= lookup_op;
      park_line  <= lookup_line;
      park_token <= lookup_token;
      park_data  <= lookup_data;
      park_mask  <= lookup_mask;
    end
  end

  assign request_credit = (from_input || from_queue) && finished;

  // ==========================================================================
  // Stores behind the read stage
  // ==========================================================================

  // A store to the line in the read stage that waits in the request
  // register or the queue is still to be merged, so the final stage leaves
  // the line write of a full line to it.
  logic [RQ_DEPTH-1:0] entry_used;
  logic [RQ_DEPTH-1:0] entry_behind;
  logic                request_behind;

  always_comb begin
    for (int entry = 0; entry < RQ_DEPTH; entry++) begin
      entry_used[entry]   = {1'b0, 2'(entry) - queue_head} < queue_count;
      entry_behind[entry] = entry_used[entry] && (queue_op[entry] < RQ_LOAD) &&
                            (queue_line[entry] == read_stage_line);
    end
  end

  assign request_behind = enqueue_write && (request_op < RQ_LOAD) && (request_line == read_stage_line);
  assign store_behind   = request_behind || (|entry_behind);

endmodule
