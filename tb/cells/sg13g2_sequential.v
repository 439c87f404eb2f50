// The kit's models build these cells from primitives that Verilator updates
// at once, so a flop behind a deeper clock buffer would take the new value of
// a flop on a shallower one. Netlist benches use these instead, which update
// through nonblocking assignments and leave out the timing checks.

module sg13g2_dfrbpq_1 (output reg Q, input CLK, input D, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output reg Q, input CLK, input D, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_dfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_dfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_sdfrbpq_1 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

// set wins over reset, as in the kit's model
module sg13g2_sdfbbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE,
                        input SET_B);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_dlhq_1 (output reg Q, input D, input GATE);
  always_latch
    if (GATE)
      Q <= D;
endmodule

module sg13g2_dlhrq_1 (output reg Q, input D, input GATE, input RESET_B);
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;
endmodule

module sg13g2_dlhr_1 (output reg Q, output Q_N, input D, input GATE, input RESET_B);
  assign Q_N = ~Q;
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;
endmodule

module sg13g2_dllrq_1 (output reg Q, input D, input GATE_N, input RESET_B);
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;
endmodule

module sg13g2_dllr_1 (output reg Q, output Q_N, input D, input GATE_N, input RESET_B);
  assign Q_N = ~Q;
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
