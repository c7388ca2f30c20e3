// ============================================================================
// merge_miter.sv
// Merge unit against its mutant, with array read registers
// ============================================================================

// Both copies start from any state and see reset at their first two edges.
// The lookup inputs obey the links that the tracker makes in any state
// (tracker_links.sby): a merge request is a candidate and comes only while
// the unit accepts it, and a request for a line already held names a way of
// read_way_hot in both read_way and merge_way. Each copy has its own read
// data registers, loaded at a read and held otherwise, as the arrays' are.
// A read by both copies in one cycle returns the same free value, because
// the arrays hold the same data as long as the write ports agree, which is
// asserted. From the third edge on, every output that the bank uses must be
// equal: line data with a line write, and the array write port with its
// enable and masks. The pipeline invariants at the end make the outputs
// provable by induction over two cycles.
module merge_miter
  import wcb_pkg::*;
(
  input logic                        clk,
  input logic                        reset,
  input logic                        merge_candidate,
  input logic                        merge_request,
  input logic                        merge_new_line,
  input logic                        merge_writeback,
  input logic [1:0]                  merge_way,
  input logic [1:0]                  read_way,
  input logic [WAYS-1:0]             read_way_hot,
  input logic [SET_BITS-1:0]         merge_set,
  input logic [LINE_ADDR_BITS-1:0]   merge_line,
  input logic [2:0]                  merge_op,
  input logic [LINE_BITS-1:0]        merge_data,
  input logic [NIBBLES-1:0]          merge_mask,
  input logic                        fill_valid,
  input logic [LINE_ADDR_BITS-1:0]   fill_line,
  input logic [LINE_BITS-1:0]        fill_data,
  input logic                        fill_poison,
  input logic [1:0]                  fill_entry,
  input logic [SET_BITS-1:0]         fill_set,
  input logic [1:0]                  fill_way,
  input logic                        store_behind,
  input logic                        final_fill_pending,
  input logic                        final_closed,
  input logic                        line_write_slot,
  input logic [LINE_BITS-1:0]        array_data,
  input logic [WORDS*CHECK_BITS-1:0] array_check,
  input logic [NIBBLES-1:0]          array_mask
);

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [1:0]                  golden_lookup_entry,  mutant_lookup_entry;
  logic                        golden_accept,        mutant_accept;
  logic                        golden_enter,         mutant_enter;
  logic [6:0]                  golden_enter_index,   mutant_enter_index;
  logic                        golden_stage_valid,   mutant_stage_valid;
  logic [6:0]                  golden_stage_index,   mutant_stage_index;
  logic [LINE_ADDR_BITS-1:0]   golden_stage_line,    mutant_stage_line;
  logic [6:0]                  golden_final_index,   mutant_final_index;
  logic                        golden_update_valid,  mutant_update_valid;
  logic                        golden_update_emit,   mutant_update_emit;
  logic                        golden_update_fill,   mutant_update_fill;
  logic [1:0]                  golden_update_entry,  mutant_update_entry;
  logic [6:0]                  golden_update_index,  mutant_update_index;
  logic                        golden_writeback,     mutant_writeback;
  logic                        golden_line_valid,    mutant_line_valid;
  logic [LINE_ADDR_BITS-1:0]   golden_line,          mutant_line;
  logic [LINE_BITS-1:0]        golden_line_data,     mutant_line_data;
  logic                        golden_line_error,    mutant_line_error;
  logic                        golden_read,          mutant_read;
  logic [6:0]                  golden_read_address,  mutant_read_address;
  logic                        golden_write,         mutant_write;
  logic [6:0]                  golden_write_address, mutant_write_address;
  logic [LINE_BITS-1:0]        golden_data,          mutant_data;
  logic [LINE_BITS-1:0]        golden_data_mask,     mutant_data_mask;
  logic [WORDS*CHECK_BITS-1:0] golden_check,         mutant_check;
  logic [WORDS*CHECK_BITS-1:0] golden_check_mask,    mutant_check_mask;
  logic [NIBBLES-1:0]          golden_mask,          mutant_mask;

  // Pipeline registers, brought out by the proof script
  logic                        golden_read_valid,       mutant_read_valid;
  logic                        golden_read_fill,        mutant_read_fill;
  logic                        golden_read_poison,      mutant_read_poison;
  logic                        golden_read_writeback,   mutant_read_writeback;
  logic                        golden_read_new_line,    mutant_read_new_line;
  logic [1:0]                  golden_read_flip,        mutant_read_flip;
  logic [6:0]                  golden_read_index,       mutant_read_index;
  logic [LINE_ADDR_BITS-1:0]   golden_read_line,        mutant_read_line;
  logic [LINE_BITS-1:0]        golden_read_data,        mutant_read_data;
  logic [NIBBLES-1:0]          golden_read_mask,        mutant_read_mask;
  logic [1:0]                  golden_read_entry,       mutant_read_entry;
  logic                        golden_read_after_read,  mutant_read_after_read;
  logic                        golden_read_after_final, mutant_read_after_final;
  logic                        golden_final_valid,      mutant_final_valid;
  logic                        golden_final_fill,       mutant_final_fill;
  logic                        golden_final_writeback,  mutant_final_writeback;
  logic                        golden_final_behind,     mutant_final_behind;
  logic [1:0]                  golden_final_flip,       mutant_final_flip;
  logic [1:0]                  golden_final_entry,      mutant_final_entry;
  logic [LINE_ADDR_BITS-1:0]   golden_final_line,       mutant_final_line;
  logic [WORDS-1:0]            golden_final_first,      mutant_final_first;
  logic [LINE_BITS-1:0]        golden_final_data,       mutant_final_data;
  logic [NIBBLES-1:0]          golden_final_mask,       mutant_final_mask;
  logic [NIBBLES-1:0]          golden_final_keep,       mutant_final_keep;
  logic [WORDS*CHECK_BITS-1:0] golden_final_syndrome,   mutant_final_syndrome;
  logic [WORDS-1:0]            golden_final_poison,     mutant_final_poison;
  logic [WORDS-1:0]            golden_final_written,    mutant_final_written;
  logic [LINE_BITS-1:0]        golden_bypass_data,      mutant_bypass_data;
  logic [NIBBLES-1:0]          golden_bypass_mask,      mutant_bypass_mask;
  logic [WORDS-1:0]            golden_bypass_poison,    mutant_bypass_poison;

  logic [LINE_BITS-1:0]        golden_data_read,     mutant_data_read;
  logic [WORDS*CHECK_BITS-1:0] golden_check_read,    mutant_check_read;
  logic [NIBBLES-1:0]          golden_mask_read,     mutant_mask_read;

  merge_golden u_golden (
    .clk                 (clk),
    .reset               (reset),
    .merge_candidate     (merge_candidate),
    .merge_request       (merge_request),
    .merge_new_line      (merge_new_line),
    .merge_writeback     (merge_writeback),
    .merge_way           (merge_way),
    .read_way            (read_way),
    .read_way_hot        (read_way_hot),
    .merge_set           (merge_set),
    .merge_line          (merge_line),
    .merge_op            (merge_op),
    .merge_data          (merge_data),
    .merge_mask          (merge_mask),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_poison         (fill_poison),
    .fill_entry          (fill_entry),
    .fill_lookup_entry   (golden_lookup_entry),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .merge_accept        (golden_accept),
    .fill_enter          (golden_enter),
    .fill_enter_index    (golden_enter_index),
    .read_stage_valid    (golden_stage_valid),
    .read_stage_index    (golden_stage_index),
    .read_stage_line     (golden_stage_line),
    .store_behind        (store_behind),
    .final_index         (golden_final_index),
    .final_fill_pending  (final_fill_pending),
    .final_closed        (final_closed),
    .update_valid        (golden_update_valid),
    .update_emit         (golden_update_emit),
    .update_fill         (golden_update_fill),
    .update_fill_entry   (golden_update_entry),
    .update_index        (golden_update_index),
    .writeback_done      (golden_writeback),
    .line_write_slot     (line_write_slot),
    .line_write_valid    (golden_line_valid),
    .line_write_line     (golden_line),
    .line_write_data     (golden_line_data),
    .line_write_error    (golden_line_error),
    .array_read_enable   (golden_read),
    .array_read_address  (golden_read_address),
    .data_read           (golden_data_read),
    .check_read          (golden_check_read),
    .mask_read           (golden_mask_read),
    .array_write_enable  (golden_write),
    .array_write_address (golden_write_address),
    .data_write          (golden_data),
    .data_write_mask     (golden_data_mask),
    .check_write         (golden_check),
    .check_write_mask    (golden_check_mask),
    .mask_write          (golden_mask),
    .\g_line.read_valid           (golden_read_valid),
    .\g_line.read_fill            (golden_read_fill),
    .\g_line.read_poison          (golden_read_poison),
    .\g_line.read_writeback       (golden_read_writeback),
    .\g_line.read_new_line        (golden_read_new_line),
    .\g_line.read_flip            (golden_read_flip),
    .\g_line.read_index           (golden_read_index),
    .\g_line.read_line            (golden_read_line),
    .\g_line.read_data            (golden_read_data),
    .\g_line.read_mask            (golden_read_mask),
    .\g_line.read_entry           (golden_read_entry),
    .\g_line.read_after_read      (golden_read_after_read),
    .\g_line.read_after_final     (golden_read_after_final),
    .final_valid                  (golden_final_valid),
    .\g_line.final_fill           (golden_final_fill),
    .\g_line.final_writeback      (golden_final_writeback),
    .\g_line.final_behind         (golden_final_behind),
    .\g_line.final_flip           (golden_final_flip),
    .\g_line.final_entry          (golden_final_entry),
    .\g_line.final_line           (golden_final_line),
    .\g_line.final_first          (golden_final_first),
    .\g_line.final_data           (golden_final_data),
    .\g_line.final_mask           (golden_final_mask),
    .\g_line.final_keep           (golden_final_keep),
    .\g_line.final_syndrome       (golden_final_syndrome),
    .\g_line.final_poison         (golden_final_poison),
    .\g_line.final_written        (golden_final_written),
    .\g_line.bypass_data          (golden_bypass_data),
    .\g_line.bypass_mask          (golden_bypass_mask),
    .\g_line.bypass_poison        (golden_bypass_poison)
  );

  merge_mutant u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .merge_candidate     (merge_candidate),
    .merge_request       (merge_request),
    .merge_new_line      (merge_new_line),
    .merge_writeback     (merge_writeback),
    .merge_way           (merge_way),
    .read_way            (read_way),
    .read_way_hot        (read_way_hot),
    .merge_set           (merge_set),
    .merge_line          (merge_line),
    .merge_op            (merge_op),
    .merge_data          (merge_data),
    .merge_mask          (merge_mask),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_poison         (fill_poison),
    .fill_entry          (fill_entry),
    .fill_lookup_entry   (mutant_lookup_entry),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .merge_accept        (mutant_accept),
    .fill_enter          (mutant_enter),
    .fill_enter_index    (mutant_enter_index),
    .read_stage_valid    (mutant_stage_valid),
    .read_stage_index    (mutant_stage_index),
    .read_stage_line     (mutant_stage_line),
    .store_behind        (store_behind),
    .final_index         (mutant_final_index),
    .final_fill_pending  (final_fill_pending),
    .final_closed        (final_closed),
    .update_valid        (mutant_update_valid),
    .update_emit         (mutant_update_emit),
    .update_fill         (mutant_update_fill),
    .update_fill_entry   (mutant_update_entry),
    .update_index        (mutant_update_index),
    .writeback_done      (mutant_writeback),
    .line_write_slot     (line_write_slot),
    .line_write_valid    (mutant_line_valid),
    .line_write_line     (mutant_line),
    .line_write_data     (mutant_line_data),
    .line_write_error    (mutant_line_error),
    .array_read_enable   (mutant_read),
    .array_read_address  (mutant_read_address),
    .data_read           (mutant_data_read),
    .check_read          (mutant_check_read),
    .mask_read           (mutant_mask_read),
    .array_write_enable  (mutant_write),
    .array_write_address (mutant_write_address),
    .data_write          (mutant_data),
    .data_write_mask     (mutant_data_mask),
    .check_write         (mutant_check),
    .check_write_mask    (mutant_check_mask),
    .mask_write          (mutant_mask),
    .\g_line.read_valid           (mutant_read_valid),
    .\g_line.read_fill            (mutant_read_fill),
    .\g_line.read_poison          (mutant_read_poison),
    .\g_line.read_writeback       (mutant_read_writeback),
    .\g_line.read_new_line        (mutant_read_new_line),
    .\g_line.read_flip            (mutant_read_flip),
    .\g_line.read_index           (mutant_read_index),
    .\g_line.read_line            (mutant_read_line),
    .\g_line.read_data            (mutant_read_data),
    .\g_line.read_mask            (mutant_read_mask),
    .\g_line.read_entry           (mutant_read_entry),
    .\g_line.read_after_read      (mutant_read_after_read),
    .\g_line.read_after_final     (mutant_read_after_final),
    .final_valid                  (mutant_final_valid),
    .\g_line.final_fill           (mutant_final_fill),
    .\g_line.final_writeback      (mutant_final_writeback),
    .\g_line.final_behind         (mutant_final_behind),
    .\g_line.final_flip           (mutant_final_flip),
    .\g_line.final_entry          (mutant_final_entry),
    .\g_line.final_line           (mutant_final_line),
    .\g_line.final_first          (mutant_final_first),
    .\g_line.final_data           (mutant_final_data),
    .\g_line.final_mask           (mutant_final_mask),
    .\g_line.final_keep           (mutant_final_keep),
    .\g_line.final_syndrome       (mutant_final_syndrome),
    .\g_line.final_poison         (mutant_final_poison),
    .\g_line.final_written        (mutant_final_written),
    .\g_line.bypass_data          (mutant_bypass_data),
    .\g_line.bypass_mask          (mutant_bypass_mask),
    .\g_line.bypass_poison        (mutant_bypass_poison)
  );

  // ==========================================================================
  // Array read registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (golden_read) begin
      golden_data_read  <= array_data;
      golden_check_read <= array_check;
      golden_mask_read  <= array_mask;
    end
    if (mutant_read) begin
      mutant_data_read  <= array_data;
      mutant_check_read <= array_check;
      mutant_mask_read  <= array_mask;
    end
  end

  // ==========================================================================
  // Reset phase
  // ==========================================================================

  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2) assume (reset);
  end

  // ==========================================================================
  // Lookup inputs
  // ==========================================================================

  always_comb begin
    if (merge_request) begin
      assume (merge_candidate);
      assume (golden_accept);
    end
    if (merge_request && !merge_new_line) begin
      assume (read_way_hot[read_way]);
      assume (merge_way == read_way);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    if (edges >= 2'd2) begin
      assert (golden_lookup_entry == mutant_lookup_entry);
      assert (golden_accept == mutant_accept);
      assert (golden_enter == mutant_enter);
      assert (golden_enter_index == mutant_enter_index);
      assert (golden_stage_valid == mutant_stage_valid);
      assert (golden_stage_index == mutant_stage_index);
      assert (golden_stage_line == mutant_stage_line);
      assert (golden_final_index == mutant_final_index);
      assert (golden_update_valid == mutant_update_valid);
      assert (golden_update_emit == mutant_update_emit);
      assert (golden_update_fill == mutant_update_fill);
      assert (golden_update_entry == mutant_update_entry);
      assert (golden_update_index == mutant_update_index);
      assert (golden_writeback == mutant_writeback);
      assert (golden_line_valid == mutant_line_valid);
      assert (golden_line == mutant_line);
      if (golden_line_valid) begin
        assert (golden_line_data == mutant_line_data);
        assert (golden_line_error == mutant_line_error);
      end
      if (golden_read && mutant_read) begin
        assert (golden_read_address == mutant_read_address);
      end
      assert (golden_write == mutant_write);
      if (golden_write) begin
        assert (golden_write_address == mutant_write_address);
        assert (golden_data_mask == mutant_data_mask);
        assert ((golden_data & golden_data_mask) == (mutant_data & mutant_data_mask));
        assert (golden_check_mask == mutant_check_mask);
        assert ((golden_check & golden_check_mask) == (mutant_check & mutant_check_mask));
        assert (golden_mask == mutant_mask);
      end
    end
  end

  // ==========================================================================
  // Pipeline invariants
  // ==========================================================================

  // The copies hold equal pipeline registers, the final stage's line state
  // while it is valid, and the bypass while it can be taken. The golden
  // copy takes array data only after its own read of the cycle before.
  logic golden_read_q;
  logic golden_final_valid_q;

  always_ff @(posedge clk) begin
    golden_read_q        <= golden_read;
    golden_final_valid_q <= golden_final_valid;
  end

  always_comb begin
    if (edges >= 2'd2) begin
      assert (golden_read_valid == mutant_read_valid);
      assert (golden_read_fill == mutant_read_fill);
      assert (golden_read_poison == mutant_read_poison);
      assert (golden_read_writeback == mutant_read_writeback);
      assert (golden_read_new_line == mutant_read_new_line);
      assert (golden_read_flip == mutant_read_flip);
      assert (golden_read_index == mutant_read_index);
      assert (golden_read_line == mutant_read_line);
      assert (golden_read_data == mutant_read_data);
      assert (golden_read_mask == mutant_read_mask);
      assert (golden_read_entry == mutant_read_entry);
      assert (golden_read_after_read == mutant_read_after_read);
      assert (golden_read_after_final == mutant_read_after_final);
      assert (golden_final_valid == mutant_final_valid);
      assert (golden_final_fill == mutant_final_fill);
      assert (golden_final_writeback == mutant_final_writeback);
      assert (golden_final_behind == mutant_final_behind);
      assert (golden_final_flip == mutant_final_flip);
      assert (golden_final_entry == mutant_final_entry);
      assert (golden_final_line == mutant_final_line);
      assert (golden_final_first == mutant_final_first);
      if (golden_final_valid) begin
        assert (golden_final_data == mutant_final_data);
        assert (golden_final_mask == mutant_final_mask);
        assert (golden_final_keep == mutant_final_keep);
        assert (golden_final_syndrome == mutant_final_syndrome);
        assert (golden_final_poison == mutant_final_poison);
        assert (golden_final_written == mutant_final_written);
      end
      if (golden_final_valid_q) begin
        assert (golden_bypass_data == mutant_bypass_data);
        assert (golden_bypass_mask == mutant_bypass_mask);
        assert (golden_bypass_poison == mutant_bypass_poison);
      end
      if (golden_read_q) begin
        assert (golden_data_read == mutant_data_read);
        assert (golden_check_read == mutant_check_read);
        assert (golden_mask_read == mutant_mask_read);
      end
      if (golden_read_valid && !golden_read_new_line && !golden_read_after_read && !golden_read_after_final) begin
        assert (golden_read_q);
      end
    end
  end

endmodule
