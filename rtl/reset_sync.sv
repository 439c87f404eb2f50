module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass so the tester controls every reset directly
  assign rst_n_out = scan_mode ? rst_n : stage2;

endmodule
