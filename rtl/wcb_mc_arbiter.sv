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

  output logic [TOKENS-1:0] request_select [WORDS+2],
  input  logic [3:0]   request_type,
  input  logic [39:0]  request_addr,
  input  logic [63:0]  request_mask,
  input  logic [511:0] request_data,
  output logic [3:0]   flush_check_token [2],
  input  logic         flush_check       [2],

  output logic [TOKENS-1:0] flush_release,
  output logic         fill_record       [2],
  output logic [2:0]   fill_record_index [2],
  output logic [31:0]  fill_record_line  [2],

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
  localparam int SLICES      = WORDS + 2;
  localparam int FIELDS      = WORDS;
  localparam int MASK        = WORDS + 1;

  // Queue storage
  logic [QUEUE_DEPTH-1:0] queue_hop   [2];
  logic [1:0]             queue_op    [2][QUEUE_DEPTH];
  logic [31:0]            queue_line  [2][QUEUE_DEPTH];
  logic [3:0]             queue_token [2][QUEUE_DEPTH];
  logic [511:0]           queue_data  [2][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_error [2];

  // Queue state
  logic [2:0]   read_pointer  [2];
  logic [2:0]   write_pointer [2];
  logic [3:0]   count         [2];
  logic         empty         [2];
  logic         first_hop     [2];
  logic [1:0]   first_op      [2];
  logic [3:0]   first_token   [2];
  logic         first_error   [2];
  logic [QUEUE_DEPTH-1:0] head_entry [2];
  logic         prefer_east;

  // Select copies, one per 64-bit slice of mc_req_data, one for type, id
  // and address, and one for the mask
  logic [SLICES-1:0]      empty_copy  [2];
  logic                   prefer_copy [SLICES];
  logic [TOKENS-1:0]      release_row [2][SLICES];
  logic [QUEUE_DEPTH-1:0] data_entry  [2][WORDS];

  // Next queue state for pop = 0 and pop = 1. The candidates are kept as
  // nets, so that the late pop only selects between them at the registers
  // and is not folded back into the pointer arithmetic and the queue read.
  (* keep *) logic [2:0]   next_read     [2][2];
  (* keep *) logic [3:0]   next_count    [2][2];
  (* keep *) logic         next_empty    [2][2];
  logic                    next_from_bus [2][2];
  (* keep *) logic         next_hop      [2][2];
  (* keep *) logic [1:0]   next_op       [2][2];
  (* keep *) logic [3:0]   next_token    [2][2];
  (* keep *) logic         next_error    [2][2];
  (* keep *) logic [QUEUE_DEPTH-1:0] next_head_entry  [2][2];
  (* keep *) logic [QUEUE_DEPTH-1:0] next_data_entry  [2][2];
  (* keep *) logic [TOKENS-1:0]      next_release_row [2][2];

  // Heads and choice
  logic              head_release [2];
  logic              head_hop     [2];
  logic [3:0]        head_token   [2];
  logic              head_flush   [2];
  logic              flush_go     [2];
  logic              first_line   [2];
  logic              first_fill   [2];
  logic [31:0]       side_line    [2];
  logic [1:0]        side_bank    [2];

  logic              candidate    [2][SLICES];
  logic              take_west    [SLICES];
  logic              take_east    [SLICES];
  logic              control_east;
  logic              control_west;
  logic              needs_request;
  logic              request_fire;
  logic              request_free;
  logic              pop          [2];

  // Skid entry behind the request register
  logic              skid_valid;
  logic [3:0]        skid_type;
  logic [9:0]        skid_id;
  logic [39:0]       skid_addr;
  logic [63:0]       skid_mask;
  logic [511:0]      skid_data;

  logic [63:0]       queued_data  [2][WORDS];
  logic [3:0]        side_type    [2];
  logic [9:0]        side_id      [2];
  logic [39:0]       side_addr    [2];
  logic [63:0]       side_mask    [2];
  logic [3:0]        type_next;
  logic [9:0]        id_next;
  logic [39:0]       addr_next;
  logic [63:0]       mask_next;
  logic [511:0]      data_next;

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // Every up message waits in its side's queue for at least one edge. The
  // bank's up_out pins arrive late in the cycle, so no path runs from them
  // through the hold buffer into mc_req.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_release[s] = ~empty[s] & (first_op[s] == UP_RELEASE);
      head_hop[s]     = first_hop[s];
      head_token[s]   = first_token[s];
      head_flush[s]   = head_release[s] & flush_check[s];
      first_line[s]   = ~empty[s] & (first_op[s] == UP_LINE_WRITE);
      first_fill[s]   = ~empty[s] & (first_op[s] == UP_FILL_READ);
    end
  end

  assign flush_check_token = head_token;

  // ==========================================================================
  // Side choice
  // ==========================================================================

  // Each slice decides the side again from its own copies of the queue
  // flags, so the choice fans out to 64 bits at a time.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < 2; s++) begin
        candidate[s][k] = ~empty_copy[s][k];
      end
      take_east[k] = candidate[1][k] & (~candidate[0][k] | prefer_copy[k]);
      take_west[k] = candidate[0][k] & ~take_east[k];
    end
  end

  assign control_east = ~empty[1] & (empty[0] | prefer_east);
  assign control_west = ~empty[0] & ~control_east;

  // A flush release leaves its queue at once whether or not its side is
  // chosen, and costs the slot when it is the chosen head.
  // The queues see only the registered skid state, never mc_req_ready,
  // which arrives 333 ps into the cycle. A request that the controller does
  // not take at once waits in the skid entry. A flush release also waits
  // while the skid entry is full, because the line write of its older stores
  // may still be there, not yet presented on mc_req.
  assign needs_request = (control_west & ~head_flush[0]) | (control_east & ~head_flush[1]);
  assign request_fire  = needs_request & ~skid_valid;
  assign request_free  = ~mc_req_valid | mc_req_ready;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      flush_go[s] = head_flush[s] & ~skid_valid;
      pop[s]      = flush_go[s] | ((s == 0 ? control_west : control_east) & ~skid_valid);
      up_credit_return[s] = {pop[s] & head_hop[s], pop[s] & ~head_hop[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east <= 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        prefer_copy[k] <= 1'b0;
      end
    end else if (pop[0] || pop[1]) begin
      prefer_east <= ~control_east;
      for (int k = 0; k < SLICES; k++) begin
        prefer_copy[k] <= ~control_east;
      end
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Every up message is written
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

  // Next head for both outcomes of the pop
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        next_read[s][p]     = read_pointer[s] + 3'(p);
        next_count[s][p]    = count[s] + {3'b000, up_valid[s]} - 4'(p);
        next_empty[s][p]    = next_count[s][p] == 4'd0;
        next_from_bus[s][p] = up_valid[s] & (write_pointer[s] == next_read[s][p]);
        if (next_from_bus[s][p]) begin
          next_hop[s][p]   = up_hop[s];
          next_op[s][p]    = up_op[s];
          next_token[s][p] = up_token[s][3:0];
          next_error[s][p] = up_error[s];
        end else begin
          next_hop[s][p]   = queue_hop[s][next_read[s][p]];
          next_op[s][p]    = queue_op[s][next_read[s][p]];
          next_token[s][p] = queue_token[s][next_read[s][p]];
          next_error[s][p] = queue_error[s][next_read[s][p]];
        end
        next_head_entry[s][p]  = next_empty[s][p] ? '0 : (QUEUE_DEPTH'(1) << next_read[s][p]);
        next_data_entry[s][p]  = (next_op[s][p] == UP_LINE_WRITE) ? next_head_entry[s][p] : '0;
        next_release_row[s][p] = (!next_empty[s][p] && next_op[s][p] == UP_RELEASE)
                               ? (TOKENS'(1) << next_token[s][p]) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '{3'd0, 3'd0};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (up_valid[s]) begin
          write_pointer[s] <= write_pointer[s] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        read_pointer[s] <= '0;
        count[s]        <= '0;
        empty[s]        <= 1'b1;
        head_entry[s]   <= '0;
        for (int k = 0; k < SLICES; k++) begin
          empty_copy[s][k]  <= 1'b1;
          release_row[s][k] <= '0;
        end
        for (int k = 0; k < WORDS; k++) begin
          data_entry[s][k] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        read_pointer[s] <= next_read[s][pop[s]];
        count[s]        <= next_count[s][pop[s]];
        empty[s]        <= next_empty[s][pop[s]];
        head_entry[s]   <= next_head_entry[s][pop[s]];
        for (int k = 0; k < SLICES; k++) begin
          empty_copy[s][k]  <= next_empty[s][pop[s]];
          release_row[s][k] <= next_release_row[s][pop[s]];
        end
        for (int k = 0; k < WORDS; k++) begin
          data_entry[s][k] <= next_data_entry[s][pop[s]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      first_hop[s]   <= next_hop[s][pop[s]];
      first_op[s]    <= next_op[s][pop[s]];
      first_token[s] <= next_token[s][pop[s]];
      first_error[s] <= next_error[s][pop[s]];
    end
  end

  // ==========================================================================
  // Hold buffer rows
  // ==========================================================================

  // The row of the chosen release, or none, from the registered rows
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      request_select[k] = ({TOKENS{take_west[k]}} & release_row[0][k])
                        | ({TOKENS{take_east[k]}} & release_row[1][k]);
    end
  end

  // ==========================================================================
  // Line writes and fill reads
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_line[s] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        side_line[s] = side_line[s] | (queue_line[s][e] & {32{head_entry[s][e]}});
      end
      side_bank[s] = {s[0], first_hop[s] ^ ~s[0]};
      for (int k = 0; k < WORDS; k++) begin
        queued_data[s][k] = '0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          queued_data[s][k] = queued_data[s][k] | (queue_data[s][e][64*k +: 64] & {64{data_entry[s][k][e]}});
        end
      end
    end
  end

  // Fields of each side's head, zero for a release, whose fields come from
  // the hold buffer, apart from its id.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_type[s] = '0;
      side_id[s]   = '0;
      side_addr[s] = '0;
      side_mask[s] = '0;
      if (head_release[s]) begin
        side_id[s] = {6'b000000, head_token[s]};
      end else if (first_fill[s]) begin
        side_type[s] = MC_FILL_READ;
        side_id[s]   = {1'b1, 5'b00000, side_bank[s], first_token[s][1:0]};
        side_addr[s] = {side_line[s], side_bank[s], 6'b000000};
        side_mask[s] = '1;
      end else if (first_line[s]) begin
        side_type[s] = first_error[s] ? MC_LINE_POISON : MC_LINE_WRITE;
        side_addr[s] = {side_line[s], side_bank[s], 6'b000000};
        side_mask[s] = '1;
      end
    end
  end

  // The fill line is recorded while the fill read waits at its queue head,
  // whether or not it is sent in this cycle. The bank reserves a fill entry
  // only after the entry's previous fill has arrived, so no older line is
  // overwritten.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fill_record[s]       = first_fill[s];
      fill_record_index[s] = {side_bank[s][0], first_token[s][1:0]};
      fill_record_line[s]  = side_line[s];
    end
  end

  // ==========================================================================
  // Flush releases
  // ==========================================================================

  always_comb begin
    flush_release = '0;
    for (int s = 0; s < 2; s++) begin
      if (flush_go[s]) begin
        flush_release[head_token[s]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Controller request register
  // ==========================================================================

  always_comb begin
    type_next = request_type
              | (side_type[0] & {4{take_west[FIELDS]}})
              | (side_type[1] & {4{take_east[FIELDS]}});
    id_next   = (side_id[0] & {10{take_west[FIELDS]}})
              | (side_id[1] & {10{take_east[FIELDS]}});
    addr_next = request_addr
              | (side_addr[0] & {40{take_west[FIELDS]}})
              | (side_addr[1] & {40{take_east[FIELDS]}});
    mask_next = request_mask
              | (side_mask[0] & {64{take_west[MASK]}})
              | (side_mask[1] & {64{take_east[MASK]}});
    for (int k = 0; k < WORDS; k++) begin
      data_next[64*k +: 64] = request_data[64*k +: 64]
                            | (queued_data[0][k] & {64{take_west[k]}})
                            | (queued_data[1][k] & {64{take_east[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (request_free) begin
      mc_req_valid <= skid_valid | request_fire;
      skid_valid   <= 1'b0;
    end else if (request_fire) begin
      skid_valid   <= 1'b1;
    end
  end

  // The payload loads in every free cycle, also when nothing is sent, so
  // its enable depends on the handshake alone.
  always_ff @(posedge clk) begin
    if (request_free) begin
      mc_req_type <= skid_valid ? skid_type : type_next;
      mc_req_id   <= skid_valid ? skid_id   : id_next;
      mc_req_addr <= skid_valid ? skid_addr : addr_next;
      mc_req_mask <= skid_valid ? skid_mask : mask_next;
      mc_req_data <= skid_valid ? skid_data : data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_type <= type_next;
      skid_id   <= id_next;
      skid_addr <= addr_next;
      skid_mask <= mask_next;
      skid_data <= data_next;
    end
  end

  // ==========================================================================
  // Events for the registers
  // ==========================================================================

  // Registered, so the counters see mc_req_ready a cycle after the transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_sent <= 1'b0;
      poison_sent     <= 1'b0;
    end else begin
      line_write_sent <= mc_req_valid & mc_req_ready & (mc_req_type[3:1] == 3'b000);
      poison_sent     <= mc_req_valid & mc_req_ready & (mc_req_type == MC_LINE_POISON);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(count[0] == 4'(QUEUE_DEPTH) && up_valid[0] && !pop[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(count[1] == 4'(QUEUE_DEPTH) && up_valid[1] && !pop[1]));

endmodule
