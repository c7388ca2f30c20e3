// ============================================================================
// tag_miter.sv
// Tag unit against its mutant, from reset
// ============================================================================

// Both copies start from any state and see reset at their first two edges.
// The inputs obey what the bank proof shows of the bank (bank_reset.sby):
// touch and allocate are 0 in every cycle after an edge that saw reset, and
// reset is seen at two edges at least each time. From the third edge on
// every output must be equal. The units are read on their own first, so
// their array ports arrive here packed.
module tag_miter
  import wcb_pkg::*;
(
  input logic                      clk,
  input logic                      reset,
  input logic                      tag_read,
  input logic [SET_BITS-1:0]       lookup_set,
  input logic [SET_BITS-1:0]       compare_set,
  input logic [TAG_BITS-1:0]       compare_tag,
  input logic [WAYS-1:0]           way_valid,
  input logic                      allocate,
  input logic [1:0]                allocate_way,
  input logic                      touch,
  input logic [1:0]                touch_way,
  input logic [WAYS*TAG_ENTRY_BITS-1:0] tag_read_data
);

  logic                      golden_busy,         mutant_busy;
  logic [WAYS-1:0]           golden_hit,          mutant_hit;
  logic [WAYS*TAG_BITS-1:0]  golden_tag,          mutant_tag;
  logic [2:0]                golden_lru,          mutant_lru;
  logic [WAYS-1:0]           golden_enable,       mutant_enable;
  logic                      golden_write,        mutant_write;
  logic [SET_BITS-1:0]       golden_address,      mutant_address;
  logic [TAG_ENTRY_BITS-1:0] golden_data,         mutant_data;

  tag_golden u_golden (
    .clk              (clk),
    .reset            (reset),
    .tag_read         (tag_read),
    .lookup_set       (lookup_set),
    .tag_busy         (golden_busy),
    .compare_set      (compare_set),
    .compare_tag      (compare_tag),
    .way_valid        (way_valid),
    .way_hit          (golden_hit),
    .way_tag          (golden_tag),
    .lru_bits         (golden_lru),
    .allocate         (allocate),
    .allocate_way     (allocate_way),
    .touch            (touch),
    .touch_way        (touch_way),
    .tag_enable       (golden_enable),
    .tag_write_enable (golden_write),
    .tag_address      (golden_address),
    .tag_write_data   (golden_data),
    .tag_read_data    (tag_read_data)
  );

  tag_mutant u_mutant (
    .clk              (clk),
    .reset            (reset),
    .tag_read         (tag_read),
    .lookup_set       (lookup_set),
    .tag_busy         (mutant_busy),
    .compare_set      (compare_set),
    .compare_tag      (compare_tag),
    .way_valid        (way_valid),
    .way_hit          (mutant_hit),
    .way_tag          (mutant_tag),
    .lru_bits         (mutant_lru),
    .allocate         (allocate),
    .allocate_way     (allocate_way),
    .touch            (touch),
    .touch_way        (touch_way),
    .tag_enable       (mutant_enable),
    .tag_write_enable (mutant_write),
    .tag_address      (mutant_address),
    .tag_write_data   (mutant_data),
    .tag_read_data    (tag_read_data)
  );

  // Reset history
  logic [1:0] edges = '0;
  logic       reset_q;
  logic       reset_qq;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
    reset_q  <= reset;
    reset_qq <= reset_q;
  end

  // Inputs
  always_comb begin
    if (edges < 2'd2) assume (reset);
    if (edges != 2'd0 && reset_q) assume (!touch && !allocate);
    if (edges == 2'd3 && reset_q && !reset) assume (reset_qq);
  end

  // Outputs
  always_comb begin
    if (edges >= 2'd2) begin
      assert (golden_busy == mutant_busy);
      assert (golden_hit == mutant_hit);
      assert (golden_tag == mutant_tag);
      assert (golden_lru == mutant_lru);
      assert (golden_enable == mutant_enable);
      assert (golden_write == mutant_write);
      assert (golden_address == mutant_address);
      assert (golden_data == mutant_data);
    end
  end

endmodule
