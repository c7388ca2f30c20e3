// ============================================================================
// wcb_tb.sv
// Self-checking top-level testbench of wcb_top
// ============================================================================

`timescale 1ns/1ps

module wcb_tb;

  import wcb_ref_model::*;

  localparam real REG_PERIOD_NS         = 4.0;
  localparam int  MIN_CORE_RESET_CYCLES = 32;
  localparam int  MIN_REG_RESET_CYCLES  = 4;

  // Stated load pass-through without contention
  localparam int  PASS_OUTER_CYCLES     = 8;
  localparam int  PASS_INNER_CYCLES     = 6;

  // An access whose request rises this long after rst_n is performed normally
  localparam real SETTLE_NS             = 8 * REG_PERIOD_NS;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string        test_name;
  bit [63:0]    seed;
  real          period_ns    = 0.0;
  real          reg_phase_ns = -1.0;
  random_source random;
  stimulus      stim;
  longint       run_limit_cycles;
  longint       progress_limit;
  bit           finished;
  bit           verbose;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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

  wcb_tb_l2 u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .l2_rsp_data   (l2_rsp_data)
  );

  wcb_tb_mc u_mc (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .mc_rsp_data   (mc_rsp_data)
  );

  wcb_tb_reg #(
    .PERIOD_NS     (REG_PERIOD_NS)
  ) u_reg (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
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

  // Edges are placed at absolute multiples of the half period, so rounding
  // to the time precision never accumulates over a run
  initial begin
    longint half_periods;
    clk = 1'b0;
    half_periods = 0;
    wait (period_ns > 0.0);
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint half_periods;
    reg_clk = 1'b0;
    half_periods = 0;
    wait (period_ns > 0.0 && reg_phase_ns >= 0.0);
    forever begin
      #(reg_phase_ns + half_periods * REG_PERIOD_NS / 2.0 - $realtime);
      reg_clk = ~reg_clk;
      half_periods++;
    end
  end

  // Outputs are sampled a quarter period before each rising clk edge, where
  // they hold the values that the edge takes, whatever the event order at
  // the edge itself (cell models of a netlist included)
  event sample_point;

  initial begin
    longint periods;
    periods = 0;
    wait (period_ns > 0.0);
    forever begin
      #(periods * period_ns + period_ns / 4.0 - $realtime);
      -> sample_point;
      periods++;
    end
  end

  // Distance of a time from the nearest rising reg_clk edge
  function automatic real reg_edge_distance(real time_ns);
    real position;
    position = time_ns - reg_phase_ns;
    position = position - REG_PERIOD_NS * $floor(position / REG_PERIOD_NS);
    return (position < REG_PERIOD_NS / 2.0) ? position : REG_PERIOD_NS - position;
  endfunction

  // ==========================================================================
  // Edge sequencing of the bench models
  // ==========================================================================

  always @(sample_point) begin
    if (board != null) begin
      // A flush token is free once its response is out, so responses are
      // taken before the acceptance that may reuse the token
      u_mc.sample();
      u_l2.sample_response();
      u_l2.sample_request();
      if (!(u_l2.busy() || board.outstanding() != 0 || u_mc.busy() != 0)) begin
        board.last_activity = board.cycle;
      end
      if (u_l2.armed && board.cycle - board.last_activity > progress_limit) begin
        fail($sformatf("no progress for %0d cycles", progress_limit));
        finish_run();
      end
      if (board.cycle > run_limit_cycles) begin
        fail($sformatf("run limit of %0d cycles reached", run_limit_cycles));
        finish_run();
      end
    end
  end

  always @(negedge clk) begin
    if (board != null) begin
      board.cycle++;
      u_l2.drive();
      u_mc.drive();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_reset_fall;
  realtime core_reset_rise;
  longint  reset_release_cycle;

  always @(negedge rst_n) begin
    if (board != null && u_l2.armed) begin
      board.core_reset();
      u_mc.drop_state();
    end
  end

  // Falls at a falling clk edge that is clear of rising reg_clk edges
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    while (reg_edge_distance($realtime) < 0.3) @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_reset_rise     = $realtime;
    reset_release_cycle = board.cycle;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Request helpers
  // ==========================================================================

  function automatic logic [39:0] address(int bank, int set, int tag, int offset);
    return {27'(tag), 5'(set), 2'(bank), 6'(offset)};
  endfunction

  function automatic logic [39:0] line_address(line_addr_t line);
    return {line, 6'd0};
  endfunction

  function automatic void store(logic [2:0] format, logic [39:0] addr, logic [63:0] mask,
                                line_data_t data, bit select = 1'b0);
    emit(stim.store(format, addr, mask, data, select));
  endfunction

  function automatic void store_full(logic [39:0] addr, line_data_t data);
    emit(stim.store(FORMAT_RAW, addr, '1, data, 1'b0));
  endfunction

  function automatic void load(logic [39:0] addr, logic [63:0] mask);
    emit(stim.request({6'd0, OP_LOAD}, addr, mask, '0));
  endfunction

  function automatic void atomic(logic [39:0] addr, logic [63:0] mask, line_data_t data,
                                 logic [2:0] operation);
    emit(stim.request({operation, 3'd0, OP_ATOMIC}, addr, mask, data));
  endfunction

  function automatic void flush(logic [39:0] addr);
    emit(stim.request({6'd0, OP_FLUSH}, addr, '0, '0));
  endfunction

  function automatic logic [63:0] random_mask(int density_percent);
    return stim.random_mask(density_percent);
  endfunction

  function automatic void random_store(logic [39:0] addr);
    emit(stim.random_store(addr));
  endfunction

  function automatic void store_range(logic [39:0] line_base, int first, int last);
    emit(stim.range_store(line_base, first, last));
  endfunction

  function automatic void full_line_store(logic [39:0] base);
    emit(stim.full_line(base));
  endfunction

  line_addr_t  pool [$];
  int          stage_lane = -1;
  l2_request_t staged [4][$];
  int unsigned next_idle  = 0;

  function automatic void emit(l2_request_t request);
    request.idle_before = next_idle;
    next_idle           = 0;
    if (stage_lane < 0) u_l2.queue.push_back(request);
    else staged[stage_lane].push_back(request);
  endfunction

  // The next request leaves at least this many idle cycles after the one before
  function automatic void idle(int unsigned cycles);
    next_idle = cycles;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit quiet();
    return !u_l2.busy() && board.outstanding() == 0 && u_mc.busy() == 0;
  endfunction

  // An idle design with a ready controller keeps l2_req_ready at 1
  task automatic drain(int idle_cycles = 40);
    int idle;
    idle = 0;
    while (idle < idle_cycles) begin
      @(negedge clk);
      if (quiet()) idle++;
      else idle = 0;
    end
    if (rst_n && u_mc.ready_percent == 100 && !l2_req_ready) begin
      fail("l2_req_ready is 0 with the design idle");
    end
  endtask

  task automatic wait_accepted(int unsigned count);
    while (board.requests_accepted < count) @(negedge clk);
  endtask

  // Flushes every line that holds stores not yet written
  task automatic flush_waiting();
    line_addr_t waiting [$];
    board.lines_waiting(waiting);
    foreach (waiting[i]) flush(line_address(waiting[i]));
    drain();
  endtask

  task automatic final_check();
    drain();
    flush_waiting();
    board.check_memory();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // The host runs one access at a time for the test sequence. Checked
  // accesses start once the core has settled after its last reset.
  task automatic host(input bit write, input logic [9:0] addr, input logic [31:0] data,
                      input bit at_once = 1'b0);
    if (u_reg.command_strict) begin
      while (!rst_n || $realtime < core_reset_rise + SETTLE_NS) @(negedge reg_clk);
    end
    u_reg.command_write   = write;
    u_reg.command_addr    = addr;
    u_reg.command_data    = data;
    u_reg.command_at_once = at_once;
    u_reg.command_pending = 1'b1;
    wait (!u_reg.command_pending);
    u_reg.command_strict  = 1'b0;
    u_reg.command_compare = 1'b0;
  endtask

  task automatic register_read(input logic [9:0] addr, output logic [31:0] data);
    u_reg.command_strict = 1'b1;
    host(1'b0, addr, '0);
    data = u_reg.read_data;
  endtask

  task automatic register_write(input logic [9:0] addr, input logic [31:0] data);
    u_reg.command_strict = 1'b1;
    host(1'b1, addr, data);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] expected,
                            input logic [31:0] care, input string name);
    u_reg.command_strict   = 1'b1;
    u_reg.command_compare  = 1'b1;
    u_reg.command_expected = expected;
    u_reg.command_care     = care;
    u_reg.command_name     = name;
    host(1'b0, addr, '0);
  endtask

  // Register accesses near a core reset
  localparam int OUTCOME_LOST      = 0;
  localparam int OUTCOME_PERFORMED = 1;
  localparam int OUTCOME_EITHER    = 2;

  // First rising reg_clk edge after a time
  function automatic real reg_edge_after(real time_ns);
    return reg_phase_ns + REG_PERIOD_NS * ($floor((time_ns - reg_phase_ns) / REG_PERIOD_NS) + 1.0);
  endfunction

  // The front end sees a fall of rst_n at the next rising reg_clk edge, and
  // an access that it completes at that edge was performed before the reset.
  // The core counts as in reset until a point inside SETTLE_NS after rst_n
  // rises, so an access that starts in that window may go either way.
  function automatic int reset_outcome(realtime request_time, realtime ack_time, realtime fall,
                                       realtime rise);
    if (fall < 0.0) return OUTCOME_PERFORMED;
    if (request_time < fall && ack_time < reg_edge_after(fall) + REG_PERIOD_NS / 2.0) begin
      return OUTCOME_PERFORMED;
    end
    if (request_time < rise) return OUTCOME_LOST;
    if (request_time >= rise + SETTLE_NS) return OUTCOME_PERFORMED;
    return OUTCOME_EITHER;
  endfunction

  // A lost access answers 0, and a zero answer in the open window means that
  // a write had no effect
  function automatic void check_reset_answer(int outcome, bit write, logic [31:0] data,
                                             string name);
    if (outcome == OUTCOME_LOST && data !== '0) begin
      fail($sformatf("%s overlapping a core reset returned %08h", name, data));
    end
    if (write || outcome == OUTCOME_LOST) return;
    if (outcome == OUTCOME_PERFORMED && data !== ID_VALUE) begin
      fail($sformatf("%s returned %08h, expected the ID", name, data));
    end
    if (outcome == OUTCOME_EITHER && data !== ID_VALUE && data !== '0) begin
      fail($sformatf("%s just after a core reset returned %08h", name, data));
    end
  endfunction

  // Compares the registers that traffic changes, with the design quiet
  task automatic check_registers();
    expect_reg(10'h000, ID_VALUE, '1, "ID");
    expect_reg(10'h001, board.control, '1, "CONTROL");
    expect_reg(10'h002, {30'd0, board.bad_request_seen, board.poison_seen}, 32'hFFFF_FEFF,
               "STATUS");
    expect_reg(10'h003, {30'd0, board.err_inject}, '1, "ERR_INJECT");
    expect_reg(10'h004, board.poison_count, '1, "POISON_COUNT");
    expect_reg(10'h005, board.bad_request_count, '1, "BAD_REQ_COUNT");
    expect_reg(10'h006, board.store_count, '1, "STORE_COUNT");
    expect_reg(10'h007, board.line_write_count, '1, "LINE_WRITE_COUNT");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic real gbytes_per_s(longint stores, longint cycles);
    if (cycles <= 0) return 0.0;
    return (stores * 64.0) / (cycles * period_ns);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("checked: %0d requests, %0d line writes, %0d fills, %0d loads, %0d atomics, %0d flushes",
             board.requests_accepted, board.line_writes, board.fills_seen, board.loads_checked,
             board.atomics_checked, board.flushes_checked);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    finished         = 1'b0;
    seed             = 64'd1;
    test_name        = "workload";
    run_limit_cycles = 60000;
    progress_limit   = 2000;
    core_reset_fall  = -1.0;
    core_reset_rise  = -1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    trace   = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    stim         = new(seed);
    random       = stim.random;
    board        = new(seed ^ 64'h5EED_0000_0000_0001);
    u_l2.random  = new(seed ^ 64'h12);
    u_mc.random  = new(seed ^ 64'h34);
    u_mc.noise   = new(seed ^ 64'h56);
    reg_phase_ns = 0.5 + random.below(3000) / 1000.0;

    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    $timeformat(-9, 3, " ns", 0);
    $display("wcb_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    // Outputs are judged only once both resets have acted
    repeat (MIN_CORE_RESET_CYCLES + 8) @(negedge clk);
    u_l2.armed  = 1'b1;
    u_mc.armed  = 1'b1;
    u_reg.armed = 1'b1;
    board.core_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise     = $realtime;
    reset_release_cycle = board.cycle;
    wait_cycles(4);

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "reset_core":    test_reset_core();
      "reset_reg":     test_reset_reg();
      "reset_min": begin
        test_reset_min();
        test_reset_sweep();
      end
      "reset_sweep":   test_reset_sweep();
      "ecc": begin
        test_ecc();
        test_poison_sticky();
      end
      "poison_sticky": test_poison_sticky();
      "order":         test_order();
      "deadlock": begin
        test_deadlock();
        test_write_starve();
      end
      "write_starve":  test_write_starve();
      "set_conflict":  test_set_conflict();
      "column":        test_column();
      "fill_race":     test_fill_race();
      "formats_regs":  test_formats_regs();
      "test_mode":     test_test_mode();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic line_addr_t pool_line(int bank, int set, int tag);
    logic [39:0] addr;
    addr = address(bank, set, tag, 0);
    return addr[39:6];
  endfunction

  // Lines over every bank, crowded into a few sets so that ways run out
  function automatic void make_pool(int count, int sets);
    int first_set;
    pool.delete();
    first_set = random.below(32);
    for (int i = 0; i < count; i++) begin
      pool.push_back(pool_line(i % 4, (first_set + (i / 4) % sets) % 32,
                               1 + random.below(1 << 20)));
    end
  endfunction

  function automatic void random_traffic(int count, int store_percent, int load_percent,
                                         int atomic_percent);
    logic [39:0] addr;
    int          choice;
    for (int i = 0; i < count; i++) begin
      addr   = line_address(pool[random.below(pool.size())]) + random.below(64);
      choice = random.below(100);
      if (choice < store_percent) begin
        if (random.chance(15)) store_full(addr, random.bits512());
        else random_store(addr);
      end else if (choice < store_percent + load_percent) begin
        load(addr, random_mask(70));
      end else if (choice < store_percent + load_percent + atomic_percent) begin
        atomic(addr, random_mask(40), random.bits512(), 3'(random.below(8)));
      end else begin
        flush(addr);
      end
    end
  endfunction

  // Partial lines in every way of a fresh set. Taking the last free way
  // starts the fill of one of them, and which one is the design's choice.
  logic [39:0] crowd [$];

  task automatic crowd_set(input int bank);
    logic [39:0] first;
    first = fresh_line(bank);
    crowd.delete();
    for (int i = 0; i < 4; i++) begin
      crowd.push_back(address(bank, int'(first[12:8]), 1 + random.below(1 << 20), 0));
      store(FORMAT_RAW, crowd[i], random_mask(30) | 64'h1, random.bits512());
    end
  endtask

  // Returns the crowded line whose fill read the controller received
  task automatic wait_crowd_fill(input int limit, output logic [39:0] filled);
    filled = '1;
    repeat (limit) begin
      foreach (crowd[i]) begin
        if (u_mc.fill_count.exists(crowd[i][39:6])) begin
          filled = crowd[i];
          return;
        end
      end
      @(negedge clk);
    end
    fail($sformatf("taking the last way of set %0d in bank %0d started no fill",
                   crowd[0][12:8], crowd[0][7:6]));
  endtask

  task automatic wait_fill(input logic [39:0] addr, input int limit);
    repeat (limit) begin
      if (u_mc.fill_count.exists(addr[39:6])) return;
      @(negedge clk);
    end
    fail($sformatf("no fill read for %010h", addr));
  endtask

  // A set of the bank that no earlier part of the run has used
  bit set_used [int];

  function automatic logic [39:0] fresh_line(int bank);
    int set;
    for (int tries = 0; tries < 64; tries++) begin
      set = random.below(32);
      if (!set_used.exists(bank * 32 + set)) break;
    end
    set_used[bank * 32 + set] = 1'b1;
    return address(bank, set, 1 + random.below(1 << 20), 0);
  endfunction

  // Updates the expected registers after a completed write
  task automatic register_write_model(input logic [9:0] addr, input logic [31:0] data);
    register_write(addr, data);
    if (!u_reg.completed) return;
    case (addr)
      10'h001: board.control = {31'd0, data[0]};
      10'h002: begin
        if (data[0]) board.poison_seen = 1'b0;
        if (data[1]) board.bad_request_seen = 1'b0;
      end
      10'h003: board.err_inject = data[1:0];
      10'h004: board.poison_count = 0;
      10'h005: board.bad_request_count = 0;
      10'h006: board.store_count = 0;
      10'h007: board.line_write_count = 0;
      default: ;
    endcase
  endtask

  // ==========================================================================
  // workload: sustained stores over the four banks
  // ==========================================================================

  // One line of the mixed workload: a full line, a line completed in pieces
  // or a line left partial
  function automatic void workload_line(int lane, line_addr_t line);
    logic [39:0] base;
    int          kind;
    int          pieces;
    int          bounds [$];
    int          cut;
    base       = line_address(line);
    kind       = random.below(100);
    stage_lane = lane;
    if (kind < 30) begin
      full_line_store(base);
    end else if (kind < 40) begin
      store(FORMAT_NIBBLE, base, '1, random.bits512());
      store(FORMAT_NIBBLE, base + 32, '1, random.bits512());
    end else if (kind < 85) begin
      pieces = random.range(2, 4);
      bounds.delete();
      bounds.push_back(0);
      while (bounds.size() < pieces) begin
        cut = 16 * random.range(1, 3);
        if (!(cut inside {bounds})) bounds.push_back(cut);
      end
      bounds.sort();
      bounds.push_back(64);
      for (int p = 0; p < pieces; p++) begin
        if (p == pieces - 1 && random.chance(25)) random_store(base);
        store_range(base, bounds[p], bounds[p + 1]);
      end
    end else begin
      random_store(base);
      if (random.chance(50)) random_store(base);
    end
    stage_lane = -1;
  endfunction

  // Stores counted between two acceptance counts of the run
  task automatic measure(int unsigned first, int unsigned last, output real figure);
    while (board.stores_accepted < first) @(negedge clk);
    u_l2.clear_window();
    u_l2.measuring = 1'b1;
    while (board.stores_accepted < last) @(negedge clk);
    u_l2.measuring = 1'b0;
    figure = gbytes_per_s(u_l2.measure_stores, u_l2.measure_cycles);
    $display("%0d stores in %0d cycles, %0d cycles stalled", u_l2.measure_stores,
             u_l2.measure_cycles, u_l2.measure_stalls);
  endtask

  task automatic test_workload();
    localparam int FULL_STORES  = 1600;
    localparam int MIXED_STORES = 2000;
    line_addr_t  region;
    int          next_line [4];
    int          emitted;
    int          lane;
    real         figure;

    // Sustained figure: full lines over the four banks, controller always ready
    u_mc.ready_percent = 100;
    u_mc.set_latency(16, 48);
    region = {20'(random.next32()), 14'd0};
    for (int i = 0; i < FULL_STORES; i++) full_line_store(line_address(region + i));
    measure(300, FULL_STORES - 200, figure);
    $display("FIGURE store_gbytes_per_s %0.2f", figure);
    drain();

    // Mixed formats, partial lines and a controller that is mostly ready.
    // Each bank has a line in progress and the banks take turns, so a bank
    // sees one request in four cycles, as the stated rate assumes.
    u_mc.ready_percent = 95;
    region = region + 14'h2000;
    for (int b = 0; b < 4; b++) next_line[b] = 0;
    emitted = 0;
    lane    = 0;
    while (emitted < MIXED_STORES) begin
      if (staged[lane].size() == 0) begin
        workload_line(lane, region + 4 * next_line[lane] + lane);
        next_line[lane]++;
      end
      u_l2.queue.push_back(staged[lane].pop_front());
      emitted++;
      lane = (lane + 1) % 4;
    end
    for (int b = 0; b < 4; b++) begin
      while (staged[b].size() != 0) u_l2.queue.push_back(staged[b].pop_front());
    end
    measure(FULL_STORES + 300, FULL_STORES + MIXED_STORES - 200, figure);
    $display("mixed workload gbytes_per_s %0.2f", figure);

    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // latency: load pass-through per bank
  // ==========================================================================

  task automatic test_latency();
    longint      latency [4];
    logic [39:0] addr;
    int          stated;

    u_mc.ready_percent = 100;
    u_mc.set_latency(6, 6);
    for (int b = 0; b < 4; b++) latency[b] = 0;

    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 4; b++) begin
        drain(20);
        addr = address(b, random.below(32), 1 + random.below(1 << 20), random.below(64));
        load(addr, random_mask(60));
        drain(4);
        if (board.last_latency_bank != b) fail($sformatf("no load reached the controller from bank %0d", b));
        if (board.last_latency > latency[b]) latency[b] = board.last_latency;
      end
    end
    for (int b = 0; b < 4; b++) begin
      stated = (b == 0 || b == 3) ? PASS_OUTER_CYCLES : PASS_INNER_CYCLES;
      $display("load pass-through bank %0d: %0d cycles (stated %0d)", b, latency[b], stated);
      if (latency[b] > stated) begin
        fail($sformatf("load pass-through of bank %0d is %0d cycles, stated %0d", b, latency[b],
                       stated));
      end
    end
    $display("FIGURE load_pass_cycles %0d", (latency[0] > latency[3]) ? latency[0] : latency[3]);

    // Loads, atomics and flushes behind pending stores
    u_mc.ready_percent = 80;
    u_mc.set_latency(4, 30);
    for (int b = 0; b < 4; b++) begin
      addr = address(b, random.below(32), 1 + random.below(1 << 20), 0);
      random_store(addr);
      load(addr + random.below(64), random_mask(50));
      random_store(addr);
      atomic(addr, random_mask(30), random.bits512(), 3'(random.below(8)));
      random_store(addr);
      flush(addr);
    end
    final_check();
  endtask

  // ==========================================================================
  // reset_core: core reset in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    logic [39:0] held;

    u_mc.ready_percent = 85;
    u_mc.set_latency(10, 60);
    make_pool(32, 4);
    u_l2.gap_percent = 10;

    for (int round = 0; round < 2; round++) begin
      random_traffic(300, 65, 15, 8);
      wait_accepted(board.requests_accepted + 150);

      // Line writes pile up in the second round
      if (round == 1) begin
        u_mc.ready_low_until = board.cycle + 50;
        wait_cycles(40);
      end

      u_l2.drop_queue();
      held = line_address(pool[random.below(pool.size())]);
      fork
        core_reset_pulse(round == 0 ? 40 : MIN_CORE_RESET_CYCLES);
        begin
          // A request waits at the port through the reset
          wait (!rst_n);
          @(negedge clk);
          if (!u_l2.busy()) store_full(held, random.bits512());
        end
        begin
          // A register read that starts inside the reset is answered with zero
          wait (!rst_n);
          host(1'b0, 10'h000, '0);
          if (!u_reg.completed) begin
            fail("register read during core reset did not complete");
          end else begin
            check_reset_answer(reset_outcome(u_reg.request_time, u_reg.ack_edge_time,
                                             core_reset_fall, rst_n ? core_reset_rise : $realtime),
                               1'b0, u_reg.read_data, "register read during a core reset");
          end
        end
      join
      note($sformatf("core reset %0d released", round));

      // The held request goes in once the port is ready
      while (u_l2.busy()) @(negedge clk);
      random_traffic(200, 65, 15, 8);
      drain();
    end
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // reset_reg: register port reset in mid-traffic
  // ==========================================================================

  task automatic test_reset_reg();
    logic [31:0] data;

    u_mc.ready_percent = 90;
    u_mc.set_latency(10, 40);
    make_pool(32, 6);
    u_l2.gap_percent = 40;
    random_traffic(900, 70, 15, 5);
    register_write_model(10'h001, 32'd0);

    for (int round = 0; round < 8; round++) begin
      fork
        begin
          case (round % 4)
            0: host(1'b0, 10'h000, '0);
            1: host(1'b0, 10'h006, '0);
            2: host(1'b1, 10'h001, 32'd0);
            default: host(1'b0, 10'h001, '0);
          endcase
        end
        begin
          repeat (random.range(0, 7)) @(negedge reg_clk);
          reg_reset_pulse(MIN_REG_RESET_CYCLES + random.below(3));
        end
      join

      // First access in the first reg_clk cycle after the reset
      host(1'b0, 10'h000, '0, 1'b1);
      if (!u_reg.completed || u_reg.read_data !== ID_VALUE) begin
        fail($sformatf("first read after reg_rst_n returned %08h", u_reg.read_data));
      end
      expect_reg(10'h001, 32'd0, '1, "CONTROL after reg_rst_n");
      expect_reg(10'h3FF, 32'd0, '1, "unused address after reg_rst_n");
      expect_reg(10'h000, ID_VALUE, '1, "ID after reg_rst_n");
    end

    drain();
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // reset_min: minimum-length resets swept over a register access
  // ==========================================================================

  task automatic test_reset_min();
    bit          write_access;
    real         delay_ns;
    logic [31:0] data;
    bit          acked;
    int          outcome;
    bit          performed;
    bit          control_known;
    logic [31:0] control_after;
    realtime     fall;
    realtime     rise;

    u_mc.ready_percent = 90;
    u_mc.set_latency(4, 20);
    make_pool(16, 4);
    progress_limit = 4000;

    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -2; offset <= 10; offset++) begin
        write_access = random.chance(50);
        random_traffic(4, 80, 10, 5);
        core_reset_fall = -1.0;
        core_reset_rise = -1.0;

        // The access rises three reg_clk cycles after the base edge
        @(negedge reg_clk);
        fork
          begin
            repeat (2) @(negedge reg_clk);
            host(write_access, write_access ? 10'h001 : 10'h000, 32'd0);
          end
          begin
            delay_ns = 12.0 + offset * REG_PERIOD_NS + random.below(3800) / 1000.0;
            #(delay_ns);
            case (variant)
              0: core_reset_pulse(MIN_CORE_RESET_CYCLES);
              1: reg_reset_pulse(MIN_REG_RESET_CYCLES);
              default: fork
                core_reset_pulse(MIN_CORE_RESET_CYCLES);
                reg_reset_pulse(MIN_REG_RESET_CYCLES);
              join
            endcase
          end
        join
        fall = core_reset_fall;
        rise = core_reset_rise;

        // Outcome of the swept access
        acked = u_reg.ack_edge_time >= 0.0;
        if (verbose) begin
          note($sformatf("variant %0d offset %0d: rst_n %0.3f to %0.3f, request %0.3f, ack edge %0.3f, data %08h",
                         variant, offset, fall, rise, u_reg.request_time, u_reg.ack_edge_time,
                         u_reg.read_data));
        end
        if (variant == 0 && !u_reg.completed) fail("register access across a core reset hung");
        control_known = 1'b1;
        control_after = CONTROL_RESET;
        if (acked) begin
          outcome = reset_outcome(u_reg.request_time, u_reg.ack_edge_time, fall, rise);
          check_reset_answer(outcome, write_access, u_reg.read_data,
                             $sformatf("swept access (variant %0d offset %0d)", variant, offset));
          performed = outcome == OUTCOME_EITHER ? u_reg.read_data !== '0
                                                : outcome == OUTCOME_PERFORMED;

          // A core reset after the write takes CONTROL back to its reset value
          if (write_access && performed && (variant == 1 || u_reg.ack_edge_time > rise)) begin
            control_after = 32'd0;
          end
        end else if (variant == 1) begin
          // An abandoned write takes effect completely or not at all
          control_known = !write_access;
        end

        // First access right after the last reset ends
        wait (rst_n && reg_rst_n);
        if (reg_edge_distance($realtime) < 0.5) #(1.0);
        host(1'b0, 10'h000, '0, 1'b1);
        if (!u_reg.completed) begin
          fail("first access after the resets hung");
        end else begin
          check_reset_answer(reset_outcome(u_reg.request_time, u_reg.ack_edge_time, fall, rise),
                             1'b0, u_reg.read_data,
                             $sformatf("first read after the resets (variant %0d)", variant));
        end

        // Exact answers once the core has settled
        if (variant != 1) while ($realtime < rise + SETTLE_NS) @(negedge reg_clk);
        register_read(10'h001, data);
        if (control_known && data !== control_after) begin
          fail($sformatf("CONTROL reads %08h after the swept %s (variant %0d offset %0d), expected %08h",
                         data, write_access ? "write" : "read", variant, offset, control_after));
        end
        if (!control_known && data !== 32'd0 && data !== 32'd1) begin
          fail($sformatf("CONTROL reads %08h after an abandoned write", data));
        end
        register_write(10'h001, 32'd1);
        expect_reg(10'h001, 32'd1, '1, "CONTROL after the resets");
        expect_reg(10'h000, ID_VALUE, '1, "ID after the resets");
      end
    end

    board.control = CONTROL_RESET;
    drain();
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // reset_sweep: core reset starting in every reg_clk cycle of an access
  // ==========================================================================

  // The access rises at a falling reg_clk edge, in the middle of its cycle 0.
  // rst_n falls 1 ns after the rising edge that starts cycle k (or up to one
  // clk period later), and the sweep goes on until rst_n falls after reg_ack
  // has fallen.
  task automatic test_reset_sweep();
    localparam int FIRST_CYCLE = -2;
    localparam int LAST_CYCLE  = 30;
    bit          write_access;
    realtime     start;
    realtime     fall;
    realtime     rise;
    realtime     ack_fall;
    int          fall_cycle;
    int          ack_rise_cycle;
    int          ack_fall_cycle;
    int          outcome;
    int          covered;
    string       access;
    string       result;

    for (int kind = 0; kind < 2; kind++) begin
      write_access = kind == 1;
      access       = "read";
      if (write_access) access = "write";
      covered      = 0;
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        core_reset_fall = -1.0;
        core_reset_rise = -1.0;
        @(negedge reg_clk);
        start = $realtime + 3 * REG_PERIOD_NS - REG_PERIOD_NS / 2.0;
        fork
          begin
            repeat (3) @(negedge reg_clk);
            host(write_access, write_access ? 10'h001 : 10'h000, 32'd0, 1'b1);
          end
          begin
            #(start - $realtime + cycle * REG_PERIOD_NS + 1.0);
            core_reset_pulse(MIN_CORE_RESET_CYCLES);
          end
        join
        fall = core_reset_fall;
        rise = core_reset_rise;

        if (!u_reg.completed) begin
          fail($sformatf("%s with rst_n falling in reg_clk cycle %0d was never acknowledged",
                         access, cycle));
          break;
        end
        ack_fall       = u_reg.drop_edge_time;
        fall_cycle     = int'($floor((fall - start) / REG_PERIOD_NS));
        ack_rise_cycle = int'($floor((u_reg.ack_edge_time - start) / REG_PERIOD_NS + 0.5));
        ack_fall_cycle = int'($floor((ack_fall - start) / REG_PERIOD_NS + 0.5));
        outcome        = reset_outcome(u_reg.request_time, u_reg.ack_edge_time, fall, rise);
        result         = "ended";
        if (outcome == OUTCOME_PERFORMED) result = "completed";
        note($sformatf("reset_sweep %s: rst_n fell in cycle %0d, reg_ack rose at the start of cycle %0d and fell at cycle %0d, reg_rdata %08h, %s",
                       access, fall_cycle, ack_rise_cycle, ack_fall_cycle, u_reg.read_data, result));
        if (fall_cycle != cycle) begin
          fail($sformatf("rst_n fell in reg_clk cycle %0d, meant for cycle %0d", fall_cycle, cycle));
        end else begin
          covered++;
        end
        check_reset_answer(outcome, write_access, u_reg.read_data,
                           $sformatf("%s with rst_n falling in reg_clk cycle %0d", access, cycle));

        // Every register is back at its reset value, and the port works
        expect_reg(10'h001, CONTROL_RESET, '1,
                   $sformatf("CONTROL after rst_n fell in cycle %0d of the %s", cycle, access));
        expect_reg(10'h000, ID_VALUE, '1, "ID after the core reset");
        register_write_model(10'h001, 32'd0);
        expect_reg(10'h001, 32'd0, '1, "CONTROL written after the core reset");
        register_write_model(10'h001, 32'd1);
        expect_reg(10'h001, 32'd1, '1, "CONTROL written back after the core reset");

        if (fall > ack_fall) break;
      end
      note($sformatf("reset_sweep %s: rst_n fell in %0d successive reg_clk cycles from cycle %0d",
                     access, covered, FIRST_CYCLE));
      if (fall <= ack_fall) fail($sformatf("reset_sweep %s: no reset fell after reg_ack fell", access));
    end
    check_registers();
  endtask

  // ==========================================================================
  // ecc: error injection
  // ==========================================================================

  function automatic logic [63:0] byte_range(int first, int last);
    return stim.byte_range(first, last);
  endfunction

  task automatic test_ecc();
    logic [39:0] line [9];
    logic [39:0] addr;
    line_data_t  data;

    u_mc.ready_percent = 100;
    u_mc.set_latency(10, 30);
    for (int i = 0; i < 9; i++) line[i] = address(i % 4, random.below(32), 1 + random.below(1 << 20), 0);

    // Single flip on a partial line, corrected on the fill merge
    register_write_model(10'h003, 32'd1);
    expect_reg(10'h003, 32'd1, '1, "ERR_INJECT armed single");
    store(FORMAT_RAW, line[0], byte_range(16, 24) | byte_range(40, 48), random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after the store");
    flush(line[0]);
    drain();

    // Single flip on a full line
    register_write_model(10'h003, 32'd1);
    store_full(line[1], random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after the store");

    // Double flip on a partial line, poisoned on the fill merge
    register_write_model(10'h003, 32'd2);
    expect_reg(10'h003, 32'd2, '1, "ERR_INJECT armed double");
    store(FORMAT_RAW, line[2], byte_range(8, 16) | byte_range(48, 56), random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after the store");
    flush(line[2]);
    drain();
    check_registers();

    // Double flip, then a store that completes the line
    register_write_model(10'h003, 32'd2);
    store(FORMAT_RAW, line[3], byte_range(0, 8), random.bits512());
    store(FORMAT_RAW, line[3], byte_range(8, 64), random.bits512());
    drain();
    check_registers();

    // A reserved format leaves the arm, a store that writes nothing takes it
    register_write_model(10'h003, 32'd2);
    store(3'd6, line[8], '1, random.bits512());
    drain();
    expect_reg(10'h003, 32'd2, '1, "ERR_INJECT after a reserved format");
    store(FORMAT_TEXEL16, line[8] + 48, 64'hFFF0, random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after a store that writes nothing");
    store(FORMAT_RAW, line[8], byte_range(24, 40), random.bits512());
    flush(line[8]);
    drain();
    check_registers();
    register_write_model(10'h003, 32'd3);
    store(FORMAT_RAW, line[8], '0, random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after a raw store with mask 0");
    store(FORMAT_NIBBLE, line[8] + 4, random_mask(50) | 64'h1, random.bits512());
    flush(line[8]);
    drain();
    check_registers();

    // Double flip on a full line written at once, both arm bits set
    register_write_model(10'h003, 32'd3);
    store_full(line[6], random.bits512());
    drain();
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT after a double and single arm");
    check_registers();

    // A poisoned line reads back with the poisoned status
    load(line[2] + 8, '1);
    load(line[3], byte_range(0, 8));
    drain();
    store_full(line[2], random.bits512());
    load(line[2], '1);
    drain();

    // Failed fills poison the line unless stores completed it first
    u_mc.error_percent = 100;
    u_mc.set_latency(150, 200);
    for (int b = 0; b < 4; b++) begin
      crowd_set(b);
      wait_crowd_fill(100, addr);
      if (b % 2 == 0) store_range(addr, 0, 64);
      foreach (crowd[i]) if (crowd[i] != addr) flush(crowd[i]);
    end
    drain();
    check_registers();

    // Flips in every word of every bank, three single and one double each.
    // The second single flip stores the inverse data of the first, so that a
    // data bit stuck in the array adds to the flip in one of the two.
    u_mc.error_percent = 0;
    u_mc.set_latency(10, 30);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 8; word++) begin
        data = random.bits512();
        for (int kind = 0; kind < 4; kind++) begin
          addr = address(bank, random.below(32), 1 + random.below(1 << 20), 0);
          register_write_model(10'h003, kind == 3 ? 32'd2 : 32'd1);
          store(FORMAT_RAW, addr,
                byte_range(8 * word, 8 * word + 8) | (random_mask(30) & ~byte_range(0, 8 * word)),
                kind == 1 ? ~data : kind == 2 ? random.bits512() : data);
          flush(addr);
          drain();
        end
      end
    end
    check_registers();

    // Controller errors on loads, atomics and fills
    u_mc.error_percent = 100;
    for (int i = 0; i < 12; i++) begin
      load(line[4] + random.below(64), random_mask(50));
      atomic(line[5], random_mask(20), random.bits512(), 3'(random.below(8)));
      random_store(line[7]);
      flush(line[7]);
    end
    drain();
    u_mc.error_percent = 0;

    // Sticky status and counter clear
    register_write_model(10'h002, 32'd0);
    check_registers();
    register_write_model(10'h002, 32'd1);
    register_write_model(10'h004, 32'hFFFF_FFFF);
    check_registers();

    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // poison_sticky: later stores and injections into a poisoned word
  // ==========================================================================

  localparam int SHAPE_WORD  = 0;
  localparam int SHAPE_LOW   = 1;
  localparam int SHAPE_OTHER = 2;

  function automatic string shape_name(int shape);
    case (shape)
      SHAPE_WORD: return "the whole word";
      SHAPE_LOW:  return "the nibble of bits 0 and 1";
      default:    return "another nibble";
    endcase
  endfunction

  // A store into one word of a line: the whole word, its lowest nibble or
  // one of its other nibbles. Bits 3 and 2 of every nibble hold the step,
  // so that no two steps leave the same image even with flipped bits 0 and 1.
  function automatic void word_store(logic [39:0] base, int word, int shape, logic [1:0] step);
    int         nibble;
    line_data_t data;
    data = random.bits512();
    for (int n = 0; n < 128; n++) data[4*n + 2 +: 2] = step;
    if (shape == SHAPE_WORD) begin
      store(FORMAT_RAW, base, byte_range(8 * word, 8 * word + 8), data);
    end else begin
      nibble = 16 * word + (shape == SHAPE_LOW ? 0 : random.range(1, 15));
      store(FORMAT_NIBBLE, base + 40'(nibble / 2), 64'h1, data, nibble[0]);
    end
  endfunction

  // Each sequence names its stores in order: D with a double flip, S with a
  // single flip and P plain. The first store writes the whole word, the
  // later ones the shape of the round. One line per word 0 to 7 takes the
  // sequence, and a flush writes it after a fill read.
  task automatic test_poison_sticky();
    string       sequences [7];
    string       steps;
    string       name;
    logic [39:0] line [8];
    bit          poisoned;
    int          writes;
    logic [3:0]  last_type;
    string       wrong;

    sequences = '{"DS", "DPS", "DDS", "DD", "SD", "SS", "DP"};
    u_mc.ready_percent = 100;
    u_mc.set_latency(10, 30);
    u_mc.keep_log      = 1'b1;
    run_limit_cycles   = 200000;

    foreach (sequences[q]) begin
      steps    = sequences[q];
      poisoned = 1'b0;
      name     = "";
      for (int k = 0; k < steps.len(); k++) begin
        poisoned |= steps[k] == "D";
        name = {name, k == 0 ? "" : ", ",
                steps[k] == "D" ? "double" : steps[k] == "S" ? "single" : "plain store"};
      end
      for (int shape = SHAPE_WORD; shape <= SHAPE_OTHER; shape++) begin
        drain(20);
        u_mc.log.delete();
        register_write_model(10'h002, 32'd1);
        register_write_model(10'h004, 32'd0);
        // Each word meets each bank over the sequences and shapes
        for (int word = 0; word < 8; word++) line[word] = fresh_line((word + q + shape) % 4);

        // The arm is written with no store waiting at the L2 port
        for (int k = 0; k < steps.len(); k++) begin
          for (int word = 0; word < 8; word++) begin
            if (steps[k] != "P") begin
              while (u_l2.busy()) @(negedge clk);
              register_write_model(10'h003, steps[k] == "D" ? 32'd2 : 32'd1);
            end
            word_store(line[word], word, k == 0 ? SHAPE_WORD : shape, 2'(k));
          end
        end
        for (int word = 0; word < 8; word++) flush(line[word]);
        drain();

        wrong = "";
        for (int word = 0; word < 8; word++) begin
          writes    = 0;
          last_type = '0;
          foreach (u_mc.log[i]) begin
            if (u_mc.log[i].line != line[word][39:6] || !(u_mc.log[i].request_type inside {4'd0, 4'd1})) begin
              continue;
            end
            writes++;
            last_type = u_mc.log[i].request_type;
          end
          if (writes != 1 || last_type != {3'd0, poisoned}) wrong = {wrong, $sformatf(" %0d", word)};
        end
        if (wrong != "") begin
          fail($sformatf("%s, later stores to %s: line write not once with type %0d in words%s",
                         name, shape_name(shape), poisoned, wrong));
        end
        expect_reg(10'h004, poisoned ? 32'd8 : 32'd0, '1,
                   $sformatf("POISON_COUNT after 8 lines of %s", name));
        expect_reg(10'h002, {31'd0, poisoned}, 32'h1,
                   $sformatf("STATUS.poison_seen after 8 lines of %s", name));
      end
    end
    u_mc.keep_log = 1'b0;
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // order: DR-01 and the release order
  // ==========================================================================

  task automatic test_order();
    logic [39:0] addr;
    int          atomic_at;
    int          write_at;

    u_mc.ready_percent = 80;
    u_mc.set_latency(5, 60);

    // S1, atomic or load, S2 on one line
    for (int variant = 0; variant < 8; variant++) begin
      if (variant < 4) begin
        addr = fresh_line(variant);
        store(FORMAT_RAW, addr, random_mask(50) | 64'h1, random.bits512());
      end else begin
        // The line waits for its fill when the atomic or load arrives
        u_mc.fill_latency_min = 150;
        u_mc.fill_latency_max = 200;
        crowd_set(variant % 4);
        wait_crowd_fill(200, addr);
      end
      if (variant % 2 == 0) atomic(addr, random_mask(50), random.bits512(), 3'(random.below(8)));
      else load(addr, random_mask(80));
      store(FORMAT_RAW, addr, random_mask(50), random.bits512());
      random_store(addr);
      if (variant % 2 == 0) atomic(addr, random_mask(50), random.bits512(), 3'(random.below(8)));
      else load(addr, random_mask(80));
      drain();
      u_mc.set_latency(5, 60);
    end

    // An atomic released at once, then a full line, while the controller waits
    u_mc.keep_log = 1'b1;
    for (int round = 0; round < 4; round++) begin
      drain();
      addr = address(round, random.below(32), 1 + random.below(1 << 20), 0);
      u_mc.log.delete();
      u_mc.ready_low_until = board.cycle + 30;
      atomic(addr, random_mask(50) | 64'h1, random.bits512(), 3'(random.below(8)));
      store_full(addr, random.bits512());
      drain();
      atomic_at = -1;
      write_at  = -1;
      foreach (u_mc.log[i]) begin
        if (u_mc.log[i].line != addr[39:6]) continue;
        if (u_mc.log[i].request_type[3] && atomic_at < 0) atomic_at = i;
        if (u_mc.log[i].request_type == 4'd0 && write_at < 0) write_at = i;
      end
      if (atomic_at < 0 || write_at < 0 || write_at < atomic_at) begin
        fail($sformatf("controller saw the line write of %010h before the older atomic", addr));
      end
    end
    u_mc.keep_log = 1'b0;

    write_meets_lookup();
    parked_store_order();

    // Mixed traffic on a few crowded lines
    u_mc.ready_percent = 70;
    u_mc.set_latency(4, 80);
    make_pool(12, 2);
    u_l2.gap_percent = 20;
    random_traffic(1500, 55, 15, 10);
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // Protocol model counterexamples
  // ==========================================================================

  // Outer banks 0 and 3, inner banks 1 and 2
  function automatic int sweep_bank(int gap, int inner);
    return inner != 0 ? 1 + gap % 2 : 3 * (gap % 2);
  endfunction

  function automatic line_data_t byte_data(logic [7:0] value);
    line_data_t data;
    data       = random.bits512();
    data[7:0]  = value;
    return data;
  endfunction

  // Answered loads of one line, oldest first
  function automatic void loads_of(logic [39:0] addr, ref request_record found[$]);
    found.delete();
    foreach (board.finished[i]) begin
      if (board.finished[i].line == addr[39:6] && board.finished[i].op == OP_LOAD) begin
        found.push_back(board.finished[i]);
      end
    end
    found.sort(r) with (r.seq);
  endfunction

  // MF-1: a full-line store and a load of its line, the load reaching the
  // bank as the line write frees the way
  task automatic write_meets_lookup();
    logic [39:0]   addr;
    line_data_t    data;
    int            writes;
    int            fills;
    int            load_at;
    request_record found [$];

    u_mc.ready_percent  = 100;
    u_mc.set_latency(8, 20);
    u_mc.keep_log       = 1'b1;
    board.keep_finished = 1'b1;
    for (int gap = 0; gap <= 8; gap++) begin
      for (int inner = 0; inner < 2; inner++) begin
        drain(20);
        u_mc.log.delete();
        board.finished.delete();
        addr = fresh_line(sweep_bank(gap, inner));
        data = random.bits512();
        store(FORMAT_RAW, addr, '1, data);
        idle(gap);
        load(addr, '1);
        drain();

        writes  = 0;
        fills   = 0;
        load_at = -1;
        foreach (u_mc.log[i]) begin
          if (u_mc.log[i].line != addr[39:6]) continue;
          if (u_mc.log[i].request_type == 4'd2) fills++;
          if (u_mc.log[i].request_type == 4'd3 && load_at < 0) load_at = i;
          if (u_mc.log[i].request_type inside {4'd0, 4'd1} && load_at < 0) writes++;
        end
        if (load_at < 0 || writes != 1 || fills != 0) begin
          fail($sformatf("MF-1 gap %0d: %0d line writes and %0d fill reads of %010h before its load read",
                         gap, writes, fills, addr));
        end
        loads_of(addr, found);
        if (found.size() != 1 || found[0].answer_data !== data) begin
          fail($sformatf("MF-1 gap %0d: load of %010h does not return the stored line", gap, addr));
        end
      end
    end
    u_mc.keep_log       = 1'b0;
    board.keep_finished = 1'b0;
  endtask

  // MF-2: two stores complete a line and a third rewrites its high half,
  // then a flush. A second line write is allowed only when the third store
  // reaches the bank after the first line write has left it, taken as: a load
  // accepted with the third store would reach the controller, at the stated
  // pass-through, no earlier than that line write.
  task automatic last_merge_sends();
    logic [39:0]  addr;
    l2_request_t  stores [3];
    line_data_t   expected;
    line_data_t   image;
    nibble_mask_t nibbles;
    int unsigned  first;
    longint       third_at;
    longint       first_write_at;
    int           writes;
    int           pass_through;
    line_data_t   last_data;

    u_mc.ready_percent = 100;
    u_mc.set_latency(8, 20);
    u_mc.keep_log      = 1'b1;
    for (int gap = 0; gap <= 8; gap++) begin
      for (int inner = 0; inner < 2; inner++) begin
        drain(20);
        u_mc.log.delete();
        addr         = fresh_line(sweep_bank(gap, inner));
        pass_through = inner != 0 ? PASS_INNER_CYCLES : PASS_OUTER_CYCLES;
        if (random.chance(50)) stores[0] = stim.store(FORMAT_NIBBLE, addr, '1, random.bits512(), 1'b0);
        else stores[0] = stim.store(FORMAT_RAW, addr, byte_range(0, 32), random.bits512(), 1'b0);
        for (int k = 1; k < 3; k++) begin
          if (random.chance(50)) stores[k] = stim.store(FORMAT_NIBBLE, addr + 32, '1, random.bits512(), 1'b0);
          else stores[k] = stim.store(FORMAT_RAW, addr, byte_range(32, 64), random.bits512(), 1'b0);
        end
        expected = '0;
        foreach (stores[k]) begin
          void'(line_ops::format_store(stores[k].request_type, stores[k].addr, stores[k].mask,
                                       stores[k].data, image, nibbles));
          expected = line_ops::merge_line(expected, image, nibbles);
        end

        first = board.requests_accepted;
        foreach (stores[k]) begin
          if (k > 0) idle(gap);
          emit(stores[k]);
        end
        idle(gap);
        flush(addr);
        wait_accepted(first + 3);
        third_at = u_l2.last_accept_cycle;
        drain();

        writes         = 0;
        first_write_at = -1;
        foreach (u_mc.log[i]) begin
          if (u_mc.log[i].line != addr[39:6] || !(u_mc.log[i].request_type inside {4'd0, 4'd1})) begin
            continue;
          end
          if (first_write_at < 0) first_write_at = u_mc.log[i].cycle;
          last_data = u_mc.log[i].data;
          writes++;
        end
        if (writes == 0 || writes > 2 || (writes == 2 && third_at + pass_through < first_write_at)) begin
          fail($sformatf("MF-2 gap %0d: %0d line writes of %010h, third store at cycle %0d, first write at %0d",
                         gap, writes, addr, third_at, first_write_at));
        end else if (last_data !== expected) begin
          fail($sformatf("MF-2 gap %0d: last line write of %010h lacks the third store:%s", gap, addr,
                         line_ops::line_difference(last_data, expected)));
        end
      end
    end
    u_mc.keep_log = 1'b0;
  endtask

  // Two lines of one low or high set, each completed by two stores at a gap
  // and interleaved with the other, are written once and without a fill read
  task automatic pieces_complete();
    logic [39:0] addr [2];
    int          set;
    int          cut  [2];
    int          writes;
    int          fills;

    u_mc.ready_percent = 100;
    u_mc.set_latency(8, 20);
    u_mc.keep_log      = 1'b1;
    for (int gap = 0; gap <= 8; gap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        drain(20);
        u_mc.log.delete();
        for (int tries = 0; tries < 32; tries++) begin
          set = 16 * ((gap + bank + tries) % 2) + random.below(16);
          if (!set_used.exists(bank * 32 + set)) break;
        end
        set_used[bank * 32 + set] = 1'b1;
        for (int k = 0; k < 2; k++) begin
          addr[k] = address(bank, set, 1 + random.below(1 << 20), 0);
          cut[k]  = 8 * random.range(1, 7);
        end
        store_range(addr[0], 0, cut[0]);
        idle(gap);
        store_range(addr[1], 0, cut[1]);
        idle(gap);
        store_range(addr[0], cut[0], 64);
        idle(gap);
        store_range(addr[1], cut[1], 64);
        drain();

        for (int k = 0; k < 2; k++) begin
          writes = 0;
          fills  = 0;
          foreach (u_mc.log[i]) begin
            if (u_mc.log[i].line != addr[k][39:6]) continue;
            if (u_mc.log[i].request_type == 4'd2) fills++;
            if (u_mc.log[i].request_type inside {4'd0, 4'd1}) writes++;
          end
          if (writes != 1 || fills != 0) begin
            fail($sformatf("line %010h completed by two stores %0d cycles apart: %0d line writes, %0d fill reads",
                           addr[k], gap, writes, fills));
          end
        end
      end
    end
    u_mc.keep_log = 1'b0;
  endtask

  // MF-3: with the up credits used up, a load closes X, a store to X parks
  // and a second store to X must not overtake it
  task automatic parked_store_order();
    logic [39:0]   addr;
    line_data_t    old_line;
    int unsigned   first;
    int            bank;
    int            fillers;
    longint        limit;
    request_record found [$];

    u_mc.ready_percent  = 100;
    u_mc.set_latency(8, 20);
    board.keep_finished = 1'b1;
    for (int gap = 0; gap <= 8; gap++) begin
      for (int inner = 0; inner < 2; inner++) begin
        for (int round = 0; round < 3; round++) begin
          drain(20);
          board.finished.delete();
          bank     = sweep_bank(gap, inner);
          fillers  = round == 0 ? 0 : 3 + 2 * round;
          addr     = fresh_line(bank);
          old_line = board.memory.read(addr[39:6]);

          // Loads of other lines of the bank take its up credits
          u_mc.ready_low_until = board.cycle + 100000;
          first = board.requests_accepted;
          for (int i = 0; i < fillers; i++) load(fresh_line(bank) + random.below(64), random_mask(60));
          load(addr, '1);
          idle(gap);
          store(FORMAT_RAW, addr, 64'h1, byte_data(8'hAA));
          idle(gap);
          store(FORMAT_RAW, addr, 64'h1, byte_data(8'hBB));
          idle(gap);
          load(addr, '1);

          // The port may stop taking requests while the controller waits
          limit = board.cycle + 80;
          while (board.requests_accepted < first + fillers + 4 && board.cycle < limit) @(negedge clk);
          wait_cycles(16);
          u_mc.ready_low_until = 0;
          flush(addr);
          drain();

          loads_of(addr, found);
          if (found.size() != 2) begin
            fail($sformatf("MF-3 gap %0d: %0d loads of %010h answered", gap, found.size(), addr));
          end else if (found[0].answer_data[7:0] !== old_line[7:0] ||
                       found[1].answer_data[7:0] !== 8'hBB) begin
            fail($sformatf("MF-3 gap %0d: loads of %010h return byte 0 as %02h and %02h, expected %02h and bb",
                           gap, addr, found[0].answer_data[7:0], found[1].answer_data[7:0],
                           old_line[7:0]));
          end
          if (board.memory.read(addr[39:6]) [7:0] !== 8'hBB) begin
            fail($sformatf("MF-3 gap %0d: memory byte 0 of %010h is %02h after the flush", gap, addr,
                           board.memory.read(addr[39:6]) [7:0]));
          end
        end
      end
    end
    board.keep_finished = 1'b0;
  endtask

  // ==========================================================================
  // deadlock: DR-02
  // ==========================================================================

  task automatic test_deadlock();
    logic [39:0] line [6];
    longint      start;
    int          set;
    int          bank;

    u_mc.ready_percent = 100;
    progress_limit = 1000;
    victim_choice();
    final_check();
    held_victim();
    final_check();

    // Each bank twice, so that a fill entry that is not freed shows
    for (int round = 0; round < 8; round++) begin
      bank = round % 4;
      line[0] = fresh_line(bank);
      set     = int'(line[0][12:8]);
      u_mc.set_latency(300, 320);
      for (int i = 1; i < 6; i++) line[i] = address(bank, set, 1 + random.below(1 << 20), 0);
      start = board.cycle;

      // Four partial lines of one set, each closed by a load
      for (int i = 0; i < 4; i++) store(FORMAT_RAW, line[i], random_mask(40) & ~64'h1, random.bits512());
      for (int i = 0; i < 4; i++) load(line[i] + random.below(64), random_mask(70));

      // A fifth store parks, a sixth waits, the rest take the credits
      store(FORMAT_RAW, line[4], random_mask(40), random.bits512());
      store(FORMAT_RAW, line[5], random_mask(40), random.bits512());
      for (int i = 0; i < 8; i++) begin
        random_store(address(bank, (set + 1 + i) % 32, 1 + random.below(1 << 20), 0));
        set_used[bank * 32 + (set + 1 + i) % 32] = 1'b1;
      end
      store(FORMAT_RAW, line[4], random_mask(40), random.bits512());
      load(line[4], '1);

      // Later fills come back sooner once the four are outstanding
      for (int i = 0; i < 4; i++) wait_fill(line[i], 200);
      u_mc.set_latency(10, 40);
      drain();
      if (board.cycle - start > 1500) begin
        fail($sformatf("set of bank %0d took %0d cycles to drain", bank, board.cycle - start));
      end
    end
    final_check();
    up_credit_squeeze();
    final_check();
    own_queue_fill();
    final_check();
    check_registers();
  endtask

  // With its up credits held by line writes that the controller does not
  // take, a bank queues the releases of loads until its own message queue is
  // full, and the next load waits for room
  task automatic own_queue_fill();
    longint limit;

    u_mc.set_latency(10, 40);
    for (int bank = 0; bank < 4; bank++) begin
      drain();
      u_mc.ready_low_until = board.cycle + 100000;
      for (int i = 0; i < 5; i++) full_line_store(fresh_line(bank));
      for (int i = 0; i < 6; i++) load(fresh_line(bank) + random.below(64), random_mask(60));
      limit = board.cycle + 200;
      while (u_l2.busy() && board.cycle < limit) @(negedge clk);
      wait_cycles(40);
      u_mc.ready_low_until = 0;
      drain();
    end
  endtask

  // Taking the last free way starts the fill of a partial line of the set.
  // Pseudo-LRU never picks the line stored to just before, so one of the
  // three older lines is stored to again ahead of the fourth. Every set of
  // every bank is tried in order, the low half first while the high half is
  // untouched, with way 0 and then way 1 or 2 as the line stored to last.
  task automatic victim_choice();
    logic [39:0] line [4][4];
    int          recent;
    bit          filled;

    u_mc.ready_percent = 100;
    u_mc.set_latency(4, 8);
    for (int pass = 0; pass < 2; pass++) begin
      for (int set = 0; set < 32; set++) begin
        recent = pass == 0 ? 0 : 1 + set % 2;
        drain(8);
        for (int bank = 0; bank < 4; bank++) begin
          for (int i = 0; i < 4; i++) line[bank][i] = address(bank, set, 1 + random.below(1 << 20), 0);
        end
        for (int i = 0; i < 5; i++) begin
          for (int bank = 0; bank < 4; bank++) begin
            store(FORMAT_RAW, line[bank][i == 3 ? recent : i < 3 ? i : 3],
                  (random_mask(30) | 64'h1) & 64'h7FFF_FFFF_FFFF_FFFF, random.bits512());
          end
        end
        for (int bank = 0; bank < 4; bank++) begin
          filled = 1'b0;
          repeat (100) begin
            for (int i = 0; i < 3; i++) filled |= u_mc.fill_count.exists(line[bank][i][39:6]);
            if (filled) break;
            @(negedge clk);
          end
          if (!filled) begin
            fail($sformatf("taking the last way of set %0d in bank %0d started no fill", set, bank));
          end else if (u_mc.fill_count.exists(line[bank][recent][39:6])) begin
            fail($sformatf("bank %0d set %0d: the last free way started the fill of %010h, the line stored to last",
                           bank, set, line[bank][recent]));
          end
        end
        for (int bank = 0; bank < 4; bank++) begin
          for (int i = 0; i < 4; i++) flush(line[bank][i]);
        end
      end
    end
    drain();
  endtask

  task automatic fill_within(input logic [39:0] addr, input int limit, output bit seen);
    seen = 1'b0;
    repeat (limit) begin
      if (u_mc.fill_count.exists(addr[39:6])) begin
        seen = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  // A partial store spaced so that the pseudo-LRU touch of the store before
  // it has been applied at its lookup
  function automatic void spaced_store(logic [39:0] addr);
    idle(8);
    store(FORMAT_RAW, addr, (random_mask(30) | 64'h1) & 64'h7FFF_FFFF_FFFF_FFFF, random.bits512());
  endfunction

  // Taking the last free way must start the fill of the one partial line of
  // the set that holds no token and has no fill outstanding. Lines 0 to 3
  // take ways 0 to 3, and a first fill frees way 0 (round 0) or way 2
  // (round 1, lines 0 and 1 stored to again). Two lines are then held by a
  // load and a flush: the pair partner of the free way and the line stored
  // to last. So the eligible line is third in the pseudo-LRU order and the
  // held line fourth, and a choice that passes over the third fills a held
  // line twice.
  task automatic held_victim();
    logic [39:0] line [5];
    int          set;
    int          victim;
    int          eligible;
    int          held [2];
    bit          filled;

    u_mc.ready_percent = 100;
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 2; round++) begin
        victim   = round == 0 ? 0 : 2;
        eligible = round == 0 ? 2 : 1;
        held[0]  = round == 0 ? 1 : 0;
        held[1]  = 3;
        u_mc.set_latency(4, 8);
        drain(8);
        line[0] = fresh_line(bank);
        set     = int'(line[0][12:8]);
        for (int i = 1; i < 5; i++) line[i] = address(bank, set, 1 + random.below(1 << 20), 0);

        // Ways 0 to 3, the last one filling the least recently stored line
        for (int i = 0; i < 3; i++) spaced_store(line[i]);
        if (round == 1) begin
          spaced_store(line[0]);
          spaced_store(line[1]);
        end
        spaced_store(line[3]);
        fill_within(line[victim], 200, filled);
        if (!filled) begin
          fail($sformatf("bank %0d set %0d: the last free way started no fill of %010h, the oldest line",
                         bank, set, line[victim]));
        end
        drain();
        if (round == 1) spaced_store(line[0]);

        // Two held lines with their fills outstanding
        u_mc.set_latency(200, 220);
        idle(8);
        load(line[held[0]] + random.below(64), random_mask(70));
        flush(line[held[1]]);
        for (int i = 0; i < 2; i++) wait_fill(line[held[i]], 200);

        // The fifth line takes the last free way
        spaced_store(line[4]);
        fill_within(line[eligible], 200, filled);
        if (!filled) begin
          fail($sformatf("bank %0d set %0d: the last free way started no fill of %010h, the only eligible line",
                         bank, set, line[eligible]));
        end
        for (int i = 0; i < 2; i++) begin
          if (u_mc.fill_count[line[held[i]][39:6]] != 1) begin
            fail($sformatf("bank %0d set %0d: held line %010h had %0d fill reads", bank, set,
                           line[held[i]], u_mc.fill_count[line[held[i]][39:6]]));
          end
        end
        drain();
      end
    end
  endtask

  // Both banks of a side send line writes, then line writes and releases,
  // while the controller takes nothing, so each bank must stop at its own up
  // credits
  task automatic up_credit_squeeze();
    int     bank;
    longint limit;

    u_mc.set_latency(10, 40);
    for (int side = 0; side < 2; side++) begin
      for (int round = 0; round < 2; round++) begin
        drain();
        u_mc.ready_low_until = board.cycle + 100000;
        for (int i = 0; i < 10; i++) begin
          for (int b = 0; b < 2; b++) begin
            bank = side == 0 ? b : 3 - b;
            if (round == 1 && i % 3 == 2) load(fresh_line(bank) + random.below(64), random_mask(60));
            else full_line_store(fresh_line(bank));
          end
        end
        limit = board.cycle + 150 + 100 * round;
        while (u_l2.busy() && board.cycle < limit) @(negedge clk);
        wait_cycles(40);
        u_mc.ready_low_until = 0;
        drain();
      end
    end
  endtask

  // ==========================================================================
  // write_starve: a full line waiting to be written behind a stream of loads
  // ==========================================================================

  // Longest time from taking a flush, load or atomic of a line with stores
  // to its response, whatever the traffic to other lines
  localparam longint ANSWER_BOUND_CYCLES = 200;

  localparam int WAIT_FLUSH  = 0;
  localparam int WAIT_LOAD   = 1;
  localparam int WAIT_ATOMIC = 2;

  function automatic string wait_name(int kind);
    case (kind)
      WAIT_FLUSH: return "flush";
      WAIT_LOAD:  return "load";
      default:    return "atomic";
    endcase
  endfunction

  function automatic void waiting_request(int kind, logic [39:0] addr);
    case (kind)
      WAIT_FLUSH: flush(addr);
      WAIT_LOAD:  load(addr, random_mask(60) | 64'h1);
      default:    atomic(addr, random_mask(30) | 64'h1, random.bits512(), 3'(random.below(8)));
    endcase
  endfunction

  // The accepted flush, load or atomic of a line
  function automatic request_record accepted_request(line_addr_t line, int kind);
    int unsigned id;
    logic [1:0]  op;
    op = kind == WAIT_FLUSH ? OP_FLUSH : kind == WAIT_LOAD ? OP_LOAD : OP_ATOMIC;
    if (board.by_id.first(id) != 0) begin
      do begin
        if (board.by_id[id].line == line && board.by_id[id].op == op) return board.by_id[id];
      end while (board.by_id.next(id) != 0);
    end
    return null;
  endfunction

  // Stores to lines A and B of one bank, a flush, load or atomic of each
  // with gap idle cycles between them, and then a load to a new line of the
  // bank in every cycle. Both lines must be answered within the bound while
  // the loads are still taken.
  task automatic starved_lines(int bank, int fill_latency, int kind, int gap);
    localparam int STREAM_LOADS = 1500;
    logic [39:0]   line [2];
    request_record waiting [2];
    int unsigned   first;
    int unsigned   accepted_at [2];
    int unsigned   loads_taken;
    int unsigned   stream_left;
    longint        limit;
    string         label;

    drain(20);
    u_mc.set_latency(4, 8);
    u_mc.fill_latency_min = fill_latency;
    u_mc.fill_latency_max = fill_latency;
    label = $sformatf("bank %0d, fill latency %0d, %s, gap %0d", bank, fill_latency, wait_name(kind), gap);

    first = board.requests_accepted;
    for (int k = 0; k < 2; k++) begin
      line[k] = fresh_line(bank);
      store(FORMAT_RAW, line[k], (random_mask(50) | 64'h1) & 64'h7FFF_FFFF_FFFF_FFFF,
            random.bits512());
    end
    wait_accepted(first + 2);
    wait_cycles(20);

    waiting_request(kind, line[0]);
    idle(gap);
    waiting_request(kind, line[1]);
    // Tags above those of fresh_line, so no load meets a line with stores
    for (int i = 0; i < STREAM_LOADS; i++) begin
      load(address(bank, random.below(32), (1 << 21) + random.below(1 << 20), random.below(64)),
           random_mask(60));
    end
    for (int k = 0; k < 2; k++) begin
      wait_accepted(first + 3 + k);
      waiting[k]     = accepted_request(line[k][39:6], kind);
      accepted_at[k] = board.requests_accepted;
      if (waiting[k] == null) begin
        fail($sformatf("%s: %s of %010h answered at once", label, wait_name(kind), line[k]));
        u_l2.drop_queue();
        drain();
        return;
      end
    end

    // The stream is cut short once both lines are answered or the bound
    // has passed
    limit = waiting[1].accept_cycle + ANSWER_BOUND_CYCLES;
    while ((waiting[0].response_cycle < 0 || waiting[1].response_cycle < 0) && board.cycle <= limit) begin
      @(negedge clk);
    end
    loads_taken = board.requests_accepted - accepted_at[1];
    stream_left = u_l2.queue.size();
    u_l2.drop_queue();
    drain();

    for (int k = 0; k < 2; k++) begin
      if (waiting[k].response_cycle < 0) begin
        fail($sformatf("%s: %s of line %s %010h never answered", label, wait_name(kind),
                       k == 0 ? "A" : "B", line[k]));
      end else if (waiting[k].response_cycle - waiting[k].accept_cycle > ANSWER_BOUND_CYCLES) begin
        fail($sformatf("%s: %s of line %s %010h not answered within %0d cycles while %0d loads were taken, answered after %0d cycles once the other %0d loads were dropped",
                       label, wait_name(kind), k == 0 ? "A" : "B", line[k], ANSWER_BOUND_CYCLES,
                       loads_taken, waiting[k].response_cycle - waiting[k].accept_cycle,
                       stream_left));
      end
    end
    if (verbose) note($sformatf("%s: answered after %0d and %0d cycles, %0d loads taken meanwhile", label,
                                waiting[0].response_cycle - waiting[0].accept_cycle,
                                waiting[1].response_cycle - waiting[1].accept_cycle, loads_taken));
    if (loads_taken == 0 || stream_left == 0) begin
      fail($sformatf("%s: %0d loads taken while line B waited, %0d left", label, loads_taken,
                     stream_left));
    end
  endtask

  task automatic test_write_starve();
    u_mc.ready_percent = 100;
    run_limit_cycles   = 400000;
    for (int kind = WAIT_FLUSH; kind <= WAIT_ATOMIC; kind++) begin
      for (int fill_latency = 1; fill_latency <= 2; fill_latency++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int gap = 0; gap < 8; gap++) starved_lines(bank, fill_latency, kind, gap);
        end
      end
    end
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // set_conflict: DR-03
  // ==========================================================================

  task automatic test_set_conflict();
    localparam int ROWS = 16;
    logic [39:0] base;
    real         figure;

    u_mc.ready_percent = 100;
    u_mc.set_latency(100, 130);
    progress_limit = 1000;
    base = {20'(random.next32()), 20'd0};

    // Rows of 4,000 bytes at a 4,096-byte pitch end in a half line
    for (int row = 0; row < ROWS; row++) begin
      for (int l = 0; l < 62; l++) store_full(base + row * 4096 + l * 64, random.bits512());
      store(FORMAT_RAW, base + row * 4096 + 62 * 64, 64'h0000_0000_FFFF_FFFF, random.bits512());
    end
    u_l2.clear_window();
    while (u_l2.window_stores < ROWS * 63) @(negedge clk);
    figure = gbytes_per_s(u_l2.window_stores, u_l2.last_accept_cycle - u_l2.first_accept_cycle + 1);
    $display("set_conflict: %0d stores in %0d cycles", u_l2.window_stores,
             u_l2.last_accept_cycle - u_l2.first_accept_cycle + 1);
    $display("set_conflict gbytes_per_s %0.2f (sustained requirement 86.4)", figure);

    final_check();
    index_sweep();
    final_check();
    check_registers();
  endtask

  // Every line index of every bank. Fills enter one half of the sets while
  // the other half holds partial lines, which are then stored to and
  // flushed, so a fill that closes a line of the wrong index stops the run.
  // Taking the last way fills way 0 of each set, or way 2 once way 0 is
  // stored to again, so every way keeps a partial line in some round. Then
  // full lines in every way wait behind a stalled controller and must all
  // be written without a fill read or a flush.
  task automatic index_sweep();
    logic [39:0] line [4][32][4];
    logic [63:0] partial;
    line_addr_t  waiting [$];
    bit          is_waiting [line_addr_t];
    int          writes [line_addr_t];
    int          fills [line_addr_t];
    longint      limit;
    int          first;
    int          left;

    u_mc.ready_percent = 100;
    u_mc.set_latency(10, 40);
    progress_limit = 3000;
    partial = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 4; way++) begin
          for (int bank = 0; bank < 4; bank++) begin
            line[bank][set][way] = address(bank, set, 1 + random.below(1 << 20), 0);
            if (way == 3 && round >= 2) begin
              store(FORMAT_RAW, line[bank][set][0], random_mask(30) & partial, random.bits512());
            end
            store(FORMAT_RAW, line[bank][set][way], (random_mask(30) | 64'h1) & partial,
                  random.bits512());
          end
        end
      end
      drain();
      for (int part = 0; part < 2; part++) begin
        first = 16 * (round % 2 == part);
        for (int set = first; set < first + 16; set++) begin
          for (int way = 0; way < 4; way++) begin
            for (int bank = 0; bank < 4; bank++) begin
              if (part == 1) begin
                store(FORMAT_RAW, line[bank][set][way], random_mask(30) & partial, random.bits512());
              end
              flush(line[bank][set][way]);
            end
          end
        end
        drain();
      end
    end

    // Full lines deferred in every way
    u_mc.keep_log = 1'b1;
    u_mc.log.delete();
    u_mc.ready_low_until = board.cycle + 100000;
    for (int set = 0; set < 32; set++) begin
      for (int way = 0; way < 4; way++) begin
        for (int bank = 0; bank < 4; bank++) begin
          line[bank][set][way] = address(bank, set, 1 + random.below(1 << 20), 0);
          full_line_store(line[bank][set][way]);
        end
      end
    end
    limit = board.cycle + 900;
    while (u_l2.busy() && board.cycle < limit) @(negedge clk);
    wait_cycles(20);
    u_mc.ready_low_until = 0;

    // Stores are not outstanding requests, so the writes are awaited here
    limit = board.cycle + 3000;
    do begin
      wait_cycles(20);
      board.lines_waiting(waiting);
      is_waiting.delete();
      foreach (waiting[i]) is_waiting[waiting[i]] = 1'b1;
      left = 0;
      foreach (line[bank, set, way]) left += is_waiting.exists(line[bank][set][way][39:6]);
    end while (left != 0 && board.cycle < limit);
    drain();
    foreach (u_mc.log[i]) begin
      if (u_mc.log[i].request_type inside {4'd0, 4'd1}) begin
        writes[u_mc.log[i].line] = writes.exists(u_mc.log[i].line) ? writes[u_mc.log[i].line] + 1 : 1;
      end
      if (u_mc.log[i].request_type == 4'd2) fills[u_mc.log[i].line] = 1;
    end
    foreach (line[bank, set, way]) begin
      if (is_waiting.exists(line[bank][set][way][39:6]) || fills.exists(line[bank][set][way][39:6]) ||
          !writes.exists(line[bank][set][way][39:6]) || writes[line[bank][set][way][39:6]] != 1) begin
        fail($sformatf("full line %010h (bank %0d set %0d) not written once without a fill read",
                       line[bank][set][way], bank, set));
      end
    end
    u_mc.keep_log  = 1'b0;
    progress_limit = 1000;
  endtask

  // ==========================================================================
  // column: DR-12
  // ==========================================================================

  task automatic test_column();
    localparam int  STORES       = 200;
    localparam int  WINDOW_FIRST = 40;
    localparam int  WINDOW_LAST  = 180;
    localparam real STATED       = 43.2;
    logic [39:0] base;
    real         figure;

    u_mc.ready_percent = 100;
    u_mc.set_latency(10, 20);
    base = {20'(random.next32()), 20'd0} + 3 * 64;
    for (int row = 0; row < STORES; row++) store_full(base + row * 4096, random.bits512());

    while (board.stores_accepted < WINDOW_FIRST) @(negedge clk);
    u_l2.clear_window();
    u_l2.measuring = 1'b1;
    while (board.stores_accepted < WINDOW_LAST) @(negedge clk);
    u_l2.measuring = 1'b0;
    figure = gbytes_per_s(u_l2.measure_stores, u_l2.measure_cycles);
    $display("column gbytes_per_s %0.2f (stated %0.1f, one allocation every two cycles)",
             figure, STATED);
    if (figure < 0.98 * STATED) begin
      fail($sformatf("single-bank column rate %0.2f GB/s is below the stated %0.1f", figure, STATED));
    end

    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // fill_race: fills against newer stores
  // ==========================================================================

  task automatic test_fill_race();
    logic [39:0] addr;
    line_addr_t  line;
    longint      due;
    int          lead;

    u_mc.ready_percent = 95;
    progress_limit = 1000;

    // A line whose fill is outstanding becomes full through stores
    u_mc.set_latency(150, 300);
    for (int b = 0; b < 4; b++) begin
      crowd_set(b);
      wait_crowd_fill(100, addr);
      store_range(addr, 0, 32);
      store_range(addr, 32, 64);
      random_store(addr);
      random_store(addr);
    end
    drain();

    last_merge_sends();
    pieces_complete();
    u_mc.ready_percent = 95;

    // Stores that meet the fill on its way into the merge pipeline
    u_mc.set_latency(40, 40);
    for (lead = -4; lead <= 10; lead++) begin
      crowd_set((lead + 8) % 4);
      wait_crowd_fill(100, addr);
      line = addr[39:6];
      due = u_mc.fill_due.exists(line) ? u_mc.fill_due[line] : board.cycle;
      while (board.cycle < due - lead) @(negedge clk);
      for (int i = 0; i < 10; i++) begin
        store(FORMAT_NIBBLE, addr + random.below(64), random_mask(20), random.bits512(),
              random.chance(50));
      end
      load(addr, '1);
      drain();
    end

    // Loads and stores to lines that wait for fills
    u_mc.set_latency(40, 250);
    make_pool(16, 2);
    u_l2.gap_percent = 10;
    random_traffic(600, 70, 15, 5);
    final_check();
    check_registers();
  endtask

  // ==========================================================================
  // formats_regs: store formats and registers
  // ==========================================================================

  task automatic test_formats_regs();
    logic [31:0] data;
    logic [11:0] code;
    logic [11:0] new_code;
    logic [39:0] addr;
    logic [63:0] mask;
    int          size;
    int          texels;
    logic [31:0] temperature;
    longint      started;
    longint      seen_at [2];

    u_mc.ready_percent = 100;
    u_mc.set_latency(8, 20);
    code = 12'(random.next32());
    tsense_env_pkg::code = code;

    // Reset values
    expect_reg(10'h000, ID_VALUE, '1, "ID");
    expect_reg(10'h001, CONTROL_RESET, '1, "CONTROL");
    expect_reg(10'h002, 32'd0, 32'hFFFF_FEFF, "STATUS");
    for (int a = 3; a < 8; a++) expect_reg(10'(a), 32'd0, '1, "counter or ERR_INJECT at reset");

    // First sensor code within 640 cycles of the reset, then one every 512
    forever begin
      started = board.cycle;
      register_read(10'h008, temperature);
      if (temperature === {1'b1, 19'd0, code}) break;
      if (temperature !== '0) fail($sformatf("TEMPERATURE reads %08h after reset", temperature));
      if (started - reset_release_cycle >= 640) begin
        fail("TEMPERATURE not valid 640 cycles after the reset");
        break;
      end
    end
    expect_reg(10'h002, 32'h100, 32'h100, "STATUS sensor_valid");
    for (int conversion = 0; conversion < 2; conversion++) begin
      new_code = code ^ 12'(random.range(1, 4095));
      tsense_env_pkg::code = new_code;
      do begin
        started = board.cycle;
        register_read(10'h008, temperature);
      end while (temperature !== {1'b1, 19'd0, new_code} && board.cycle < started + 1200);
      seen_at[conversion] = started;
      code = new_code;
    end
    if (verbose) note($sformatf("sensor codes %0d cycles apart", seen_at[1] - seen_at[0]));
    if (seen_at[1] - seen_at[0] < 512 - 90 || seen_at[1] - seen_at[0] > 512 + 90) begin
      fail($sformatf("sensor codes %0d cycles apart, conversions are 512 apart",
                     seen_at[1] - seen_at[0]));
    end
    expect_reg(10'h009, 32'd0, '1, "unused 009");
    expect_reg(10'h0FF, 32'd0, '1, "unused 0FF");
    expect_reg(10'h3FF, 32'd0, '1, "unused 3FF");
    expect_reg(10'(16 + random.below(1000)), 32'd0, '1, "unused");

    // Unused addresses one address bit away from a register
    for (int b = 4; b < 10; b++) begin
      for (int r = 0; r < 9; r++) begin
        expect_reg(10'(r | (1 << b)), 32'd0, '1, $sformatf("unused %03h", r | (1 << b)));
      end
      register_write(10'(1 | (1 << b)), 32'd0);
      register_write(10'(3 | (1 << b)), 32'd3);
    end
    check_registers();

    // Read-write and read-only registers
    register_write_model(10'h001, 32'hFFFF_FFFF);
    expect_reg(10'h001, 32'd1, '1, "CONTROL written with ones");
    register_write_model(10'h001, 32'd0);
    expect_reg(10'h001, 32'd0, '1, "CONTROL written with zero");
    register_write_model(10'h001, 32'd1);
    expect_reg(10'h001, 32'd1, '1, "CONTROL written with one");
    register_write_model(10'h003, 32'd1);
    expect_reg(10'h003, 32'd1, '1, "ERR_INJECT single");
    register_write_model(10'h003, 32'd2);
    expect_reg(10'h003, 32'd2, '1, "ERR_INJECT double");
    register_write_model(10'h003, 32'd0);
    expect_reg(10'h003, 32'd0, '1, "ERR_INJECT cleared");
    register_write(10'h000, 32'd0);
    register_write(10'h008, 32'hFFFF_FFFF);
    register_write(10'h009, 32'hFFFF_FFFF);
    register_write(10'h3FF, 32'hFFFF_FFFF);
    expect_reg(10'h000, ID_VALUE, '1, "ID after a write");
    expect_reg(10'h009, 32'd0, '1, "unused 009 after a write");
    expect_reg(10'h3FF, 32'd0, '1, "unused 3FF after a write");
    check_registers();

    // Texel formats: every channel pattern at every texel and start offset
    for (int format = 1; format <= 3; format++) begin
      size = 4 << (format - 1);
      for (int offset = 0; offset < 64; offset += size) begin
        addr   = address(offset / size % 4, random.below(32), 1 + random.below(1 << 20), 0);
        texels = (64 - offset) / size;
        for (int k = 0; k < 16; k++) begin
          mask = random.bits64();
          for (int t = 0; t < texels; t++) mask[4*t +: 4] = 4'((t + k) % 16);
          store(3'(format), addr + offset + random.below(size), mask, random.bits512());
        end
      end
    end

    // Nibble format: both selects at every offset
    for (int select = 0; select < 2; select++) begin
      for (int offset = 0; offset < 64; offset++) begin
        addr = address(offset % 4, 7 + select, 100 + offset / 16, offset);
        store(FORMAT_NIBBLE, addr, random_mask(70), random.bits512(), select[0]);
      end
    end

    // Raw stores, masks with no effect and reserved formats
    for (int i = 0; i < 24; i++) begin
      addr = address(i % 4, 12, 200 + i / 8, random.below(64));
      case (i % 6)
        0: store(FORMAT_RAW, addr, '1, random.bits512());
        1: store(FORMAT_RAW, addr, 64'd1 << random.below(64), random.bits512());
        default: store(FORMAT_RAW, addr, random_mask(50), random.bits512());
      endcase
    end
    drain();
    addr = address(1, 12, 200, 0);
    store(FORMAT_RAW, addr, '0, random.bits512());
    store(FORMAT_TEXEL4, addr, '0, random.bits512());
    store(FORMAT_TEXEL16, addr + 48, 64'hFFFF_FFFF_FFFF_FFF0, random.bits512());
    store(FORMAT_TEXEL8, addr + 32, 64'hFFFF_FFFF_FFFF_FF00, random.bits512());
    store(FORMAT_NIBBLE, addr, '0, random.bits512(), 1'b1);
    for (int format = 5; format < 8; format++) begin
      for (int i = 0; i < 3; i++) store(3'(format), addr + random.below(64), '1, random.bits512());
    end
    drain();
    check_registers();

    // Flushes of empty, pending and just flushed lines
    flush(address(2, 30, 999, 0));
    store(FORMAT_RAW, address(2, 30, 999, 0), random_mask(50), random.bits512());
    flush(address(2, 30, 999, 0));
    flush(address(2, 30, 999, 0));
    final_check();
    check_registers();

    // Sticky status and counters cleared by a write
    register_write_model(10'h002, 32'd0);
    check_registers();
    register_write_model(10'h002, 32'd2);
    for (int a = 4; a < 8; a++) register_write_model(10'(a), 32'h1234_5678);
    check_registers();

    // No conversion while the sensor is disabled
    expect_reg(10'h008, {1'b1, 19'd0, code}, '1, "TEMPERATURE");
    register_write_model(10'h001, 32'd0);
    wait_cycles(200);
    register_read(10'h008, temperature);
    new_code = ~code;
    tsense_env_pkg::code = new_code;
    wait_cycles(1200);
    expect_reg(10'h008, temperature, '1, "TEMPERATURE with the sensor disabled");
    register_write_model(10'h001, 32'd1);
    wait_cycles(1200);
    expect_reg(10'h008, {1'b1, 19'd0, new_code}, '1, "TEMPERATURE after a new conversion");
    check_registers();

    // Scan shift scrambles the state, and a core reset brings the design back
    drain();
    u_l2.armed = 1'b0;
    u_mc.armed = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (64) begin
      scan_in = {8'(random.next32()), random.next32()};
      @(negedge clk);
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    fork
      core_reset_pulse(MIN_CORE_RESET_CYCLES);
      begin
        wait (!rst_n);
        board.core_reset();
        u_mc.drop_state();
        repeat (2) @(negedge clk);
        u_l2.armed = 1'b1;
        u_mc.armed = 1'b1;
      end
    join
    while ($realtime < core_reset_rise + SETTLE_NS) @(negedge clk);
    check_registers();
    for (int i = 0; i < 8; i++) begin
      addr = address(i % 4, random.below(32), 1 + random.below(1 << 20), 0);
      random_store(addr);
      load(addr, '1);
      random_store(addr);
    end
    final_check();

    // The run ends in test mode
    test_test_mode();
  endtask

  // ==========================================================================
  // test_mode: resets and sensor clock with the synchronizers bypassed
  // ==========================================================================

  // Distance of a time from the nearest rising clk edge
  function automatic real clk_edge_distance(real time_ns);
    real position;
    position = time_ns - period_ns / 2.0;
    position = position - period_ns * $floor(position / period_ns);
    return (position < period_ns / 2.0) ? position : period_ns - position;
  endfunction

  // A read of ID presented as reg_rst_n rises, with the core held in reset,
  // is ended by the front end alone, once it has left its own reset
  task automatic front_end_release(output int ack_cycles);
    ack_cycles = -1;
    drain();
    fork
      core_reset_pulse(4 * MIN_CORE_RESET_CYCLES);
      begin
        wait (!rst_n);
        reg_reset_pulse(MIN_REG_RESET_CYCLES);
        host(1'b0, 10'h000, '0, 1'b1);
        if (!u_reg.completed || rst_n !== 1'b0) begin
          fail("read presented as reg_rst_n rose did not complete inside the core reset");
        end else if (u_reg.read_data !== '0) begin
          fail($sformatf("read during a core reset returned %08h", u_reg.read_data));
        end else begin
          ack_cycles = u_reg.ack_cycles;
        end
      end
    join
  endtask

  // A read of ID presented as rst_n rises, at a falling reg_clk edge clear
  // of the rising clk edges
  task automatic core_alive_release(output logic [31:0] data);
    drain();
    @(negedge clk);
    while (reg_edge_distance($realtime) < 0.3) @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    repeat (MIN_CORE_RESET_CYCLES + 8) @(negedge clk);
    do @(negedge reg_clk); while (clk_edge_distance($realtime) < 0.15);
    rst_n = 1'b1;
    core_reset_rise     = $realtime;
    reset_release_cycle = board.cycle;
    host(1'b0, 10'h000, '0, 1'b1);
    data = u_reg.completed ? u_reg.read_data : 'x;
  endtask

  // Each conversion takes a count of falling clk edges as its code, so two
  // successive codes differ by the spacing of the conversions. Reads are
  // more frequent than conversions, so each code is seen.
  task automatic sensor_code_steps(output int steps [$]);
    logic [31:0] temperature;
    logic [11:0] count;
    logic [11:0] last;
    bit          stamping;
    int          seen;

    steps.delete();
    count    = '0;
    stamping = 1'b1;
    seen     = 0;
    fork
      while (stamping) begin
        @(negedge clk);
        count++;
        tsense_env_pkg::code = count;
      end
      begin
        for (int read = 0; read < 60 && steps.size() < 3; read++) begin
          register_read(10'h008, temperature);
          if (temperature[31] && (seen == 0 || temperature[11:0] != last)) begin
            if (seen >= 2) steps.push_back(int'(12'(temperature[11:0] - last)));
            last = temperature[11:0];
            seen++;
          end
        end
        stamping = 1'b0;
      end
    join
  endtask

  task automatic test_test_mode();
    localparam int SENSOR_TEST_SPACING = 64;
    int          ack_func;
    int          ack_test;
    logic [31:0] data;
    int          steps [$];
    logic [39:0] addr;

    u_mc.ready_percent = 100;
    u_mc.set_latency(8, 20);

    // Front end release in functional operation, for reference
    front_end_release(ack_func);
    core_alive_release(data);
    note($sformatf("functional operation: front end ack after %0d reg_clk cycles, read at rst_n rising returned %08h",
                   ack_func, data));

    // Test mode is entered between clk edges with the design idle. The
    // controller model stops driving responses as soon as rst_n rises.
    drain();
    @(negedge clk);
    test_mode            = 1'b1;
    u_mc.reset_bypassed  = 1'b1;

    // Without the synchronizer the front end leaves its reset two reg_clk
    // edges sooner
    front_end_release(ack_test);
    note($sformatf("test mode: front end ack after %0d reg_clk cycles", ack_test));
    if (ack_func < 0 || ack_test < 0 || ack_func - ack_test != 2) begin
      fail($sformatf("front end ack after %0d reg_clk cycles in test mode and %0d in functional operation, expected 2 fewer",
                     ack_test, ack_func));
    end

    // The core counts as out of reset as soon as rst_n rises
    core_alive_release(data);
    if (data !== ID_VALUE) begin
      fail($sformatf("read presented as rst_n rose in test mode returned %08h, expected the ID", data));
    end

    // Traffic to every bank
    for (int b = 0; b < 4; b++) begin
      addr = address(b, random.below(32), 1 + random.below(1 << 20), 0);
      store_full(addr, random.bits512());
      load(addr + random.below(64), random_mask(60));
    end
    make_pool(16, 4);
    random_traffic(200, 65, 15, 8);
    final_check();
    check_registers();

    // The sensor domain runs on clk, so conversions are 64 clk cycles apart
    // instead of 512
    sensor_code_steps(steps);
    note($sformatf("%0d sensor code steps in test mode, the first %0d clk cycles", steps.size(),
                   steps.size() > 0 ? steps[0] : 0));
    if (steps.size() < 3) fail($sformatf("only %0d sensor code steps seen in test mode", steps.size()));
    foreach (steps[i]) begin
      if (steps[i] != SENSOR_TEST_SPACING) begin
        fail($sformatf("sensor codes %0d clk cycles apart in test mode, conversions are %0d apart",
                       steps[i], SENSOR_TEST_SPACING));
      end
    end
  endtask

endmodule
