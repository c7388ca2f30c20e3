// ============================================================================
// scan_cells.sv
// Sequential kit cells for the scan shift simulation
// ============================================================================

// Flops update through nonblocking assignments without delay. The
// simulator settles every clock net, clock gates and the clock mux
// included, before it applies any update, so a flop late on its branch of
// the tree still samples the old value of its neighbour. The kit's own
// models lose about half of every chain in this simulator.

`timescale 1ns / 1ps

// Scan flops
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

// Plain flops
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// Synchronizer flop with asynchronous reset and set, both active low. Set
// wins when both are asserted, as in the kit's model.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// Clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// Lockup latch, transparent while CLK is low
module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule
