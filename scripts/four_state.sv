// ============================================================================
// four_state.sv
// Unknown-value check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module wcb_four_state;

  localparam real CLK_PERIOD_NS     = 0.7407;
  localparam real REG_PERIOD_NS     = 4.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  TRAFFIC_CYCLES    = 3000;
  localparam int  LINES             = 24;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [39:0]  scan_out;

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [7:0]   l2_req_type;
  logic [7:0]   l2_req_id;
  logic [39:0]  l2_req_addr;
  logic [63:0]  l2_req_mask;
  logic [511:0] l2_req_data;
  logic         l2_rsp_valid;
  logic [7:0]   l2_rsp_id;
  logic [1:0]   l2_rsp_status;
  logic [511:0] l2_rsp_data;

  logic         mc_req_valid;
  logic         mc_req_ready;
  logic [3:0]   mc_req_type;
  logic [9:0]   mc_req_id;
  logic [39:0]  mc_req_addr;
  logic [63:0]  mc_req_mask;
  logic [511:0] mc_req_data;
  logic         mc_rsp_valid;
  logic [9:0]   mc_rsp_id;
  logic [1:0]   mc_rsp_status;
  logic [511:0] mc_rsp_data;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  wcb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_type   (l2_req_type),
    .l2_req_id     (l2_req_id),
    .l2_req_addr   (l2_req_addr),
    .l2_req_mask   (l2_req_mask),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_status (l2_rsp_status),
    .l2_rsp_data   (l2_rsp_data),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_type   (mc_req_type),
    .mc_req_id     (mc_req_id),
    .mc_req_addr   (mc_req_addr),
    .mc_req_mask   (mc_req_mask),
    .mc_req_data   (mc_req_data),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_id     (mc_rsp_id),
    .mc_rsp_status (mc_rsp_status),
    .mc_rsp_data   (mc_rsp_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(1.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Core outputs and the bank outputs that carry valid or credit, named
  // when unknown
  function automatic string unknown_controls();
    string text;
    text = "";
    if ($isunknown(l2_req_ready))  text = {text, " l2_req_ready"};
    if ($isunknown(l2_rsp_valid))  text = {text, " l2_rsp_valid"};
    if ($isunknown(l2_rsp_status)) text = {text, " l2_rsp_status"};
    if ($isunknown(mc_req_valid))  text = {text, " mc_req_valid"};
    if ($isunknown(mc_req_type))   text = {text, " mc_req_type"};
    text = {text, unknown_bank(0, dut.u_bank0.up_out_valid, dut.u_bank0.rq_out_valid,
                               dut.u_bank0.up_out_req_credit, dut.u_bank0.rq_out_up_credit)};
    text = {text, unknown_bank(1, dut.u_bank1.up_out_valid, dut.u_bank1.rq_out_valid,
                               dut.u_bank1.up_out_req_credit, dut.u_bank1.rq_out_up_credit)};
    text = {text, unknown_bank(2, dut.u_bank2.up_out_valid, dut.u_bank2.rq_out_valid,
                               dut.u_bank2.up_out_req_credit, dut.u_bank2.rq_out_up_credit)};
    text = {text, unknown_bank(3, dut.u_bank3.up_out_valid, dut.u_bank3.rq_out_valid,
                               dut.u_bank3.up_out_req_credit, dut.u_bank3.rq_out_up_credit)};
    return text;
  endfunction

  function automatic string unknown_bank(int bank, logic up_valid, logic rq_valid,
                                         logic [1:0] req_credit, logic [1:0] up_credit);
    string text;
    text = "";
    if ($isunknown(up_valid))   text = {text, $sformatf(" u_bank%0d.up_out_valid", bank)};
    if ($isunknown(rq_valid))   text = {text, $sformatf(" u_bank%0d.rq_out_valid", bank)};
    if ($isunknown(req_credit)) text = {text, $sformatf(" u_bank%0d.up_out_req_credit", bank)};
    if ($isunknown(up_credit))  text = {text, $sformatf(" u_bank%0d.rq_out_up_credit", bank)};
    return text;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A domain is judged from its second rising edge after its reset falls,
  // by which the asynchronous assertion and the first synchronous reset
  // edge have both acted.
  int  core_edges_in_reset = 0;
  int  reg_edges_in_reset  = 0;
  bit  core_judged         = 1'b0;
  bit  reg_judged          = 1'b0;
  int  unknown_cycles      = 0;
  real last_unknown_ns     = -1.0;
  int  checked_cycles      = 0;
  bit  ended               = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_edges_in_reset++;
    if (core_edges_in_reset >= 2) core_judged = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_edges_in_reset++;
    if (reg_edges_in_reset >= 2) reg_judged = 1'b1;
  end

  always @(negedge clk) begin
    string unknown;
    if (core_judged && !ended) begin
      checked_cycles++;
      unknown = unknown_controls();
      if (unknown != "") begin
        unknown_cycles++;
        last_unknown_ns = $realtime;
        if (unknown_cycles <= 10) begin
          $error("four_state: unknown control output at %0.3f ns:%s", $realtime, unknown);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_judged && !ended && $isunknown(reg_ack)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) $error("four_state: reg_ack unknown at %0.3f ns", $realtime);
    end
  end

  // The asynchronous gate of l2_req_ready is judged as soon as rst_n falls
  always @(negedge rst_n) begin
    #(0.01);
    if (core_judged && !ended && l2_req_ready !== 1'b0) begin
      unknown_cycles++;
      $error("four_state: l2_req_ready is %b just after rst_n falls", l2_req_ready);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // L2 slice
  // ==========================================================================

  logic [39:0] lines [LINES];
  int unsigned accepted           = 0;
  bit          traffic_on         = 1'b0;
  bit          l2_req_ready_taken = 1'b0;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  task automatic next_request();
    int          choice;
    logic [39:0] addr;
    addr   = lines[$urandom_range(LINES - 1)] + $urandom_range(63);
    choice = $urandom_range(99);
    l2_req_addr = addr;
    l2_req_id   = 8'($urandom);
    l2_req_mask = {$urandom, $urandom};
    l2_req_data = random_line();
    if (choice < 60) begin
      l2_req_type = {2'($urandom), 3'($urandom_range(4)), 2'd0};
      if (choice < 12) l2_req_mask = '1;
    end else if (choice < 78) begin
      l2_req_type = {6'd0, 2'd1};
    end else if (choice < 88) begin
      l2_req_type = {3'($urandom), 3'd0, 2'd2};
    end else begin
      l2_req_type = {6'd0, 2'd3};
    end
  endtask

  // A request is held until taken and dropped by a core reset
  always @(negedge clk) begin
    if (!rst_n || !traffic_on) begin
      l2_req_valid <= 1'b0;
    end else if (!l2_req_valid || l2_req_ready_taken) begin
      if ($urandom_range(99) < 70) begin
        next_request();
        l2_req_valid <= 1'b1;
      end else begin
        l2_req_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    l2_req_ready_taken <= l2_req_valid && l2_req_ready === 1'b1;
    if (l2_req_valid && l2_req_ready === 1'b1) accepted++;
  end

  // ==========================================================================
  // Controller
  // ==========================================================================

  // Reads and atomics are answered in the order taken, which keeps the order
  // within each line
  logic [9:0] answer_id  [$];
  longint     answer_due [$];
  longint     cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      answer_id.delete();
      answer_due.delete();
    end else if (mc_req_valid === 1'b1 && mc_req_ready && mc_req_type != 4'd0 &&
                 mc_req_type != 4'd1) begin
      answer_id.push_back(mc_req_id);
      answer_due.push_back(cycle + $urandom_range(4, 40));
    end
  end

  always @(negedge clk) begin
    mc_req_ready  <= rst_n && $urandom_range(99) < 80;
    mc_rsp_valid  <= 1'b0;
    mc_rsp_id     <= '0;
    mc_rsp_status <= '0;
    mc_rsp_data   <= '0;
    if (rst_n && answer_id.size() != 0 && answer_due[0] <= cycle) begin
      mc_rsp_valid  <= 1'b1;
      mc_rsp_id     <= answer_id.pop_front();
      mc_rsp_status <= ($urandom_range(99) < 5) ? 2'($urandom_range(1, 3)) : 2'd0;
      mc_rsp_data   <= random_line();
      void'(answer_due.pop_front());
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  bit register_on = 1'b0;

  task automatic register_access(bit write, logic [9:0] addr, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 100 && reg_rst_n) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < 100 && reg_rst_n) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    wait (register_on);
    forever begin
      if (!register_on || !reg_rst_n) begin
        @(negedge reg_clk);
      end else begin
        case ($urandom_range(5))
          0: register_access(1'b1, 10'h003, 32'($urandom_range(3)));
          1: register_access(1'b1, 10'($urandom_range(1, 7)), $urandom);
          default: register_access(1'b0, 10'($urandom_range(8)), '0);
        endcase
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < LINES; i++) begin
      lines[i] = {27'($urandom_range(1, 1 << 20)), 5'($urandom_range(2)), 2'(i % 4), 6'd0};
    end
    l2_req_valid  = 1'b0;
    l2_req_type   = '0;
    l2_req_id     = '0;
    l2_req_addr   = '0;
    l2_req_mask   = '0;
    l2_req_data   = '0;
    mc_req_ready  = 1'b0;
    mc_rsp_valid  = 1'b0;
    mc_rsp_id     = '0;
    mc_rsp_status = '0;
    mc_rsp_data   = '0;

    // Both resets fall from unknown at power-up, on a design whose every
    // register is unknown
    fork
      begin
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(CLK_PERIOD_NS / 4.0);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);

    traffic_on  = 1'b1;
    register_on = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);

    // Each reset again at its minimum length in mid-traffic
    fork
      core_reset();
      begin
        repeat (20) @(negedge reg_clk);
        reg_reset();
      end
    join
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);

    traffic_on = 1'b0;
    repeat (200) @(negedge clk);
    ended = 1'b1;
    $display("four_state: %0d cycles checked, %0d requests taken, %0d with unknown control outputs",
             checked_cycles, accepted, unknown_cycles);
    if (unknown_cycles != 0) $display("four_state: last unknown control output at %0.3f ns", last_unknown_ns);
    if (accepted < 100) $error("four_state: only %0d requests taken", accepted);
    if (unknown_cycles == 0 && accepted >= 100) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20 * TRAFFIC_CYCLES * CLK_PERIOD_NS);
    $error("four_state: watchdog expired");
    $finish;
  end

endmodule
