// Sequential kit cells for Verilator

// The kit models use UDP tables, which Verilator does not read, so the scan flop,
// flop and clock gate are written here with the same function.
`define L0P_SDFH(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define L0P_DFFHQN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define L0P_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`L0P_SDFH(SDFHx1_ASAP7_75t_L)
`L0P_SDFH(SDFHx2_ASAP7_75t_L)
`L0P_SDFH(SDFHx3_ASAP7_75t_L)
`L0P_SDFH(SDFHx4_ASAP7_75t_L)
`L0P_SDFH(SDFHx1_ASAP7_75t_SL)
`L0P_SDFH(SDFHx2_ASAP7_75t_SL)
`L0P_SDFH(SDFHx3_ASAP7_75t_SL)
`L0P_SDFH(SDFHx4_ASAP7_75t_SL)
`L0P_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`L0P_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`L0P_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`L0P_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`L0P_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`L0P_DFFHQN(DFFHQNx3_ASAP7_75t_SL)
`L0P_ICG(ICGx1_ASAP7_75t_L)
`L0P_ICG(ICGx2_ASAP7_75t_L)
`L0P_ICG(ICGx3_ASAP7_75t_L)
`L0P_ICG(ICGx1_ASAP7_75t_SL)
`L0P_ICG(ICGx2_ASAP7_75t_SL)
`L0P_ICG(ICGx3_ASAP7_75t_SL)

module TAPCELL_ASAP7_75t_L;
endmodule
