// ============================================================================
// wcb_regs.sv
// Settings, status and event counters
// ============================================================================

module wcb_regs
  import wcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        store_accepted,
  input  logic        bad_request,
  input  logic        line_write_sent,
  input  logic        poison_sent,
  input  logic        inject_taken,
  input  logic [11:0] temperature_code,
  input  logic        temperature_valid,

  output logic        sensor_enable,
  output logic        arm_single,
  output logic        arm_double
);

  logic        poison_seen;
  logic        bad_request_seen;
  logic [31:0] poison_count;
  logic [31:0] bad_request_count;
  logic [31:0] store_count;
  logic [31:0] line_write_count;
  logic        write_strobe;

  // A write clears a counter, and an event in the same cycle still counts.
  function automatic logic [31:0] count_next(
    input logic [31:0] count,
    input logic        event_seen,
    input logic        clear
  );
    if (clear) begin
      return {31'd0, event_seen};
    end else if (event_seen && count != '1) begin
      return count + 32'd1;
    end else begin
      return count;
    end
  endfunction

  assign write_strobe = access & access_write;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_enable <= CONTROL_RESET[0];
    end else if (write_strobe && access_addr == REG_CONTROL) begin
      sensor_enable <= access_wdata[0];
    end
  end

  // A write in the cycle that an injection is used arms again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_single <= 1'b0;
      arm_double <= 1'b0;
    end else if (write_strobe && access_addr == REG_ERR_INJECT) begin
      arm_single <= access_wdata[0];
      arm_double <= access_wdata[1];
    end else if (inject_taken) begin
      arm_single <= 1'b0;
      arm_double <= 1'b0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Sticky bits are set ahead of a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_seen      <= 1'b0;
      bad_request_seen <= 1'b0;
    end else begin
      if (poison_sent) begin
        poison_seen <= 1'b1;
      end else if (write_strobe && access_addr == REG_STATUS && access_wdata[0]) begin
        poison_seen <= 1'b0;
      end
      if (bad_request) begin
        bad_request_seen <= 1'b1;
      end else if (write_strobe && access_addr == REG_STATUS && access_wdata[1]) begin
        bad_request_seen <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_count      <= '0;
      bad_request_count <= '0;
      store_count       <= '0;
      line_write_count  <= '0;
    end else begin
      poison_count      <= count_next(poison_count, poison_sent,
                                      write_strobe && access_addr == REG_POISON_COUNT);
      bad_request_count <= count_next(bad_request_count, bad_request,
                                      write_strobe && access_addr == REG_BAD_REQ_COUNT);
      store_count       <= count_next(store_count, store_accepted,
                                      write_strobe && access_addr == REG_STORE_COUNT);
      line_write_count  <= count_next(line_write_count, line_write_sent,
                                      write_strobe && access_addr == REG_LINE_WRITE_COUNT);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_addr)
      REG_ID:               access_rdata = ID_VALUE;
      REG_CONTROL:          access_rdata = {31'd0, sensor_enable};
      REG_STATUS:           access_rdata = {23'd0, temperature_valid, 6'd0, bad_request_seen, poison_seen};
      REG_ERR_INJECT:       access_rdata = {30'd0, arm_double, arm_single};
      REG_POISON_COUNT:     access_rdata = poison_count;
      REG_BAD_REQ_COUNT:    access_rdata = bad_request_count;
      REG_STORE_COUNT:      access_rdata = store_count;
      REG_LINE_WRITE_COUNT: access_rdata = line_write_count;
      REG_TEMPERATURE:      access_rdata = {temperature_valid, 19'd0, temperature_code};
      default:              access_rdata = '0;
    endcase
  end

endmodule
