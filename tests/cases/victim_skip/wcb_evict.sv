// ============================================================================
// wcb_evict.sv
// Victim choice that skips the third pseudo-LRU way
// ============================================================================

module wcb_evict
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Fill entries
  input  logic                fill_start,
  input  logic [SET_BITS-1:0] fill_start_set,
  input  logic [1:0]          fill_start_way,
  output logic                fill_available,
  output logic [1:0]          fill_entry,
  input  logic [1:0]          fill_lookup_entry,
  output logic [SET_BITS-1:0] fill_set,
  output logic [1:0]          fill_way,
  input  logic                fill_done,
  input  logic [1:0]          fill_done_entry,

  // Victim choice
  input  logic [WAYS-1:0]     victim_candidates,
  input  logic [2:0]          lru_bits,
  output logic                victim_found,
  output logic [1:0]          victim_way,

  // Deferred line writes
  input  logic [LINES-1:0]    write_pending,
  input  logic                writeback_allowed,
  output logic                evict_request,
  output logic [SET_BITS-1:0] evict_set,
  input  logic                evict_grant,
  output logic [1:0]          evict_way,
  input  logic                evict_finish
);

  // ==========================================================================
  // Fill entries
  // ==========================================================================

  logic [FILL_ENTRIES-1:0] entry_valid;
  logic [SET_BITS-1:0]     entry_set [FILL_ENTRIES];
  logic [1:0]              entry_way [FILL_ENTRIES];

  always_comb begin
    fill_entry = '0;
    for (int entry = FILL_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        fill_entry = 2'(entry);
      end
    end
  end

  assign fill_available = !(&entry_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
        if (fill_start && (fill_entry == 2'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (fill_done && (fill_done_entry == 2'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      entry_set[fill_entry] <= fill_start_set;
      entry_way[fill_entry] <= fill_start_way;
    end
  end

  assign fill_set = entry_set[fill_lookup_entry];
  assign fill_way = entry_way[fill_lookup_entry];

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // Follow the pseudo-LRU tree first, then the other way of that pair, then
  // the other pair in the same order.
  logic [1:0] order [WAYS];

  always_comb begin
    order[0] = {lru_bits[0], lru_bits[0] ? lru_bits[2] : lru_bits[1]};
    order[1] = {lru_bits[0], !order[0][0]};
    order[2] = {!lru_bits[0], lru_bits[0] ? lru_bits[1] : lru_bits[2]};
    order[3] = {!lru_bits[0], !order[2][0]};
    victim_way = order[3];
    for (int rank = WAYS - 2; rank >= 0; rank--) begin
      if (victim_candidates[order[rank]] && rank != 2) begin
        victim_way = order[rank];
      end
    end
  end

  assign victim_found = |victim_candidates;

  // ==========================================================================
  // Deferred line writes
  // ==========================================================================

  logic [6:0] pending_index;
  logic       pending_found;
  logic [6:0] chosen_index;
  logic       chosen_valid;
  logic       busy;
  logic [1:0] held_way;

  always_comb begin
    pending_index = '0;
    for (int index = LINES - 1; index >= 0; index--) begin
      if (write_pending[index]) begin
        pending_index = 7'(index);
      end
    end
  end

  assign pending_found = |write_pending;

  // The choice is registered, so the 128-line search stays off the tag
  // address. It can be a cycle old: a line written in the meantime is found
  // clean at the lookup and the request is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= pending_found;
    end
  end

  always_ff @(posedge clk) begin
    chosen_index <= pending_index;
  end

  assign evict_request = chosen_valid && !busy && writeback_allowed;
  assign evict_set     = chosen_index[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= evict_grant || (busy && !evict_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_grant) begin
      held_way <= chosen_index[6:5];
    end
  end

  assign evict_way = held_way;

endmodule
