// ============================================================================
// tracker_links.sv
// Lookup outputs of the tracker that the merge proof assumes
// ============================================================================

// These hold in every state and for all inputs, so the merge miter may
// take them as assumptions on its free inputs.
module tracker_links (
  input logic       merge_candidate,
  input logic       merge_request,
  input logic       merge_new_line,
  input logic       merge_accept,
  input logic [1:0] merge_way,
  input logic [1:0] read_way,
  input logic [3:0] read_way_hot
);

  always_comb begin
    if (merge_request) begin
      assert (merge_candidate);
      assert (merge_accept);
    end
    if (merge_request && !merge_new_line) begin
      assert (read_way_hot[read_way]);
      assert (merge_way == read_way);
    end
  end

endmodule

bind wcb_tracker tracker_links u_links (
  .merge_candidate (merge_candidate),
  .merge_request   (merge_request),
  .merge_new_line  (merge_new_line),
  .merge_accept    (merge_accept),
  .merge_way       (merge_way),
  .read_way        (read_way),
  .read_way_hot    (read_way_hot)
);
