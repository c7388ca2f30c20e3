// ============================================================================
// wcb_merge.sv
// Bank mutant 107: data array read enable stuck at 1 outside fills
// ============================================================================

module wcb_merge
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Store or deferred write from the lookup stage
  input  logic                      merge_candidate,
  input  logic                      merge_request,
  input  logic                      merge_new_line,
  input  logic                      merge_writeback,
  input  logic [1:0]                merge_way,
  input  logic [1:0]                read_way,
  input  logic [WAYS-1:0]           read_way_hot,
  input  logic [SET_BITS-1:0]       merge_set,
  input  logic [LINE_ADDR_BITS-1:0] merge_line,
  input  logic [2:0]                merge_op,
  input  logic [LINE_BITS-1:0]      merge_data,
  input  logic [NIBBLES-1:0]        merge_mask,

  // Fill from the request register
  input  logic                      fill_valid,
  input  logic [LINE_ADDR_BITS-1:0] fill_line,
  input  logic [LINE_BITS-1:0]      fill_data,
  input  logic                      fill_poison,
  input  logic [1:0]                fill_entry,
  output logic [1:0]                fill_lookup_entry,
  input  logic [SET_BITS-1:0]       fill_set,
  input  logic [1:0]                fill_way,
  output logic                      merge_accept,

  // Line state
  output logic                      fill_enter,
  output logic [6:0]                fill_enter_index,
  output logic                      read_stage_valid,
  output logic [6:0]                read_stage_index,
  output logic [LINE_ADDR_BITS-1:0] read_stage_line,
  input  logic                      store_behind,
  output logic [6:0]                final_index,
  input  logic                      final_fill_pending,
  input  logic                      final_closed,
  output logic                      update_valid,
  output logic                      update_emit,
  output logic                      update_fill,
  output logic [1:0]                update_fill_entry,
  output logic [6:0]                update_index,
  output logic                      writeback_done,

  // Line write
  input  logic                      line_write_slot,
  output logic                      line_write_valid,
  output logic [LINE_ADDR_BITS-1:0] line_write_line,
  output logic [LINE_BITS-1:0]      line_write_data,
  output logic                      line_write_error,

  // Arrays
  output logic                      array_read_enable,
  output logic [6:0]                array_read_address,
  input  logic [LINE_BITS-1:0]      data_read,
  input  logic [WORDS*CHECK_BITS-1:0] check_read,
  input  logic [NIBBLES-1:0]        mask_read,
  output logic                      array_write_enable,
  output logic [6:0]                array_write_address,
  output logic [LINE_BITS-1:0]      data_write,
  output logic [LINE_BITS-1:0]      data_write_mask,
  output logic [WORDS*CHECK_BITS-1:0] check_write,
  output logic [WORDS*CHECK_BITS-1:0] check_write_mask,
  output logic [NIBBLES-1:0]        mask_write
);

  localparam int WORD_NIBBLES  = NIBBLES / WORDS;
  localparam int PASSES        = LINE_BYTES / MERGE_BYTES;
  localparam int SLICE_WORDS   = WORDS / PASSES;
  localparam int SLICE_BITS    = 64 * SLICE_WORDS;
  localparam int SLICE_NIBBLES = WORD_NIBBLES * SLICE_WORDS;
  localparam int SLICE_CHECK   = CHECK_BITS * SLICE_WORDS;

  logic [6:0] enter_index;
  logic [6:0] final_address;
  logic       final_valid;
  logic       enter_fill;

  // The read is started at the lookup stage before the decision is known,
  // for a hit or a deferred write, to keep the read enable early. The write
  // of the final stage lands at the same edge, so a read of that line is
  // not issued and the line comes from the bypass instead.
  logic [WAYS-1:0] final_hot;
  logic            lookup_read;
  logic            fill_read;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      final_hot[way] = final_valid && (final_address == {2'(way), merge_set});
    end
  end

  assign lookup_read        = merge_candidate && (|(read_way_hot & ~final_hot));
  assign fill_read          = !(final_valid && (final_address == {fill_way, fill_set}));
  assign array_read_address = enter_fill ? {fill_way, fill_set} : {read_way, merge_set};
  assign final_index        = final_address;
  assign update_index       = final_address;
  assign array_write_address = final_address;
  assign fill_enter         = enter_fill;
  assign fill_enter_index   = enter_index;

  // ==========================================================================
  // Merge pipeline
  // ==========================================================================

  if (PASSES == 1) begin : g_line
    logic [LINE_BITS-1:0]        flip_pattern;
    logic [WORDS-1:0]            flip_double;

    // Read stage

    logic                      read_valid;
    logic                      read_fill;
    logic                      read_poison;
    logic                      read_writeback;
    logic                      read_new_line;
    logic [1:0]                read_flip;
    logic [6:0]                read_index;
    logic [LINE_ADDR_BITS-1:0] read_line;
    logic [LINE_BITS-1:0]      read_data;
    logic [NIBBLES-1:0]        read_mask;
    logic [1:0]                read_entry;

    assign enter_fill        = fill_valid;
    assign enter_index       = fill_valid ? {fill_way, fill_set} : {merge_way, merge_set};
    assign fill_lookup_entry = fill_entry;
    assign merge_accept      = !fill_valid;

    assign array_read_enable = fill_valid ? fill_read : 1'b1;
    assign read_stage_valid  = read_valid;
    assign read_stage_index  = read_index;
    assign read_stage_line   = read_line;

    // Matches with the two operations ahead are found here, a cycle before
    // the bypass needs them.
    logic read_after_read;
    logic read_after_final;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid       <= 1'b0;
        read_after_read  <= 1'b0;
        read_after_final <= 1'b0;
      end else begin
        read_valid       <= fill_valid || merge_request;
        read_after_read  <= read_valid && (read_index == enter_index);
        read_after_final <= final_valid && (final_address == enter_index);
      end
    end

    always_ff @(posedge clk) begin
      read_fill      <= fill_valid;
      read_poison    <= fill_valid && fill_poison;
      read_writeback <= !fill_valid && merge_writeback;
      read_new_line  <= !fill_valid && merge_new_line;
      read_flip      <= (fill_valid || merge_writeback) ? 2'b00 : merge_op[1:0];
      read_index     <= enter_index;
      read_line      <= fill_valid ? fill_line : merge_line;
      read_data      <= fill_valid ? fill_data : merge_data;
      read_mask      <= merge_mask;
      read_entry     <= fill_entry;
    end

    // Syndrome and merge stage

    // The line is merged as read; the correction of a single error is applied
    // in the next stage to the bits kept from the old line. This keeps the
    // check bit trees of the read data and of the write data in two cycles.
    logic [WORDS*CHECK_BITS-1:0] syndrome;

    for (genvar word = 0; word < WORDS; word++) begin : g_syndrome
      logic [CHECK_BITS-1:0] recomputed;

      wcb_secded_encode u_encode (
        .data  (data_read[64*word +: 64]),
        .check (recomputed)
      );

      assign syndrome[CHECK_BITS*word +: CHECK_BITS] = recomputed ^ check_read[CHECK_BITS*word +: CHECK_BITS];
    end

    logic                      final_fill;
    logic                      final_writeback;
    logic                      final_behind;
    logic [1:0]                final_flip;
    logic [1:0]                final_entry;
    logic [LINE_ADDR_BITS-1:0] final_line;
    logic [LINE_BITS-1:0]      final_data;
    logic [NIBBLES-1:0]        final_mask;
    logic [NIBBLES-1:0]        final_keep;
    logic [WORDS*CHECK_BITS-1:0] final_syndrome;
    logic [WORDS-1:0]          final_poison;
    logic [WORDS-1:0]          final_written;
    logic [WORDS-1:0]          final_first;
    logic [LINE_BITS-1:0]      view_data;
    logic [WORDS-1:0]          view_poison;

    logic [LINE_BITS-1:0]      bypass_data;
    logic [NIBBLES-1:0]        bypass_mask;
    logic [WORDS-1:0]          bypass_poison;

    logic                      from_final;
    logic                      from_bypass;
    logic                      from_array;
    logic [LINE_BITS-1:0]      old_data;
    logic [NIBBLES-1:0]        old_mask;
    logic [WORDS-1:0]          old_poison;
    logic [NIBBLES-1:0]        select;
    logic [LINE_BITS-1:0]      merged_data;
    logic [WORDS-1:0]          valid_words;
    logic [WORDS-1:0]          written;
    logic [WORDS-1:0]          first;

    // The two writes still in flight when the line was read win over the
    // array. The line one ahead is taken before its correction, which is
    // passed on with its syndrome and applied with this operation.
    assign from_final  = read_after_read;
    assign from_bypass = read_after_final;
    assign from_array  = !read_new_line && !from_final && !from_bypass;

    // The array data arrives last, so it passes a single mux. The data of a
    // new line needs no clearing here, because its old mask is zero.
    logic [LINE_BITS-1:0] ahead_data;

    assign ahead_data = from_final ? (final_data ^ (final_flip[1] ? flip_pattern : '0)) : bypass_data;
    assign old_data   = (from_final || from_bypass) ? ahead_data : data_read;

    always_comb begin
      if (read_new_line) begin
        old_mask   = '0;
        old_poison = '0;
      end else if (from_final) begin
        old_mask   = final_mask;
        old_poison = final_poison | flip_double;
      end else if (from_bypass) begin
        old_mask   = bypass_mask;
        old_poison = bypass_poison;
      end else begin
        old_mask   = mask_read;
        old_poison = '0;
      end
    end

    // A fill writes the nibbles not yet valid; a deferred write changes nothing
    always_comb begin
      if (read_fill) begin
        select = ~old_mask;
      end else if (read_writeback) begin
        select = '0;
      end else begin
        select = read_mask;
      end
    end

    always_comb begin
      for (int nibble = 0; nibble < NIBBLES; nibble++) begin
        if (select[nibble]) begin
          merged_data[4*nibble +: 4] = read_data[4*nibble +: 4];
        end else if (old_mask[nibble]) begin
          merged_data[4*nibble +: 4] = old_data[4*nibble +: 4];
        end else begin
          merged_data[4*nibble +: 4] = 4'h0;
        end
      end
      for (int word = 0; word < WORDS; word++) begin
        valid_words[word] = |old_mask[WORD_NIBBLES*word +: WORD_NIBBLES];
        written[word]     = |select[WORD_NIBBLES*word +: WORD_NIBBLES];
      end
    end

    // A syndrome counts only for words with a valid nibble
    logic [WORDS*CHECK_BITS-1:0] inherited_syndrome;

    always_comb begin
      for (int word = 0; word < WORDS; word++) begin
        if (from_final) begin
          inherited_syndrome[CHECK_BITS*word +: CHECK_BITS] = final_syndrome[CHECK_BITS*word +: CHECK_BITS];
        end else if (from_array && valid_words[word]) begin
          inherited_syndrome[CHECK_BITS*word +: CHECK_BITS] = syndrome[CHECK_BITS*word +: CHECK_BITS];
        end else begin
          inherited_syndrome[CHECK_BITS*word +: CHECK_BITS] = '0;
        end
      end
    end

    // Lowest written word, target of the error injection. Only stores take
    // an injection, and a store writes its own mask, so the search starts
    // from the registered mask and not from the mask array's read data.
    always_comb begin
      first = '0;
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (|read_mask[WORD_NIBBLES*word +: WORD_NIBBLES]) begin
          first = WORDS'(1) << word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        final_valid <= 1'b0;
      end else begin
        final_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      final_fill        <= read_fill;
      final_writeback   <= read_writeback;
      final_behind      <= store_behind;
      final_flip        <= read_flip;
      final_entry       <= read_entry;
      final_address     <= read_index;
      final_line        <= read_line;
      final_data        <= merged_data;
      final_mask        <= old_mask | select;
      final_keep        <= old_mask & ~select & (from_final ? final_keep : '1);
      final_syndrome    <= inherited_syndrome;
      final_poison      <= old_poison | (read_poison ? written : '0);
      final_written     <= written;
      final_first       <= first;
    end

    // Correct, encode and write stage

    logic [LINE_BITS-1:0]        error;
    logic [WORDS-1:0]            uncorrectable;
    logic [LINE_BITS-1:0]        keep_bits;
    logic [LINE_BITS-1:0]        corrected;
    logic [WORDS-1:0]            poison;
    logic [WORDS*CHECK_BITS-1:0] check;

    always_comb begin
      for (int nibble = 0; nibble < NIBBLES; nibble++) begin
        keep_bits[4*nibble +: 4] = {4{final_keep[nibble]}};
      end
    end

    // The merged line is encoded as merged, beside the decode, and the
    // correction adds its change, which touches one bit of a word at most.
    // The encode sits here and not in the merge stage, because the mask
    // array's read data already selects the merge there.
    for (genvar word = 0; word < WORDS; word++) begin : g_correct
      logic [CHECK_BITS-1:0] word_syndrome;
      logic [CHECK_BITS-1:0] merged_check;
      logic                  applied;

      assign word_syndrome = final_syndrome[CHECK_BITS*word +: CHECK_BITS];

      wcb_secded_encode u_encode (
        .data  (final_data[64*word +: 64]),
        .check (merged_check)
      );

      wcb_secded_decode u_decode (
        .syndrome      (word_syndrome),
        .error         (error[64*word +: 64]),
        .uncorrectable (uncorrectable[word])
      );

      assign poison[word]               = final_poison[word] || uncorrectable[word];
      assign corrected[64*word +: 64]   = final_data[64*word +: 64] ^ (error[64*word +: 64] & keep_bits[64*word +: 64]);

      // A corrected data bit changes the Hamming bits by its position and the
      // parity bit by one plus the parity of that position.
      assign applied                    = |(error[64*word +: 64] & keep_bits[64*word +: 64]);
      assign check[CHECK_BITS*word +: CHECK_BITS] = merged_check ^
                                                    (poison[word] ? POISON_SYNDROME : '0) ^
                                                    (applied ? {!(^word_syndrome[6:0]), word_syndrome[6:0]} : '0);
      assign flip_pattern[64*word +: 64] = {62'b0, final_flip[1] && final_first[word], (|final_flip) && final_first[word]};
    end

    // A double flip reads back as a poisoned word, so the line is seen that
    // way from here on, also by a line write taken straight from this stage.
    assign flip_double = final_flip[1] ? final_first : '0;
    assign view_data   = corrected ^ (final_flip[1] ? flip_pattern : '0);
    assign view_poison = poison | flip_double;

    logic younger;
    logic complete;
    logic ready;
    logic defer;

    assign younger     = read_valid && read_after_read;
    assign complete    = &final_mask;
    assign ready       = final_valid && complete && !younger && (final_fill || !final_fill_pending);

    // A store to this line that still waits in the bank is merged into it
    // rather than into a second line: the full line is kept as write pending
    // and sent by that store's merge. A deferred write pass sends the line
    // whatever waits behind it, because a store held up at the queue head
    // must not keep the way from being freed.
    assign defer       = final_behind && !final_closed && !final_writeback;

    assign update_emit       = ready && line_write_slot && !defer;
    assign update_valid      = ready;
    assign update_fill       = final_fill;
    assign update_fill_entry = final_entry;
    assign writeback_done    = final_valid && final_writeback;

    assign line_write_valid  = update_emit;
    assign line_write_line   = final_line;
    assign line_write_data   = view_data;
    assign line_write_error  = |view_poison;

    assign array_write_enable  = final_valid && !final_writeback && !update_emit;
    assign data_write          = corrected ^ flip_pattern;
    assign check_write         = check;
    assign mask_write          = final_mask;

    always_comb begin
      for (int word = 0; word < WORDS; word++) begin
        data_write_mask[64*word +: 64]                  = {64{final_written[word]}};
        check_write_mask[CHECK_BITS*word +: CHECK_BITS] = {CHECK_BITS{final_written[word]}};
      end
    end

    // Line written two cycles back

    always_ff @(posedge clk) begin
      bypass_data   <= view_data;
      bypass_mask   <= final_mask;
      bypass_poison <= view_poison;
    end
  end else begin : g_slice
    // A line takes PASSES cycles in the merge stage. It is read once; the
    // arrays hold their read data until the next read, which waits for the
    // last pass. Fills wait in a queue of their own while the stage is busy.

    // Two or four passes
    localparam int PASS_BITS = PASSES / 2;

    // Fill queue
    logic [LINE_ADDR_BITS-1:0] queued_line  [FILL_ENTRIES];
    logic [LINE_BITS-1:0]      queued_data  [FILL_ENTRIES];
    logic [1:0]                queued_entry [FILL_ENTRIES];
    logic                      queued_poison [FILL_ENTRIES];
    logic [1:0]                queue_head;
    logic [1:0]                queue_tail;
    logic [2:0]                queue_count;
    logic                      stage_free;

    always_ff @(posedge clk) begin
      if (fill_valid) begin
        queued_line[queue_tail]   <= fill_line;
        queued_data[queue_tail]   <= fill_data;
        queued_entry[queue_tail]  <= fill_entry;
        queued_poison[queue_tail] <= fill_poison;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_head  <= '0;
        queue_tail  <= '0;
        queue_count <= '0;
      end else begin
        queue_head  <= queue_head + 2'(enter_fill);
        queue_tail  <= queue_tail + 2'(fill_valid);
        queue_count <= queue_count + 3'(fill_valid) - 3'(enter_fill);
      end
    end

    assign enter_fill        = stage_free && (queue_count != '0);
    assign enter_index       = enter_fill ? {fill_way, fill_set} : {merge_way, merge_set};
    assign fill_lookup_entry = queued_entry[queue_head];
    assign merge_accept      = stage_free && (queue_count == '0);

    // Read stage
    logic                      read_valid;
    logic [PASS_BITS-1:0] read_pass;
    logic                      read_last;
    logic                      read_fill;
    logic                      read_poison;
    logic                      read_writeback;
    logic                      read_new_line;
    logic                      read_previous;
    logic [1:0]                read_flip;
    logic [6:0]                read_index;
    logic [LINE_ADDR_BITS-1:0] read_line;
    logic [LINE_BITS-1:0]      read_data;
    logic [NIBBLES-1:0]        read_mask;
    logic [1:0]                read_entry;
    logic                      enter;

    assign read_last  = read_pass == PASS_BITS'(PASSES - 1);
    assign stage_free = !read_valid || read_last;
    assign enter      = enter_fill || merge_request;

    // A line still being written by the previous operation is taken from it
    assign array_read_enable = enter_fill ? fill_read : (merge_accept && lookup_read);
    assign read_stage_valid  = read_valid;
    assign read_stage_index  = read_index;
    assign read_stage_line   = read_line;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid <= 1'b0;
        read_pass  <= '0;
      end else if (stage_free) begin
        read_valid <= enter;
        read_pass  <= '0;
      end else begin
        read_pass  <= read_pass + 1'b1;
      end
    end

    // The previous operation on the same line is still being written when
    // this one reads, so its corrected line is taken instead.
    always_ff @(posedge clk) begin
      if (stage_free) begin
        read_fill      <= enter_fill;
        read_poison    <= enter_fill && queued_poison[queue_head];
        read_writeback <= !enter_fill && merge_writeback;
        read_new_line  <= !enter_fill && merge_new_line;
        read_previous  <= (read_valid && (read_index == enter_index)) ||
                          (final_valid && (final_address == enter_index));
        read_flip      <= (enter_fill || merge_writeback) ? 2'b00 : merge_op[1:0];
        read_index     <= enter_index;
        read_line      <= enter_fill ? queued_line[queue_head] : merge_line;
        read_data      <= enter_fill ? queued_data[queue_head] : merge_data;
        read_mask      <= merge_mask;
        read_entry     <= fill_lookup_entry;
      end
    end

    // Syndrome and merge stage
    logic [LINE_BITS-1:0]   view_line;
    logic [WORDS-1:0]       view_line_poison;
    logic [NIBBLES-1:0]     view_mask;
    logic [NIBBLES-1:0]     old_mask;
    logic [NIBBLES-1:0]     select;
    logic [WORDS-1:0]       written;
    logic [WORDS-1:0]       first;
    logic [SLICE_BITS-1:0]  raw_slice;
    logic [SLICE_CHECK-1:0] check_slice;
    logic [SLICE_BITS-1:0]  old_slice;
    logic [SLICE_WORDS-1:0] old_poison;
    logic [SLICE_BITS-1:0]  new_slice;
    logic [SLICE_NIBBLES-1:0] old_mask_slice;
    logic [SLICE_NIBBLES-1:0] select_slice;
    logic [SLICE_BITS-1:0]  merged_slice;
    logic [SLICE_CHECK-1:0] syndrome;

    // The old mask is found in the first pass and held for the others,
    // because the first pass of this line already updates view_mask.
    logic [NIBBLES-1:0] first_mask;

    always_ff @(posedge clk) begin
      if (read_pass == '0) begin
        first_mask <= old_mask;
      end
    end

    always_comb begin
      if (read_pass != '0) begin
        old_mask = first_mask;
      end else if (read_new_line) begin
        old_mask = '0;
      end else if (read_previous) begin
        old_mask = view_mask;
      end else begin
        old_mask = mask_read;
      end
      if (read_fill) begin
        select = ~old_mask;
      end else if (read_writeback) begin
        select = '0;
      end else begin
        select = read_mask;
      end
      for (int word = 0; word < WORDS; word++) begin
        written[word] = |select[WORD_NIBBLES*word +: WORD_NIBBLES];
      end
      first = '0;
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (|read_mask[WORD_NIBBLES*word +: WORD_NIBBLES]) begin
          first = WORDS'(1) << word;
        end
      end
    end

    assign raw_slice      = data_read[SLICE_BITS*read_pass +: SLICE_BITS];
    assign check_slice    = check_read[SLICE_CHECK*read_pass +: SLICE_CHECK];
    assign new_slice      = read_data[SLICE_BITS*read_pass +: SLICE_BITS];
    assign old_mask_slice = old_mask[SLICE_NIBBLES*read_pass +: SLICE_NIBBLES];
    assign select_slice   = select[SLICE_NIBBLES*read_pass +: SLICE_NIBBLES];
    assign old_slice      = read_previous ? view_line[SLICE_BITS*read_pass +: SLICE_BITS] : raw_slice;
    assign old_poison     = read_previous ? view_line_poison[SLICE_WORDS*read_pass +: SLICE_WORDS] : '0;

    always_comb begin
      for (int nibble = 0; nibble < SLICE_NIBBLES; nibble++) begin
        if (select_slice[nibble]) begin
          merged_slice[4*nibble +: 4] = new_slice[4*nibble +: 4];
        end else if (old_mask_slice[nibble]) begin
          merged_slice[4*nibble +: 4] = old_slice[4*nibble +: 4];
        end else begin
          merged_slice[4*nibble +: 4] = 4'h0;
        end
      end
    end

    for (genvar word = 0; word < SLICE_WORDS; word++) begin : g_merge
      logic [CHECK_BITS-1:0] recomputed;
      logic                  counted;

      wcb_secded_encode u_syndrome (
        .data  (raw_slice[64*word +: 64]),
        .check (recomputed)
      );

      // A syndrome counts only for words of the array with a valid nibble
      assign counted = !read_new_line && !read_previous && (|old_mask_slice[WORD_NIBBLES*word +: WORD_NIBBLES]);
      assign syndrome[CHECK_BITS*word +: CHECK_BITS] = counted ? (recomputed ^ check_slice[CHECK_BITS*word +: CHECK_BITS]) : '0;
    end

    logic                      final_fill;
    logic                      final_writeback;
    logic                      final_behind;
    logic                      final_last;
    logic [PASS_BITS-1:0] final_pass;
    logic [1:0]                final_flip;
    logic [1:0]                final_entry;
    logic [LINE_ADDR_BITS-1:0] final_line;
    logic [SLICE_BITS-1:0]     final_data;
    logic [NIBBLES-1:0]        final_mask;
    logic [SLICE_NIBBLES-1:0]  final_keep;
    logic [SLICE_CHECK-1:0]    final_syndrome;
    logic [SLICE_WORDS-1:0]    final_poison;
    logic [SLICE_WORDS-1:0]    final_written;
    logic [SLICE_WORDS-1:0]    final_first;

    always_ff @(posedge clk) begin
      if (reset) begin
        final_valid <= 1'b0;
      end else begin
        final_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      final_fill      <= read_fill;
      final_writeback <= read_writeback;
      final_behind    <= store_behind;
      final_last      <= read_last;
      final_pass      <= read_pass;
      final_flip      <= read_flip;
      final_entry     <= read_entry;
      final_address   <= read_index;
      final_line      <= read_line;
      final_data      <= merged_slice;
      final_mask      <= old_mask | select;
      final_keep      <= old_mask_slice & ~select_slice;
      final_syndrome  <= syndrome;
      final_poison    <= old_poison | (read_poison ? written[SLICE_WORDS*read_pass +: SLICE_WORDS] : '0);
      final_written   <= written[SLICE_WORDS*read_pass +: SLICE_WORDS];
      final_first     <= first[SLICE_WORDS*read_pass +: SLICE_WORDS];
    end

    // Correct, encode and write stage
    logic [SLICE_BITS-1:0]  corrected;
    logic [SLICE_BITS-1:0]  flip_pattern;
    logic [SLICE_CHECK-1:0] check;
    logic [SLICE_WORDS-1:0] poison;
    logic [SLICE_BITS-1:0]  view_slice;
    logic [SLICE_WORDS-1:0] view_poison;
    logic [LINE_BITS-1:0]   line_data;
    logic [WORDS-1:0]       line_poison;

    for (genvar word = 0; word < SLICE_WORDS; word++) begin : g_correct
      logic [CHECK_BITS-1:0] word_syndrome;
      logic [CHECK_BITS-1:0] merged_check;
      logic [63:0]           error;
      logic [63:0]           keep_bits;
      logic                  uncorrectable;
      logic                  applied;

      assign word_syndrome = final_syndrome[CHECK_BITS*word +: CHECK_BITS];

      wcb_secded_encode u_encode (
        .data  (final_data[64*word +: 64]),
        .check (merged_check)
      );

      wcb_secded_decode u_decode (
        .syndrome      (word_syndrome),
        .error         (error),
        .uncorrectable (uncorrectable)
      );

      for (genvar nibble = 0; nibble < WORD_NIBBLES; nibble++) begin : g_keep
        assign keep_bits[4*nibble +: 4] = {4{final_keep[WORD_NIBBLES*word + nibble]}};
      end

      assign poison[word]             = final_poison[word] || uncorrectable;
      assign corrected[64*word +: 64] = final_data[64*word +: 64] ^ (error & keep_bits);
      assign applied                  = |(error & keep_bits);
      assign check[CHECK_BITS*word +: CHECK_BITS] = merged_check ^
                                                    (poison[word] ? POISON_SYNDROME : '0) ^
                                                    (applied ? {!(^word_syndrome[6:0]), word_syndrome[6:0]} : '0);
      assign flip_pattern[64*word +: 64] = {62'b0, final_flip[1] && final_first[word], (|final_flip) && final_first[word]};
      assign view_slice[64*word +: 64]   = corrected[64*word +: 64] ^ (final_flip[1] ? flip_pattern[64*word +: 64] : '0);
      assign view_poison[word]           = poison[word] || (final_flip[1] && final_first[word]);
    end

    // Corrected line of the latest operation, built pass by pass
    always_ff @(posedge clk) begin
      if (final_valid) begin
        view_line[SLICE_BITS*final_pass +: SLICE_BITS]         <= view_slice;
        view_line_poison[SLICE_WORDS*final_pass +: SLICE_WORDS] <= view_poison;
      end
      if (final_valid && (final_pass == '0)) begin
        view_mask <= final_mask;
      end
    end

    always_comb begin
      line_data   = view_line;
      line_poison = view_line_poison;
      line_data[SLICE_BITS*(PASSES-1) +: SLICE_BITS]    = view_slice;
      line_poison[SLICE_WORDS*(PASSES-1) +: SLICE_WORDS] = view_poison;
    end

    logic younger;
    logic ready;
    logic defer;

    assign younger = read_valid && (read_index == final_address);
    assign ready   = final_valid && final_last && (&final_mask) && !younger && (final_fill || !final_fill_pending);
    assign defer   = final_behind && !final_closed && !final_writeback;

    assign update_emit       = ready && line_write_slot && !defer;
    assign update_valid      = ready;
    assign update_fill       = final_fill;
    assign update_fill_entry = final_entry;
    assign writeback_done    = final_valid && final_last && final_writeback;

    assign line_write_valid  = update_emit;
    assign line_write_line   = final_line;
    assign line_write_data   = line_data;
    assign line_write_error  = |line_poison;

    assign array_write_enable = final_valid && !final_writeback && !update_emit;
    assign data_write         = {PASSES{corrected ^ flip_pattern}};
    assign check_write        = {PASSES{check}};
    assign mask_write         = final_mask;

    always_comb begin
      data_write_mask  = '0;
      check_write_mask = '0;
      for (int word = 0; word < SLICE_WORDS; word++) begin
        data_write_mask[64*(SLICE_WORDS*final_pass + word) +: 64]                 = {64{final_written[word]}};
        check_write_mask[CHECK_BITS*(SLICE_WORDS*final_pass + word) +: CHECK_BITS] = {CHECK_BITS{final_written[word]}};
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

endmodule
