// ============================================================================
// wcb_reg_port.sv
// Four-phase register port across reg_clk and clk
// ============================================================================

module wcb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        reg_side_core_alive,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        front_req;
  logic        ack_q;
  logic        ack_seen;
  logic        overlap;
  logic        forward;
  logic        complete;

  logic        request_seen;
  logic        armed;
  logic        core_ack;
  logic [31:0] core_rdata;

  // ==========================================================================
  // Front end in reg_clk
  // ==========================================================================

  // An access that is open when the front end sees a core reset, or starts
  // while the core is still in reset, is answered here with zero data. The
  // core's request synchronizer was cleared by that reset, so the core never
  // takes the access up afterwards.
  assign overlap  = ~ack_q & reg_req & ~reg_side_core_alive;
  assign forward  = ~ack_q & reg_req & ~front_req & ~ack_seen & reg_side_core_alive;
  assign complete = ~ack_q & front_req & ack_seen & reg_side_core_alive;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      front_req <= 1'b0;
      ack_q     <= 1'b0;
    end else if (overlap) begin
      front_req <= 1'b0;
      ack_q     <= 1'b1;
    end else if (forward) begin
      front_req <= 1'b1;
    end else if (complete) begin
      ack_q     <= 1'b1;
    end else if (ack_q) begin
      front_req <= front_req & reg_req;
      ack_q     <= reg_req | ack_seen;
    end
  end

  // Address, data and direction are held in reg_clk registers from the
  // forward on, so the core samples a stable bundle after its synchronizer.
  always_ff @(posedge reg_clk) begin
    if (forward) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (overlap) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_q & reg_side_rst_n;

  wcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk      (reg_clk),
    .rst_n    (reg_side_rst_n),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // ==========================================================================
  // Core side in clk
  // ==========================================================================

  // The request synchronizer resets to 1, so after a core reset the core
  // acts only once a real low has passed through both stages.
  wcb_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (front_req),
    .data_out (request_seen)
  );

  assign access = armed & request_seen & ~core_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed    <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      armed    <= armed | ~request_seen;
      core_ack <= armed & request_seen;
    end
  end

  // The front end can still complete an access at the reg_clk edge after
  // rst_n falls, so the read data must hold through a core reset. Reset
  // flops that miss the clk edge at which the reset falls can start one more
  // access in the next cycle, and core_rst_n keeps it out of core_rdata.
  always_ff @(posedge clk) begin
    if (access && core_rst_n) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
