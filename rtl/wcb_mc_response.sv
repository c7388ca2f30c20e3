// ============================================================================
// wcb_mc_response.sv
// Controller responses to fills and L2 responses
// ============================================================================

module wcb_mc_response
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mc_rsp_valid,
  input  logic [9:0]   mc_rsp_id,
  input  logic [1:0]   mc_rsp_status,
  input  logic [511:0] mc_rsp_data,

  input  logic         fill_record       [2],
  input  logic [2:0]   fill_record_index [2],
  input  logic [31:0]  fill_record_line  [2],
  input  logic [TOKENS-1:0] flush_release,

  output logic [3:0]   response_token,
  input  logic [7:0]   response_id,
  output logic [3:0]   flush_response_token,
  input  logic [7:0]   flush_response_id,

  output logic         fill_valid,
  output logic [1:0]   fill_bank,
  output logic [1:0]   fill_entry,
  output logic         fill_poison,
  output logic [31:0]  fill_line,
  output logic [511:0] fill_data,

  output logic         token_release,
  output logic [3:0]   token_release_index,

  output logic         l2_rsp_valid,
  output logic [7:0]   l2_rsp_id,
  output logic [1:0]   l2_rsp_status,
  output logic [511:0] l2_rsp_data
);

  logic [31:0]       fill_line_table [TOKENS];
  logic [TOKENS-1:0] flush_pending;
  logic [TOKENS-1:0] flush_pending_d;
  logic [3:0]        flush_index;
  logic              load_response;
  logic              flush_response;

  logic              input_valid;
  logic              input_fill;
  logic [3:0]        input_index;
  logic [1:0]        input_status;
  logic [511:0]      input_data;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Every controller response is registered first and without an enable, so
  // the late port timing reaches plain flops only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mc_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_fill   <= mc_rsp_id[9];
    input_index  <= mc_rsp_id[3:0];
    input_status <= mc_rsp_status;
    input_data   <= mc_rsp_data;
  end

  assign load_response  = input_valid & ~input_fill;
  assign response_token = input_index;

  // ==========================================================================
  // Fill lines
  // ==========================================================================

  // The controller returns only the fill id, so the line of each bank's fill
  // entry is kept from its fill read. The west side writes the entries of
  // banks 0 and 1, the east side those of banks 2 and 3.
  always_ff @(posedge clk) begin
    for (int f = 0; f < TOKENS; f++) begin
      if (fill_record[f / 8] && fill_record_index[f / 8] == 3'(f)) begin
        fill_line_table[f] <= fill_record_line[f / 8];
      end
    end
  end

  assign fill_valid = input_valid & input_fill;
  assign fill_bank  = input_index[3:2];
  assign fill_entry = input_index[1:0];
  assign fill_poison = input_status != RSP_OK;
  assign fill_line  = fill_line_table[input_index];
  assign fill_data  = input_data;

  // ==========================================================================
  // Flush responses
  // ==========================================================================

  // A flush response goes out in a cycle without a load or atomic response,
  // since the L2 response port has no ready.
  always_comb begin
    flush_index = '0;
    for (int t = TOKENS - 1; t >= 0; t--) begin
      if (flush_pending[t]) begin
        flush_index = 4'(t);
      end
    end
  end

  assign flush_response       = ~load_response & (|flush_pending);
  assign flush_response_token = flush_index;

  always_comb begin
    flush_pending_d = flush_pending | flush_release;
    if (flush_response) begin
      flush_pending_d[flush_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
    end else begin
      flush_pending <= flush_pending_d;
    end
  end

  // ==========================================================================
  // L2 response register
  // ==========================================================================

  assign token_release       = load_response | flush_response;
  assign token_release_index = load_response ? input_index : flush_index;

  // The id and status are reset so that they are known from reset on, not
  // only from the first response. The data register is left without reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_valid  <= 1'b0;
      l2_rsp_id     <= '0;
      l2_rsp_status <= RSP_OK;
    end else begin
      l2_rsp_valid <= token_release;
      if (load_response) begin
        l2_rsp_id     <= response_id;
        l2_rsp_status <= {input_status[1], input_status[0] & ~input_status[1]};
      end else if (flush_response) begin
        l2_rsp_id     <= flush_response_id;
        l2_rsp_status <= RSP_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_response) begin
      l2_rsp_data <= input_data;
    end else if (flush_response) begin
      l2_rsp_data <= '0;
    end
  end

endmodule
