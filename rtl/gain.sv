module gain
  import atrato_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       ping_start,
  input  logic                                       output_start,
  input  logic [15:0]                                gain_start,
  input  logic [15:0]                                gain_slope,
  input  logic [15:0]                                gain_max,
  input  logic [3:0]                                 out_shift,

  input  logic                                       accepting,
  input  logic                                       sum_valid,
  input  logic [5:0]                                 sum_beam,
  input  logic [BEAM_CHANNELS-1:0][1:0][25:0]        sum_data,

  output logic                                       write_valid,
  output logic [5:0]                                 write_beam,
  output logic [BEAM_CHANNELS-1:0][31:0]             write_data,
  output logic                                       saturated
);

  logic [15:0]                                 ramp;
  logic [15:0]                                 ramp_base;
  logic [16:0]                                 ramp_sum;
  logic [15:0]                                 output_gain;
  logic [3:0]                                  output_shift;
  logic [42:0]                                 round_bit;

  logic                                        ping_q;
  logic                                        start_q;

  logic                                        product_valid;
  logic                                        product_valid_last;
  logic [5:0]                                  product_beam;
  logic [BEAM_CHANNELS-1:0][1:0][34:0]         product_low;
  logic [BEAM_CHANNELS-1:0][1:0][34:0]         product_high;

  logic                                        total_valid;
  logic [5:0]                                  total_beam;
  logic [BEAM_CHANNELS-1:0][1:0][42:0]         total;

  logic [BEAM_CHANNELS-1:0][1:0]               clipped;

  // gain ramp, a ping in the cycle of a start applies to that output

  // both are registered once, so the ping input has a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      ping_q <= ping_start;
      start_q <= output_start;
    end
  end

  assign ramp_base = ping_q ? gain_start : ramp;
  assign ramp_sum = 17'(ramp_base) + 17'(gain_slope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= 16'd256;
      output_gain <= 16'd256;
      output_shift <= 4'd0;
    end else begin
      if (start_q) begin
        output_gain <= ramp_base;
        output_shift <= out_shift;
        if (ramp_sum > 17'(gain_max)) begin
          ramp <= gain_max;
        end else begin
          ramp <= ramp_sum[15:0];
        end
      end else if (ping_q) begin
        ramp <= gain_start;
      end
    end
  end

  // multiply over two cycles

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_valid_last <= 1'b0;
    end else begin
      product_valid <= sum_valid && accepting;
      product_valid_last <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_beam <= sum_beam;
  end

  assign round_bit = 43'(1) << (5'd7 + 5'(output_shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid && accepting;
    end
  end

  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        product_low[c][part] = 35'($signed(sum_data[c][part]) * $signed({1'b0, output_gain[7:0]}));
        product_high[c][part] = 35'($signed(sum_data[c][part]) * $signed({1'b0, output_gain[15:8]}));
      end
    end
  end

  // set_multicycle_path 2 in the constraints covers sum_data to total: the
  // combiner holds a beam's sum until the next beam, at least 64 cycles later
  always_ff @(posedge clk) begin
    total_beam <= product_beam;
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        total[c][part] <= {product_high[c][part], 8'd0} + 43'($signed(product_low[c][part])) + round_bit;
      end
    end
  end

  // a new sum never follows within two cycles, which the multicycle path needs
  always_ff @(posedge clk) begin
    if (rst_n && product_valid_last) begin
      assert (!product_valid);
    end
    if (rst_n && product_valid) begin
      assert (!sum_valid);
    end
  end

  // round and saturate into the output buffer

  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [34:0] shifted;
        shifted = $signed(total[c][part][42:8]) >>> output_shift;
        if (shifted > 35'sd32767) begin
          write_data[c][16*part +: 16] = 16'h7FFF;
          clipped[c][part] = 1'b1;
        end else if (shifted < -35'sd32768) begin
          write_data[c][16*part +: 16] = 16'h8000;
          clipped[c][part] = 1'b1;
        end else begin
          write_data[c][16*part +: 16] = shifted[15:0];
          clipped[c][part] = 1'b0;
        end
      end
    end
  end

  assign write_valid = total_valid && accepting;
  assign write_beam = total_beam;
  assign saturated = write_valid && (|clipped);

endmodule
