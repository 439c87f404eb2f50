module sram_256x64 (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  output [63:0] rdata
);

  logic [63:0] macro_dout;
  logic [63:0] rdata_q;

  // the bist clock is tied low so it is no clock tree sink and its pins stay untimed
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // the output register is clocked only in the cycle after a read, by a gate
  // rather than an enable mux, which would add to the 5.15 ns clock-to-output
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= enable & ~write;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
