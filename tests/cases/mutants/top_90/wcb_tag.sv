// ============================================================================
// wcb_tag.sv
// Top mutant 90: buffer_valid without reset
// ============================================================================

module wcb_tag
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Lookup issue
  input  logic                      tag_read,
  input  logic [SET_BITS-1:0]       lookup_set,
  output logic                      tag_busy,

  // Compare at the lookup stage
  input  logic [SET_BITS-1:0]       compare_set,
  input  logic [TAG_BITS-1:0]       compare_tag,
  input  logic [WAYS-1:0]           way_valid,
  output logic [WAYS-1:0]           way_hit,
  output logic [TAG_BITS-1:0]       way_tag [WAYS],
  output logic [2:0]                lru_bits,

  // Allocation and recency
  input  logic                      allocate,
  input  logic [1:0]                allocate_way,
  input  logic                      touch,
  input  logic [1:0]                touch_way,

  // Tag arrays
  output logic [WAYS-1:0]           tag_enable,
  output logic                      tag_write_enable,
  output logic [SET_BITS-1:0]       tag_address,
  output logic [TAG_ENTRY_BITS-1:0] tag_write_data,
  input  logic [TAG_ENTRY_BITS-1:0] tag_read_data [WAYS]
);

  // ==========================================================================
  // Tag write buffer
  // ==========================================================================

  // An allocation is written one cycle later, when the port is free of
  // lookups. A lookup in between compares against the buffer.
  logic                buffer_valid;
  logic [SET_BITS-1:0] buffer_set;
  logic [1:0]          buffer_way;
  logic [TAG_BITS-1:0] buffer_tag;

  always_ff @(posedge clk) begin
    buffer_valid <= allocate;
  end

  // Loaded every cycle; only buffer_valid waits for the decision
  always_ff @(posedge clk) begin
    buffer_set <= compare_set;
    buffer_way <= allocate_way;
    buffer_tag <= compare_tag;
  end

  assign tag_busy = buffer_valid;

  // ==========================================================================
  // Array port
  // ==========================================================================

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_enable[way] = buffer_valid ? (buffer_way == 2'(way)) : tag_read;
    end
  end

  assign tag_write_enable = buffer_valid;
  assign tag_address      = buffer_valid ? buffer_set : lookup_set;
  assign tag_write_data   = TAG_ENTRY_BITS'(buffer_tag);

  // ==========================================================================
  // Compare
  // ==========================================================================

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (buffer_valid && (buffer_set == compare_set) && (buffer_way == 2'(way))) begin
        way_tag[way] = buffer_tag;
      end else begin
        way_tag[way] = tag_read_data[way][TAG_BITS-1:0];
      end
      way_hit[way] = way_valid[way] && (way_tag[way] == compare_tag);
    end
  end

  // ==========================================================================
  // Pseudo-LRU
  // ==========================================================================

  // Bit 0 points at the older pair, bit 1 at the older way of ways 0 and 1,
  // bit 2 at the older way of ways 2 and 3. A touch is applied one cycle
  // late, because it is decided late in the cycle; a lookup in between may
  // see the bits before it.
  logic [2:0]          lru [SETS];
  logic                touch_held;
  logic [SET_BITS-1:0] touch_set;
  logic [1:0]          touch_way_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      touch_held <= 1'b0;
    end else begin
      touch_held <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_set      <= compare_set;
    touch_way_held <= touch_way;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int set = 0; set < SETS; set++) begin
        lru[set] <= '0;
      end
    end else if (touch_held) begin
      lru[touch_set][0] <= !touch_way_held[1];
      if (touch_way_held[1]) begin
        lru[touch_set][2] <= !touch_way_held[0];
      end else begin
        lru[touch_set][1] <= !touch_way_held[0];
      end
    end
  end

  assign lru_bits = lru[compare_set];

endmodule
