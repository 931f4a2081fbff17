// ============================================================================
// cells_seq.v  Race-free ASAP7 flops and clock gate for simulation
// ============================================================================

`timescale 1ns/1ps

// Each flop output follows its state 10 ps after the clock edge. The netlist
// has no delays, so every edge has then reached every flop, through clock
// gates and buffers, before captured data can change.
`define CELLS_SEQ_CLK_TO_Q 0.010

// The models carry the RVT names, like the kit's models, and are renamed per
// threshold flavour when they are read in.

// ----------------------------------------------------------------------------
// Scan flops, QN = !(SE ? SI : D)
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;

  always @(posedge CLK)
    state <= ~(SE ? SI : D);

  assign #(`CELLS_SEQ_CLK_TO_Q) QN = state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;

  always @(posedge CLK)
    state <= ~(SE ? SI : D);

  assign #(`CELLS_SEQ_CLK_TO_Q) QN = state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;

  always @(posedge CLK)
    state <= ~(SE ? SI : D);

  assign #(`CELLS_SEQ_CLK_TO_Q) QN = state;
endmodule

// ----------------------------------------------------------------------------
// Flop with asynchronous set and reset, QN = !D
// ----------------------------------------------------------------------------

// RESETN low forces QN high and SETN low forces QN low. SETN wins while both
// are low, so releasing SETN first leaves the cell in reset.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reg    state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= ~D;

  always @(posedge SETN)
    if (!RESETN)
      state <= 1'b1;

  assign #(`CELLS_SEQ_CLK_TO_Q) QN = state;
endmodule

// ----------------------------------------------------------------------------
// Clock gate, GCLK = CLK & (ENA | SE) latched while CLK is low
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  always @*
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

`undef CELLS_SEQ_CLK_TO_Q
