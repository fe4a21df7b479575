// The kit's UDP-based registers run out of order in Verilator, and a chain in
// shift mode then passes bits straight through. These models of the ASAP7
// registers, latches and clock gates stand in for the kit's sequential file
// in netlist simulation.

`define IBP_SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) QN <= !(SE ? SI : D); \
endmodule

`define IBP_FLOP(name, edge) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge CLK) QN <= !D; \
endmodule

`define IBP_LATCH(name, level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @* if (CLK == level) Q = D; \
endmodule

`define IBP_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`IBP_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`IBP_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`IBP_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`IBP_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`IBP_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`IBP_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`IBP_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`IBP_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`IBP_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`IBP_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`IBP_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`IBP_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`IBP_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`IBP_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

`IBP_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`IBP_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`IBP_LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`IBP_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`IBP_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`IBP_LATCH(DHLx3_ASAP7_75t_R, 1'b1)

`IBP_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`IBP_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`IBP_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`IBP_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`IBP_CLOCK_GATE(ICGx5_ASAP7_75t_R)

// a low SETN wins over a low RESETN, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
endmodule
