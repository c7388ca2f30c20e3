// ============================================================================
// wcb_bank.sv
// Bank mutant 12: reset synchronizer of one stage
// ============================================================================

module wcb_bank
  import wcb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  input  logic           rq_in_valid,
  input  logic           rq_in_hop,
  input  logic [2:0]     rq_in_op,
  input  logic [31:0]    rq_in_line,
  input  logic [5:0]     rq_in_token,
  input  logic [511:0]   rq_in_data,
  input  logic [127:0]   rq_in_mask,
  input  logic [1:0]     rq_in_up_credit,

  output logic           rq_out_valid,
  output logic           rq_out_hop,
  output logic [2:0]     rq_out_op,
  output logic [31:0]    rq_out_line,
  output logic [5:0]     rq_out_token,
  output logic [511:0]   rq_out_data,
  output logic [127:0]   rq_out_mask,
  output logic [1:0]     rq_out_up_credit,

  output logic           up_out_valid,
  output logic           up_out_hop,
  output logic [1:0]     up_out_op,
  output logic [31:0]    up_out_line,
  output logic [5:0]     up_out_token,
  output logic [511:0]   up_out_data,
  output logic [1:0]     up_out_req_credit,
  output logic           up_out_error,

  input  logic           up_in_valid,
  input  logic           up_in_hop,
  input  logic [1:0]     up_in_op,
  input  logic [31:0]    up_in_line,
  input  logic [5:0]     up_in_token,
  input  logic [511:0]   up_in_data,
  input  logic [1:0]     up_in_req_credit,
  input  logic           up_in_error
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic sync_rst_n;
  logic reset_n;
  logic reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sync_rst_n <= 1'b0;
    else        sync_rst_n <= 1'b1;
  end

  // In test mode the synchronizer is bypassed, so scan controls the reset
  wcb_reset_mux u_reset_mux (
    .sync_rst_n (sync_rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  assign reset = !reset_n;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Ports and relay
  // ==========================================================================

  logic                      request_valid;
  logic [2:0]                request_op;
  logic [LINE_ADDR_BITS-1:0] request_line;
  logic [TOKEN_BITS-1:0]     request_token;
  logic [LINE_BITS-1:0]      request_data;
  logic [NIBBLES-1:0]        request_mask;
  logic                      request_credit;

  logic                      release_valid;
  logic [3:0]                release_token;
  logic                      release_taken;
  logic                      message_valid;
  logic                      message_fill;
  logic [LINE_ADDR_BITS-1:0] message_line;
  logic [3:0]                message_token;
  logic                      message_space;
  logic                      line_write_valid;
  logic [LINE_ADDR_BITS-1:0] line_write_line;
  logic [LINE_BITS-1:0]      line_write_data;
  logic                      line_write_error;
  logic                      line_write_slot;
  logic                      own_idle;
  logic                      tokens_held;
  logic                      reserve;
  logic                      reserve_final;

  wcb_bank_chain u_chain (
    .clk               (clk),
    .reset             (reset),
    .rq_in_valid       (rq_in_valid),
    .rq_in_hop         (rq_in_hop),
    .rq_in_op          (rq_in_op),
    .rq_in_line        (rq_in_line),
    .rq_in_token       (rq_in_token),
    .rq_in_data        (rq_in_data),
    .rq_in_mask        (rq_in_mask),
    .rq_in_up_credit   (rq_in_up_credit),
    .rq_out_valid      (rq_out_valid),
    .rq_out_hop        (rq_out_hop),
    .rq_out_op         (rq_out_op),
    .rq_out_line       (rq_out_line),
    .rq_out_token      (rq_out_token),
    .rq_out_data       (rq_out_data),
    .rq_out_mask       (rq_out_mask),
    .rq_out_up_credit  (rq_out_up_credit),
    .up_out_valid      (up_out_valid),
    .up_out_hop        (up_out_hop),
    .up_out_op         (up_out_op),
    .up_out_line       (up_out_line),
    .up_out_token      (up_out_token),
    .up_out_data       (up_out_data),
    .up_out_req_credit (up_out_req_credit),
    .up_out_error      (up_out_error),
    .up_in_valid       (up_in_valid),
    .up_in_op          (up_in_op),
    .up_in_line        (up_in_line),
    .up_in_token       (up_in_token),
    .up_in_data        (up_in_data),
    .up_in_req_credit  (up_in_req_credit),
    .up_in_error       (up_in_error),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_line      (request_line),
    .request_token     (request_token),
    .request_data      (request_data),
    .request_mask      (request_mask),
    .request_credit    (request_credit),
    .release_valid     (release_valid),
    .release_token     (release_token),
    .release_taken     (release_taken),
    .message_valid     (message_valid),
    .message_fill      (message_fill),
    .message_line      (message_line),
    .message_token     (message_token),
    .message_space     (message_space),
    .line_write_valid  (line_write_valid),
    .line_write_line   (line_write_line),
    .line_write_data   (line_write_data),
    .line_write_error  (line_write_error),
    .tokens_held       (tokens_held),
    .line_write_slot   (line_write_slot),
    .own_idle          (own_idle),
    .reserve           (reserve),
    .reserve_final     (reserve_final)
  );

  // ==========================================================================
  // Input queue and lookup issue
  // ==========================================================================

  logic                      tag_busy;
  logic                      evict_request;
  logic [SET_BITS-1:0]       evict_set;
  logic                      evict_grant;
  logic [SET_BITS-1:0]       lookup_set;
  logic                      tag_read;
  logic                      lookup_valid;
  logic                      lookup_evict;
  logic                      lookup_parked;
  logic [SET_BITS-1:0]       lookup_set_held;
  logic [2:0]                lookup_op;
  logic [LINE_ADDR_BITS-1:0] lookup_line;
  logic [3:0]                lookup_token;
  logic [LINE_BITS-1:0]      lookup_data;
  logic [NIBBLES-1:0]        lookup_mask;
  logic                      lookup_any;
  logic                      park_valid;
  logic                      park_match;
  logic                      lookup_done;
  logic                      lookup_park;
  logic                      park_wake;
  logic                      read_stage_valid;
  logic [6:0]                read_stage_index;
  logic [LINE_ADDR_BITS-1:0] read_stage_line;
  logic                      store_behind;

  wcb_bank_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .rq_in_valid     (rq_in_valid),
    .rq_in_hop       (rq_in_hop),
    .rq_in_op        (rq_in_op),
    .rq_in_set       (rq_in_line[SET_BITS-1:0]),
    .request_valid   (request_valid),
    .request_op      (request_op),
    .request_line    (request_line),
    .request_token   (request_token),
    .request_data    (request_data),
    .request_mask    (request_mask),
    .request_credit  (request_credit),
    .tag_busy        (tag_busy),
    .evict_request   (evict_request),
    .evict_set       (evict_set),
    .reserve         (reserve),
    .evict_grant     (evict_grant),
    .lookup_set      (lookup_set),
    .tag_read        (tag_read),
    .lookup_valid    (lookup_valid),
    .lookup_evict    (lookup_evict),
    .lookup_parked   (lookup_parked),
    .lookup_set_held (lookup_set_held),
    .lookup_op       (lookup_op),
    .lookup_line     (lookup_line),
    .lookup_token    (lookup_token),
    .lookup_data     (lookup_data),
    .lookup_mask     (lookup_mask),
    .lookup_any      (lookup_any),
    .park_valid      (park_valid),
    .park_match      (park_match),
    .lookup_done     (lookup_done),
    .lookup_park     (lookup_park),
    .park_wake       (park_wake),
    .read_stage_line (read_stage_line),
    .store_behind    (store_behind)
  );

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic [WAYS-1:0]           way_valid;
  logic [WAYS-1:0]           way_hit;
  logic [TAG_BITS-1:0]       way_tag [WAYS];
  logic [2:0]                lru_bits;
  logic                      allocate;
  logic [1:0]                allocate_way;
  logic                      touch;
  logic [1:0]                touch_way;
  logic [WAYS-1:0]           tag_enable;
  logic                      tag_write_enable;
  logic [SET_BITS-1:0]       tag_address;
  logic [TAG_ENTRY_BITS-1:0] tag_write_data;
  logic [TAG_ENTRY_BITS-1:0] tag_read_data [WAYS];

  wcb_tag u_tag (
    .clk              (clk),
    .reset            (reset),
    .tag_read         (tag_read),
    .lookup_set       (lookup_set),
    .tag_busy         (tag_busy),
    .compare_set      (lookup_set_held),
    .compare_tag      (lookup_line[LINE_ADDR_BITS-1:SET_BITS]),
    .way_valid        (way_valid),
    .way_hit          (way_hit),
    .way_tag          (way_tag),
    .lru_bits         (lru_bits),
    .allocate         (allocate),
    .allocate_way     (allocate_way),
    .touch            (touch),
    .touch_way        (touch_way),
    .tag_enable       (tag_enable),
    .tag_write_enable (tag_write_enable),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .tag_read_data    (tag_read_data)
  );

  wcb_sram_tag u_tag0 (
    .clk          (clk),
    .enable       (tag_enable[0]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[0])
  );

  wcb_sram_tag u_tag1 (
    .clk          (clk),
    .enable       (tag_enable[1]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[1])
  );

  wcb_sram_tag u_tag2 (
    .clk          (clk),
    .enable       (tag_enable[2]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[2])
  );

  wcb_sram_tag u_tag3 (
    .clk          (clk),
    .enable       (tag_enable[3]),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[3])
  );

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic                      fill_start;
  logic [1:0]                fill_start_way;
  logic                      fill_available;
  logic [1:0]                fill_entry;
  logic [WAYS-1:0]           victim_candidates;
  logic                      victim_found;
  logic [1:0]                victim_way;
  logic [LINES-1:0]          write_pending;
  logic [1:0]                evict_way;
  logic                      evict_drop;
  logic                      writeback_allowed;
  logic                      fill_valid;
  logic                      merge_accept;
  logic [1:0]                fill_lookup_entry;
  logic                      merge_candidate;
  logic                      merge_request;
  logic                      merge_new_line;
  logic                      merge_writeback;
  logic [1:0]                merge_way;
  logic [1:0]                read_way;
  logic [WAYS-1:0]           read_way_hot;
  logic [LINE_ADDR_BITS-1:0] merge_line;
  logic                      fill_enter;
  logic [6:0]                fill_enter_index;
  logic [6:0]                final_index;
  logic                      final_fill_pending;
  logic                      final_closed;
  logic                      update_valid;
  logic                      update_emit;
  logic                      update_fill;
  logic [1:0]                update_fill_entry;
  logic [6:0]                update_index;
  logic                      writeback_done;

  logic fill_poison;

  assign fill_valid  = request_valid && ((request_op == RQ_FILL) || (request_op == RQ_FILL_POISON));
  assign fill_poison = request_op == RQ_FILL_POISON;

  wcb_tracker u_tracker (
    .clk                (clk),
    .reset              (reset),
    .lookup_valid       (lookup_valid),
    .lookup_evict       (lookup_evict),
    .lookup_parked      (lookup_parked),
    .lookup_set         (lookup_set_held),
    .lookup_op          (lookup_op),
    .lookup_line        (lookup_line),
    .lookup_token       (lookup_token),
    .lookup_any         (lookup_any),
    .park_valid         (park_valid),
    .park_match         (park_match),
    .lookup_done        (lookup_done),
    .lookup_park        (lookup_park),
    .park_wake          (park_wake),
    .way_valid          (way_valid),
    .way_hit            (way_hit),
    .way_tag            (way_tag),
    .allocate           (allocate),
    .allocate_way       (allocate_way),
    .touch              (touch),
    .touch_way          (touch_way),
    .fill_start         (fill_start),
    .fill_start_way     (fill_start_way),
    .fill_available     (fill_available),
    .fill_entry         (fill_entry),
    .victim_candidates  (victim_candidates),
    .victim_found       (victim_found),
    .victim_way         (victim_way),
    .write_pending      (write_pending),
    .evict_way          (evict_way),
    .evict_drop         (evict_drop),
    .writeback_allowed  (writeback_allowed),
    .merge_accept       (merge_accept),
    .merge_candidate    (merge_candidate),
    .merge_request      (merge_request),
    .merge_new_line     (merge_new_line),
    .merge_writeback    (merge_writeback),
    .merge_way          (merge_way),
    .read_way           (read_way),
    .read_way_hot       (read_way_hot),
    .merge_line         (merge_line),
    .fill_enter         (fill_enter),
    .fill_enter_index   (fill_enter_index),
    .read_stage_valid   (read_stage_valid),
    .read_stage_set     (read_stage_index[SET_BITS-1:0]),
    .final_index        (final_index),
    .final_fill_pending (final_fill_pending),
    .final_closed       (final_closed),
    .update_valid       (update_valid),
    .update_emit        (update_emit),
    .update_fill        (update_fill),
    .update_index       (update_index),
    .message_valid      (message_valid),
    .message_fill       (message_fill),
    .message_line       (message_line),
    .message_token      (message_token),
    .message_space      (message_space),
    .release_valid      (release_valid),
    .release_token      (release_token),
    .release_taken      (release_taken),
    .tokens_held        (tokens_held),
    .own_idle           (own_idle)
  );

  // ==========================================================================
  // Fills and deferred line writes
  // ==========================================================================

  logic [SET_BITS-1:0] fill_set;
  logic [1:0]          fill_way;

  wcb_evict u_evict (
    .clk               (clk),
    .reset             (reset),
    .fill_start        (fill_start),
    .fill_start_set    (lookup_set_held),
    .fill_start_way    (fill_start_way),
    .fill_available    (fill_available),
    .fill_entry        (fill_entry),
    .fill_lookup_entry (fill_lookup_entry),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_done         (update_valid && update_fill),
    .fill_done_entry   (update_fill_entry),
    .victim_candidates (victim_candidates),
    .lru_bits          (lru_bits),
    .victim_found      (victim_found),
    .victim_way        (victim_way),
    .write_pending     (write_pending),
    .writeback_allowed (writeback_allowed),
    .line_written      (update_emit),
    .written_index     (update_index),
    .read_index        (read_stage_index),
    .reserve           (reserve),
    .reserve_final     (reserve_final),
    .evict_request     (evict_request),
    .evict_set         (evict_set),
    .evict_grant       (evict_grant),
    .evict_way         (evict_way),
    .evict_finish      (evict_drop || writeback_done)
  );

  // ==========================================================================
  // Merge pipeline
  // ==========================================================================

  logic                        array_read_enable;
  logic [6:0]                  array_read_address;
  logic [LINE_BITS-1:0]        data_read;
  logic [WORDS*CHECK_BITS-1:0] check_read;
  logic [NIBBLES-1:0]          mask_read;
  logic                        array_write_enable;
  logic [6:0]                  array_write_address;
  logic [LINE_BITS-1:0]        data_write;
  logic [LINE_BITS-1:0]        data_write_mask;
  logic [WORDS*CHECK_BITS-1:0] check_write;
  logic [WORDS*CHECK_BITS-1:0] check_write_mask;
  logic [NIBBLES-1:0]          mask_write;

  wcb_merge u_merge (
    .clk                 (clk),
    .reset               (reset),
    .merge_candidate     (merge_candidate),
    .merge_request       (merge_request),
    .merge_new_line      (merge_new_line),
    .merge_writeback     (merge_writeback),
    .merge_way           (merge_way),
    .read_way            (read_way),
    .read_way_hot        (read_way_hot),
    .merge_set           (lookup_set_held),
    .merge_line          (merge_line),
    .merge_op            (lookup_op),
    .merge_data          (lookup_data),
    .merge_mask          (lookup_mask),
    .fill_valid          (fill_valid),
    .fill_line           (request_line),
    .fill_data           (request_data),
    .fill_poison         (fill_poison),
    .fill_entry          (request_token[1:0]),
    .fill_lookup_entry   (fill_lookup_entry),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .merge_accept        (merge_accept),
    .fill_enter          (fill_enter),
    .fill_enter_index    (fill_enter_index),
    .read_stage_valid    (read_stage_valid),
    .read_stage_index    (read_stage_index),
    .read_stage_line     (read_stage_line),
    .store_behind        (store_behind),
    .final_index         (final_index),
    .final_fill_pending  (final_fill_pending),
    .final_closed        (final_closed),
    .update_valid        (update_valid),
    .update_emit         (update_emit),
    .update_fill         (update_fill),
    .update_fill_entry   (update_fill_entry),
    .update_index        (update_index),
    .writeback_done      (writeback_done),
    .line_write_slot     (line_write_slot),
    .line_write_valid    (line_write_valid),
    .line_write_line     (line_write_line),
    .line_write_data     (line_write_data),
    .line_write_error    (line_write_error),
    .array_read_enable   (array_read_enable),
    .array_read_address  (array_read_address),
    .data_read           (data_read),
    .check_read          (check_read),
    .mask_read           (mask_read),
    .array_write_enable  (array_write_enable),
    .array_write_address (array_write_address),
    .data_write          (data_write),
    .data_write_mask     (data_write_mask),
    .check_write         (check_write),
    .check_write_mask    (check_write_mask),
    .mask_write          (mask_write)
  );

  // ==========================================================================
  // Data, check and mask arrays
  // ==========================================================================

  wcb_sram_1r1w u_data0 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[63:0]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[63:0]),
    .write_mask    (data_write_mask[63:0])
  );

  wcb_sram_1r1w u_data1 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[127:64]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[127:64]),
    .write_mask    (data_write_mask[127:64])
  );

  wcb_sram_1r1w u_data2 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[191:128]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[191:128]),
    .write_mask    (data_write_mask[191:128])
  );

  wcb_sram_1r1w u_data3 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[255:192]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[255:192]),
    .write_mask    (data_write_mask[255:192])
  );

  wcb_sram_1r1w u_data4 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[319:256]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[319:256]),
    .write_mask    (data_write_mask[319:256])
  );

  wcb_sram_1r1w u_data5 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[383:320]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[383:320]),
    .write_mask    (data_write_mask[383:320])
  );

  wcb_sram_1r1w u_data6 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[447:384]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[447:384]),
    .write_mask    (data_write_mask[447:384])
  );

  wcb_sram_1r1w u_data7 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (data_read[511:448]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (data_write[511:448]),
    .write_mask    (data_write_mask[511:448])
  );

  wcb_sram_1r1w u_check (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (check_read),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (check_write),
    .write_mask    (check_write_mask)
  );

  wcb_sram_1r1w u_mask0 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (mask_read[63:0]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (mask_write[63:0]),
    .write_mask    ('1)
  );

  wcb_sram_1r1w u_mask1 (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (mask_read[127:64]),
    .write_enable  (array_write_enable),
    .write_address (array_write_address),
    .write_data    (mask_write[127:64]),
    .write_mask    ('1)
  );

endmodule
