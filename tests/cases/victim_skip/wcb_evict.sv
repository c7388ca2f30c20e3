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
  input  logic                line_written,
  input  logic [6:0]          written_index,
  input  logic [6:0]          read_index,
  output logic                reserve,
  output logic                reserve_final,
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

  // The deferred-write pass serves one write pending line, the target, at a
  // time. It goes when the up port is free. A target that is still not
  // written after PATIENCE cycles takes a reservation of the up port, which
  // lasts until its line write has left. The next target is the first write
  // pending line after the last, so every such line is reached whatever
  // becomes write pending meanwhile.
  localparam int PATIENCE = 16;

  logic [6:0]      target;
  logic [WAYS-1:0] way_after;
  logic [WAYS-1:0] way_same;
  logic [SETS-1:0] set_after;
  logic [6:0]      found_index;
  logic            found;
  logic            pending_found;
  logic            pending_valid;
  logic [6:0]      chosen_index;
  logic            chosen_valid;
  logic            busy;
  logic [1:0]      held_way;

  // A line comes after the target when its way is higher, or its way is the
  // same and its set higher. The target's way and set are kept as
  // thermometer codes, so that no compare with the target lies on the
  // search. When no line comes after it, every line is made to count, and
  // the next search starts from the first.
  always_comb begin
    found_index = '0;
    found       = 1'b0;
    for (int index = LINES - 1; index >= 0; index--) begin
      if (write_pending[index] &&
          (way_after[index / SETS] || (way_same[index / SETS] && set_after[index % SETS]))) begin
        found_index = 7'(index);
        found       = 1'b1;
      end
    end
  end

  assign pending_found = |write_pending;

  // The search is registered, so it stays off the tag address.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      chosen_valid  <= 1'b0;
    end else begin
      pending_valid <= pending_found;
      chosen_valid  <= found;
    end
  end

  always_ff @(posedge clk) begin
    chosen_index <= found_index;
  end

  // Target and reservation

  // The choice is a cycle old. A line written in that cycle is not taken,
  // and one written in the cycle that takes it is dropped a cycle later: its
  // way could be allocated again under the reservation, and the new line
  // would then overtake older messages. The late line write stays off the
  // enables of the target's registers this way.
  logic       written_last;
  logic [6:0] written_last_index;
  logic       stale;
  logic       start;
  logic       wrap;
  logic       target_valid;
  logic       target_written;
  logic       target_stale;
  logic [5:0] target_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_last <= 1'b0;
    end else begin
      written_last <= line_written;
    end
  end

  always_ff @(posedge clk) begin
    written_last_index <= written_index;
  end

  assign stale          = written_last && (written_last_index == chosen_index);
  assign start          = !target_valid && chosen_valid && !stale;
  assign wrap           = !target_valid && pending_valid && !chosen_valid;
  assign target_written = line_written && (written_index == target);
  assign target_stale   = written_last && (written_last_index == target);

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
      target       <= '0;
      way_after    <= '0;
      way_same     <= '0;
      set_after    <= '0;
      target_age   <= '0;
      reserve      <= 1'b0;
    end else begin
      target_valid <= start || (target_valid && !target_written && !target_stale);
      if (start) begin
        target <= chosen_index;
        for (int way = 0; way < WAYS; way++) begin
          way_after[way] <= 2'(way) > chosen_index[6:5];
          way_same[way]  <= 2'(way) == chosen_index[6:5];
        end
        for (int set = 0; set < SETS; set++) begin
          set_after[set] <= SET_BITS'(set) > chosen_index[SET_BITS-1:0];
        end
      end else if (wrap) begin
        way_after <= '1;
      end
      target_age   <= start ? '0 : target_age + 6'(target_valid && !reserve);
      reserve      <= target_valid && !target_written && !target_stale &&
                      (reserve || (target_age == 6'(PATIENCE - 1)));
    end
  end

  // The final stage holds what the read stage held a cycle before, and the
  // target stays put while it is reserved, so the compare is registered.
  logic read_target;

  always_ff @(posedge clk) begin
    read_target <= read_index == target;
  end

  assign reserve_final = reserve && read_target;

  // Deferred-write pass

  assign evict_request = target_valid && !busy && writeback_allowed;
  assign evict_set     = target[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= evict_grant || (busy && !evict_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_grant) begin
      held_way <= target[6:5];
    end
  end

  assign evict_way = held_way;

endmodule
