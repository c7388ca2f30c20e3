// ============================================================================
// wcb_tracker.sv
// Bad case: read way taken from the free way
// ============================================================================

module wcb_tracker
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Request at the lookup stage
  input  logic                      lookup_valid,
  input  logic                      lookup_evict,
  input  logic                      lookup_parked,
  input  logic [SET_BITS-1:0]       lookup_set,
  input  logic [2:0]                lookup_op,
  input  logic [LINE_ADDR_BITS-1:0] lookup_line,
  input  logic [3:0]                lookup_token,
  input  logic                      lookup_any,
  input  logic                      park_valid,
  input  logic                      park_match,
  output logic                      lookup_done,
  output logic                      lookup_park,
  output logic                      park_wake,

  // Tags
  output logic [WAYS-1:0]           way_valid,
  input  logic [WAYS-1:0]           way_hit,
  input  logic [TAG_BITS-1:0]       way_tag [WAYS],
  output logic                      allocate,
  output logic [1:0]                allocate_way,
  output logic                      touch,
  output logic [1:0]                touch_way,

  // Fills and deferred line writes
  output logic                      fill_start,
  output logic [1:0]                fill_start_way,
  input  logic                      fill_available,
  input  logic [1:0]                fill_entry,
  output logic [WAYS-1:0]           victim_candidates,
  input  logic                      victim_found,
  input  logic [1:0]                victim_way,
  output logic [LINES-1:0]          write_pending,
  input  logic [1:0]                evict_way,
  output logic                      evict_drop,
  output logic                      writeback_allowed,

  // Merge pipeline
  input  logic                      merge_accept,
  output logic                      merge_candidate,
  output logic                      merge_request,
  output logic                      merge_new_line,
  output logic                      merge_writeback,
  output logic [1:0]                merge_way,
  output logic [1:0]                read_way,
  output logic [WAYS-1:0]           read_way_hot,
  output logic [LINE_ADDR_BITS-1:0] merge_line,
  input  logic                      fill_enter,
  input  logic [6:0]                fill_enter_index,
  input  logic                      read_stage_valid,
  input  logic [SET_BITS-1:0]       read_stage_set,
  input  logic [6:0]                final_index,
  output logic                      final_fill_pending,
  output logic                      final_closed,
  input  logic                      update_valid,
  input  logic                      update_emit,
  input  logic                      update_fill,
  input  logic [6:0]                update_index,

  // Up messages
  output logic                      message_valid,
  output logic                      message_fill,
  output logic [LINE_ADDR_BITS-1:0] message_line,
  output logic [3:0]                message_token,
  input  logic                      message_space,
  output logic                      release_valid,
  output logic [3:0]                release_token,
  input  logic                      release_taken,
  output logic                      tokens_held,
  input  logic                      own_idle
);

  // ==========================================================================
  // Line state
  // ==========================================================================

  // Index {way, set}. Every line starts invalid, so the arrays need no clearing.
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_closed;
  logic [LINES-1:0] fill_pending;

  logic [WAYS-1:0]  way_closed;
  logic [WAYS-1:0]  way_fill;
  logic [WAYS-1:0]  way_write;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way]  = line_valid[{2'(way), lookup_set}];
      way_closed[way] = line_closed[{2'(way), lookup_set}];
      way_fill[way]   = fill_pending[{2'(way), lookup_set}];
      way_write[way]  = write_pending[{2'(way), lookup_set}];
    end
  end

  assign final_fill_pending = fill_pending[final_index];
  assign final_closed       = line_closed[final_index];

  // ==========================================================================
  // Lookup decision
  // ==========================================================================

  logic       hit;
  logic [1:0] hit_way;
  logic       hit_closed;
  logic       hit_busy;
  logic [3:0] way_free;
  logic       any_free;
  logic       last_free;
  logic [1:0] free_way;
  logic       set_busy;
  logic       hazard;
  logic       resources;
  logic       is_store;
  logic       active;
  logic       blocked;
  logic       merging;
  logic       store;
  logic       load;
  logic       zero_store;
  logic       store_merge;
  logic       store_allocate;
  logic       store_wait;
  logic       early_fill;
  logic       evict_fill;
  logic       load_hold;
  logic       load_fill;
  logic       load_release;
  logic       evict_go;
  logic       park_sleep;

  always_comb begin
    hit_way  = '0;
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
      if (way_free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign hit               = |way_hit;
  assign hit_closed        = |(way_hit & way_closed);
  assign hit_busy          = |(way_hit & (way_fill | way_write));
  assign way_free          = ~way_valid;
  assign any_free          = |way_free;
  assign last_free         = any_free && ((way_free & (way_free - 4'd1)) == '0);
  assign set_busy          = |(way_fill | way_write);
  assign victim_candidates = way_valid & ~way_fill & ~way_write;

  // A line write or deferral in this set changes state the decision reads
  assign hazard            = update_valid && (update_index[SET_BITS-1:0] == lookup_set);
  assign resources         = fill_available && message_space;

  assign is_store          = (lookup_op == RQ_STORE) || (lookup_op == RQ_STORE_FLIP1) ||
                             (lookup_op == RQ_STORE_FLIP2);
  assign active            = lookup_valid && !lookup_evict;
  assign blocked           = hazard || (park_match && !lookup_parked);
  assign zero_store        = active && is_store && !lookup_any;
  assign store             = active && is_store && lookup_any && !blocked;

  // A load waits while a merge in its set is in the read stage, because that
  // merge may complete the line and make a fill read needless. At the retry
  // the merge has left the final stage, so the line is written, write pending
  // or known to be partial. The set comes from the request's line, which
  // keeps the compare off the tag path.
  assign merging           = read_stage_valid && (read_stage_set == lookup_line[SET_BITS-1:0]);
  assign load              = active && !is_store && !blocked && !merging;

  // Store outcomes
  assign store_merge       = store && hit && !hit_closed && merge_accept;
  assign store_allocate    = store && !hit && any_free && merge_accept;
  assign store_wait        = store && (hit_closed || (!hit && !any_free));
  assign early_fill        = store_allocate && last_free && victim_found && resources;
  assign evict_fill        = store && !hit && !any_free && !set_busy && resources;

  // Load, atomic and flush outcomes
  assign load_hold         = load && hit && (hit_busy || resources);
  assign load_fill         = load && hit && !hit_busy && resources;
  assign load_release      = load && !hit && message_space;

  // Deferred line write
  assign evict_go          = lookup_valid && lookup_evict && !hazard && way_write[evict_way] && merge_accept;
  assign evict_drop        = lookup_valid && lookup_evict && !evict_go;

  // Queue and parking
  assign lookup_done       = zero_store || store_merge || store_allocate || load_hold || load_release;
  assign lookup_park       = store_wait && !lookup_parked && !park_valid;

  // A parked store sleeps until a line is freed, unless it failed for a
  // reason that clears by itself.
  assign park_sleep        = store_wait && (hit_closed || set_busy || evict_fill);
  assign park_wake         = update_emit || (update_valid && update_fill) ||
                             (lookup_valid && lookup_parked && !lookup_done && !park_sleep);

  // ==========================================================================
  // Actions
  // ==========================================================================

  logic [WAYS-1:0] free_hot;
  logic [WAYS-1:0] victim_hot;
  logic [WAYS-1:0] evict_hot;
  logic [WAYS-1:0] close_hot;
  logic [WAYS-1:0] fill_hot;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      free_hot[way]   = free_way == 2'(way);
      victim_hot[way] = victim_way == 2'(way);
      evict_hot[way]  = evict_way == 2'(way);
    end
  end

  assign merge_candidate   = lookup_valid && (lookup_evict || is_store);
  assign merge_request     = store_merge || store_allocate || evict_go;
  assign merge_new_line    = store_allocate;
  assign merge_writeback   = lookup_evict;
  assign merge_way         = lookup_evict ? evict_way : (hit ? hit_way : free_way);
  assign read_way          = lookup_evict ? evict_way : free_way;
  assign read_way_hot      = lookup_evict ? evict_hot : way_hit;
  assign merge_line        = lookup_evict ? {way_tag[evict_way], lookup_set} : lookup_line;

  assign allocate          = store_allocate;
  assign allocate_way      = free_way;
  assign touch             = store_merge || store_allocate;
  assign touch_way         = hit ? hit_way : free_way;

  assign fill_start        = early_fill || evict_fill || load_fill;
  assign fill_start_way    = load_fill ? hit_way : victim_way;

  assign message_valid     = fill_start || load_release;
  assign message_fill      = !load_release;
  assign message_line      = load ? lookup_line : {way_tag[victim_way], lookup_set};
  assign message_token     = load_release ? lookup_token : 4'(fill_entry);

  assign writeback_allowed = own_idle && !release_valid;

  // ==========================================================================
  // State update
  // ==========================================================================

  // A free line has every flag clear, so an allocation only sets valid and a
  // line write clears them all. Lookup updates and line writes never meet on
  // one line in a cycle.
  assign close_hot = load_hold ? way_hit : '0;
  assign fill_hot  = (load_fill ? way_hit : '0) | ((early_fill || evict_fill) ? victim_hot : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid    <= '0;
      line_closed   <= '0;
      fill_pending  <= '0;
      write_pending <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          automatic logic [6:0] index   = {2'(way), SET_BITS'(set)};
          automatic logic       here    = lookup_set == SET_BITS'(set);
          automatic logic       written = update_valid && (update_index == index);
          automatic logic       emitted = written && update_emit;
          line_valid[index]    <= (line_valid[index] && !emitted) ||
                                  (here && store_allocate && free_hot[way]);
          line_closed[index]   <= (line_closed[index] && !emitted) ||
                                  (here && close_hot[way]) ||
                                  (fill_enter && (fill_enter_index == index));
          fill_pending[index]  <= (fill_pending[index] && !(written && update_fill)) ||
                                  (here && fill_hot[way]);
          write_pending[index] <= (write_pending[index] || written) && !emitted;
        end
      end
    end
  end

  // ==========================================================================
  // Held tokens
  // ==========================================================================

  logic [TOKENS-1:0] token_held;
  logic [6:0]        token_line [TOKENS];
  logic [TOKENS-1:0] release_pending;
  logic [TOKENS-1:0] held_before [TOKENS];
  logic [TOKENS-1:0] release_ready;

  // Only the tokens of one line wait for release at a time, because a line
  // write is not sent while a release waits. They leave in the order their
  // requests were held: a token goes once no token held before it waits.
  always_comb begin
    release_token = '0;
    for (int token = TOKENS - 1; token >= 0; token--) begin
      release_ready[token] = release_pending[token] && !(|(held_before[token] & release_pending));
      if (release_ready[token]) begin
        release_token = 4'(token);
      end
    end
  end

  assign release_valid = |release_pending;
  assign tokens_held   = |token_held;

  logic [TOKENS-1:0] token_written;

  always_comb begin
    for (int token = 0; token < TOKENS; token++) begin
      token_written[token] = update_emit && token_held[token] && (token_line[token] == update_index);
    end
  end

  // A token is held only by a lookup that found no line write in its set,
  // so taking and releasing one never meet in a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_held      <= '0;
      release_pending <= '0;
    end else begin
      for (int token = 0; token < TOKENS; token++) begin
        if (token_written[token]) begin
          token_held[token] <= 1'b0;
        end else if (load_hold && (lookup_token == 4'(token))) begin
          token_held[token] <= 1'b1;
        end
        if (token_written[token]) begin
          release_pending[token] <= 1'b1;
        end else if (release_taken && (release_token == 4'(token))) begin
          release_pending[token] <= 1'b0;
        end
      end
    end
  end

  // Each token records the tokens held when it is taken. A released token
  // leaves every record, because it can be held again later.
  always_ff @(posedge clk) begin
    for (int token = 0; token < TOKENS; token++) begin
      if (load_hold && (lookup_token == 4'(token))) begin
        held_before[token] <= token_held;
      end else if (release_taken) begin
        held_before[token][release_token] <= 1'b0;
      end
    end
  end

  // Written by every load lookup, before the decision; only token_held
  // waits for it. The token of a load at the lookup stage is never held.
  always_ff @(posedge clk) begin
    if (active && !is_store) begin
      token_line[lookup_token] <= {hit_way, lookup_set};
    end
  end

endmodule
