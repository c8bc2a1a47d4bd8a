// SCAN FLOPS
// The kit's own flop and clock gate models update through table primitives,
// whose outputs change in the same step as their clock. Where a flop's clock
// comes through more buffers than its neighbour's, a zero-delay run then
// shifts two bits in one edge. These models update at the end of the step.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// The spare flop, outside every chain with its clock tied
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

// CLOCK GATES
// Latch open while the clock is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
