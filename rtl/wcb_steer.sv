// ============================================================================
// wcb_steer.sv
// Bank select, holding entries, credits and rq stations
// ============================================================================

module wcb_steer
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_valid,
  input  logic [1:0]   port_type,
  input  logic [39:0]  port_addr,
  input  logic [3:0]   port_token,
  input  logic         format_reserved,
  input  logic [511:0] line_data,
  input  logic [127:0] line_mask,
  output logic         port_advance,
  output logic [3:0]   entry_busy_next,

  input  logic         fill_valid,
  input  logic [1:0]   fill_bank,
  input  logic [1:0]   fill_entry,
  input  logic         fill_poison,
  input  logic [31:0]  fill_line,
  input  logic [511:0] fill_data,

  input  logic [1:0]   req_credit_return [2],
  input  logic [1:0]   up_credit_return  [2],

  input  logic         arm_single,
  input  logic         arm_double,
  output logic         inject_taken,
  output logic         store_accepted,
  output logic         bad_request,

  output logic         station_valid     [2],
  output logic         station_hop       [2],
  output logic [2:0]   station_op        [2],
  output logic [31:0]  station_line      [2],
  output logic [5:0]   station_token     [2],
  output logic [511:0] station_data      [2],
  output logic [127:0] station_mask      [2],
  output logic [1:0]   station_up_credit [2]
);

  localparam int INNER [2] = '{1, 2};
  localparam int OUTER [2] = '{0, 3};

  logic         entry_valid   [BANKS];
  logic [2:0]   entry_op      [BANKS];
  logic [31:0]  entry_line    [BANKS];
  logic [3:0]   entry_token   [BANKS];
  logic [511:0] entry_data    [BANKS];
  logic [127:0] entry_mask    [BANKS];

  logic [2:0]   credit        [BANKS];
  logic         credit_spend  [BANKS];
  logic         credit_return [BANKS];
  logic         entry_ready   [BANKS];
  logic         entry_send    [BANKS];
  logic         prefer_outer  [2];

  logic [1:0]   port_bank;
  logic         port_side;
  logic         port_store;
  logic [2:0]   port_op;
  logic         fill_side;
  logic         fill_here     [2];
  logic         entry_here    [2];
  logic         port_send;
  logic         port_to_entry;

  // ==========================================================================
  // Request from the port register
  // ==========================================================================

  assign port_bank  = port_addr[7:6];
  assign port_side  = port_bank[1];
  assign port_store = port_type == L2_OP_STORE;

  // An armed error injection turns the next store into a flip store, and a
  // double arm wins over a single one.
  always_comb begin
    case (port_type)
      L2_OP_LOAD:   port_op = RQ_LOAD;
      L2_OP_ATOMIC: port_op = RQ_ATOMIC;
      L2_OP_FLUSH:  port_op = RQ_FLUSH;
      default: begin
        if (arm_double) begin
          port_op = RQ_STORE_FLIP2;
        end else if (arm_single) begin
          port_op = RQ_STORE_FLIP1;
        end else begin
          port_op = RQ_STORE;
        end
      end
    endcase
  end

  // ==========================================================================
  // Station choice per side
  // ==========================================================================

  // A fill always takes its side's station, because its bank reserved the
  // fill entry and must not wait behind requests. Holding entries go before
  // the port register, and the two entries of a side take turns.
  assign fill_side = fill_bank[1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_ready[b] = entry_valid[b] & (credit[b] != 3'd0);
      entry_send[b]  = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      fill_here[s]  = fill_valid & (fill_side == s[0]);
      entry_here[s] = 1'b0;
      if (!fill_here[s]) begin
        if (entry_ready[INNER[s]] && !(entry_ready[OUTER[s]] && prefer_outer[s])) begin
          entry_send[INNER[s]] = 1'b1;
          entry_here[s]        = 1'b1;
        end else if (entry_ready[OUTER[s]]) begin
          entry_send[OUTER[s]] = 1'b1;
          entry_here[s]        = 1'b1;
        end
      end
    end
  end

  assign port_send     = port_valid
                       & ~format_reserved
                       & ~fill_here[port_side]
                       & ~entry_here[port_side]
                       & ~entry_valid[port_bank]
                       & (credit[port_bank] != 3'd0);
  assign port_to_entry = port_valid
                       & ~format_reserved
                       & ~port_send
                       & (~entry_valid[port_bank] | entry_send[port_bank]);
  assign port_advance  = port_valid & (format_reserved | port_send | port_to_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_outer <= '{1'b0, 1'b0};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (entry_here[s]) begin
          prefer_outer[s] <= entry_send[INNER[s]];
        end
      end
    end
  end

  // ==========================================================================
  // Request credits
  // ==========================================================================

  // The inner bank of a side returns its own credits on bit 0 and repeats
  // the outer bank's on bit 1.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_spend[b]  = entry_send[b] | (port_send & (port_bank == 2'(b)));
      credit_return[b] = req_credit_return[b / 2][(b == 0 || b == 3) ? 1 : 0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '{3'(RQ_DEPTH), 3'(RQ_DEPTH), 3'(RQ_DEPTH), 3'(RQ_DEPTH)};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] - {2'b00, credit_spend[b]} + {2'b00, credit_return[b]};
      end
    end
  end

  // ==========================================================================
  // Holding entries
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_busy_next[b] = (entry_valid[b] & ~entry_send[b])
                         | (port_to_entry & (port_bank == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '{1'b0, 1'b0, 1'b0, 1'b0};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        entry_valid[b] <= entry_busy_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (port_to_entry && port_bank == 2'(b)) begin
        entry_op[b]    <= port_op;
        entry_line[b]  <= port_addr[39:8];
        entry_token[b] <= port_token;
        entry_data[b]  <= line_data;
        entry_mask[b]  <= line_mask;
      end
    end
  end

  // ==========================================================================
  // Stations
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid     <= '{1'b0, 1'b0};
      station_up_credit <= '{2'b00, 2'b00};
    end else begin
      for (int s = 0; s < 2; s++) begin
        station_valid[s]     <= fill_here[s] | entry_here[s] | (port_send & (port_side == s[0]));
        station_up_credit[s] <= up_credit_return[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fill_here[s]) begin
        station_hop[s]   <= ~(fill_bank[1] ^ fill_bank[0]);
        station_op[s]    <= fill_poison ? RQ_FILL_POISON : RQ_FILL;
        station_line[s]  <= fill_line;
        station_token[s] <= {4'b0000, fill_entry};
        station_data[s]  <= fill_data;
        station_mask[s]  <= '0;
      end else if (entry_send[INNER[s]]) begin
        station_hop[s]   <= 1'b0;
        station_op[s]    <= entry_op[INNER[s]];
        station_line[s]  <= entry_line[INNER[s]];
        station_token[s] <= {2'b00, entry_token[INNER[s]]};
        station_data[s]  <= entry_data[INNER[s]];
        station_mask[s]  <= entry_mask[INNER[s]];
      end else if (entry_send[OUTER[s]]) begin
        station_hop[s]   <= 1'b1;
        station_op[s]    <= entry_op[OUTER[s]];
        station_line[s]  <= entry_line[OUTER[s]];
        station_token[s] <= {2'b00, entry_token[OUTER[s]]};
        station_data[s]  <= entry_data[OUTER[s]];
        station_mask[s]  <= entry_mask[OUTER[s]];
      end else if (port_send && port_side == s[0]) begin
        station_hop[s]   <= ~(port_bank[1] ^ port_bank[0]);
        station_op[s]    <= port_op;
        station_line[s]  <= port_addr[39:8];
        station_token[s] <= {2'b00, port_token};
        station_data[s]  <= line_data;
        station_mask[s]  <= line_mask;
      end
    end
  end

  // ==========================================================================
  // Events for the registers
  // ==========================================================================

  assign store_accepted = port_store & (port_send | port_to_entry);
  assign inject_taken   = store_accepted & (arm_single | arm_double);
  assign bad_request    = port_valid & format_reserved;

endmodule
