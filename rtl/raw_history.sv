module raw_history (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          hw_valid,
  input  [2:0]   hw_pair,
  input  [15:0]  hw_index,
  input  [63:0]  hw_data,
  output         hw_ready,
  input          tag_open,
  input          tag_accept,
  input          hr_valid,
  input  [7:0]   hr_addr,
  input  [15:0]  hr_index,
  output [127:0] hr_data,
  output [3:0]   hr_tag_ok
);

  logic [7:0]  write_addr;
  logic [63:0] write_mask;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_addr;
  logic [63:0] tag_valid;
  logic [9:0]  tag_block [64];
  logic [14:0] read_pair;
  logic [5:0]  even_slot;
  logic [5:0]  odd_slot;
  logic        even_ok;
  logic        odd_ok;
  logic [3:0]  tag_ok_q;

  // sample writes to both banks at once, a read takes the cycle
  assign hw_ready = ~hr_valid;
  assign write_addr = {hw_pair, hw_index[5:1]};
  assign write_mask = hw_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign bank_enable = {2{hr_valid | hw_valid}};
  assign bank_addr = hr_valid ? hr_addr : write_addr;

  // elements 0 to 7 in bank 0, 8 to 15 in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk    (clk),
      .scan_en (scan_en),
      .enable (bank_enable[bank]),
      .write  (~hr_valid),
      .addr   (bank_addr),
      .wdata  ({2{hw_data[32*bank+31:32*bank]}}),
      .wmask  (write_mask),
      .rdata  (hr_data[64*bank+63:64*bank])
    );
  end

  // slot tags, clocked only when a frame is written out or accepted
  logic tag_clk;
  logic block_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_open || tag_accept),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (tag_accept),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      if (tag_open) begin
        tag_valid[hw_index[5:0]] <= 1'b0;
      end
      if (tag_accept) begin
        tag_valid[hw_index[5:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge block_clk) begin
    tag_block[hw_index[5:0]] <= hw_index[15:6];
  end

  // tag lookup, aligned with the registered read data
  always_ff @(posedge clk) begin
    read_pair <= hr_index[15:1];
  end

  assign even_slot = {read_pair[4:0], 1'b0};
  assign odd_slot = {read_pair[4:0], 1'b1};
  assign even_ok = tag_valid[even_slot] & (tag_block[even_slot] == read_pair[14:5]);
  assign odd_ok = tag_valid[odd_slot] & (tag_block[odd_slot] == read_pair[14:5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ok_q <= '0;
    end else begin
      tag_ok_q <= {odd_ok, even_ok, odd_ok, even_ok};
    end
  end

  assign hr_tag_ok = tag_ok_q;

endmodule
