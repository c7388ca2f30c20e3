// ============================================================================
// wcb_tb_reg.sv
// Four-phase register port host
// ============================================================================

`timescale 1ns/1ps

module wcb_tb_reg
  import wcb_ref_model::*;
#(
  parameter real PERIOD_NS = 4.0
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 200;

  // ==========================================================================
  // State
  // ==========================================================================

  bit          armed;
  bit          request_q;
  int unsigned reset_edges;

  // Command from the test sequence
  bit          command_pending;
  bit          command_write;
  logic [9:0]  command_addr;
  logic [31:0] command_data;
  bit          command_at_once;
  bit          command_strict;
  bit          command_compare;
  logic [31:0] command_expected;
  logic [31:0] command_care;
  string       command_name;

  // Outcome of the last access
  bit          completed;
  logic [31:0] read_data;
  realtime     request_time;
  realtime     ack_edge_time;
  realtime     drop_edge_time;
  int          ack_cycles;
  int          drop_cycles;

  assign reg_req = request_q & reg_rst_n;

  initial begin
    armed         = 1'b0;
    request_q     = 1'b0;
    reset_edges   = 0;
    completed     = 1'b0;
    read_data     = '0;
    request_time  = 0.0;
    ack_edge_time = 0.0;
    drop_edge_time = 0.0;
    ack_cycles    = 0;
    drop_cycles   = 0;
    command_pending = 1'b0;
    command_strict  = 1'b0;
    command_compare = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
  end

  // ==========================================================================
  // Acknowledge is low in reset
  // ==========================================================================

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      if (armed && reset_edges > 1 && reg_ack) fail("reg_ack is 1 while reg_rst_n is low");
    end else begin
      reset_edges = 0;
      if (armed && $isunknown(reg_ack)) fail("reg_ack is unknown after reset");
      if (armed && reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown");
    end
  end

  // ==========================================================================
  // One access
  // ==========================================================================

  // The host samples reg_ack a quarter period before each rising reg_clk
  // edge and returns with completed = 0 when reg_rst_n aborts the access.
  // With at_once set the request rises in the current time step, which must
  // lie away from a rising edge.
  task automatic wait_sample();
    @(negedge reg_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                        input bit at_once = 1'b0);
    int cycles;

    completed      = 1'b0;
    read_data      = 'x;
    ack_edge_time  = -1.0;
    drop_edge_time = -1.0;
    if (!at_once) @(negedge reg_clk);
    while (!reg_rst_n) @(negedge reg_clk);
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = wdata;
    request_q    = 1'b1;
    request_time = $realtime;

    // reg_ack seen high at a sample rose after the rising edge before it
    cycles = 0;
    forever begin
      wait_sample();
      cycles++;
      if (!reg_rst_n) begin
        request_q = 1'b0;
        return;
      end
      if (reg_ack) break;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("register access to %03h never acknowledged", addr));
        request_q = 1'b0;
        return;
      end
    end
    read_data     = reg_rdata;
    ack_edge_time = $realtime - 0.75 * PERIOD_NS;
    ack_cycles    = cycles;

    // reg_ack and reg_rdata are checked once more before the request drops
    @(negedge reg_clk);
    if (reg_rst_n && !reg_ack) fail($sformatf("reg_ack of %03h fell before reg_req", addr));
    if (reg_rst_n && reg_ack && reg_rdata !== read_data && !write) begin
      fail($sformatf("reg_rdata of %03h changed while reg_ack was 1", addr));
    end
    request_q = 1'b0;

    cycles = 0;
    forever begin
      wait_sample();
      cycles++;
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack of %03h never dropped", addr));
        return;
      end
    end
    drop_edge_time = $realtime - 0.75 * PERIOD_NS;
    drop_cycles    = cycles;
    completed      = 1'b1;
  endtask

  // Outside resets both handshake halves end within 12 reg_clk cycles
  always begin
    wait (command_pending);
    access(command_write, command_addr, command_data, command_at_once);
    if (command_strict) begin
      if (!completed) begin
        fail($sformatf("register access to %03h did not complete", command_addr));
      end else if (ack_cycles > 12 || drop_cycles > 12) begin
        fail($sformatf("register access to %03h took %0d and %0d reg_clk cycles", command_addr,
                       ack_cycles, drop_cycles));
      end
    end
    if (command_compare && ((read_data ^ command_expected) & command_care) != '0) begin
      fail($sformatf("register %s reads %08h, expected %08h", command_name, read_data,
                     command_expected & command_care));
    end
    command_pending = 1'b0;
  end

endmodule
