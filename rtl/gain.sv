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

  logic                                        product_valid;
  logic [5:0]                                  product_beam;
  logic [BEAM_CHANNELS-1:0][1:0][34:0]         product_low;
  logic [BEAM_CHANNELS-1:0][1:0][34:0]         product_high;

  logic                                        total_valid;
  logic [5:0]                                  total_beam;
  logic [BEAM_CHANNELS-1:0][1:0][42:0]         total;

  logic [BEAM_CHANNELS-1:0][1:0]               clipped;

  // gain ramp, a ping in the cycle of a start applies to that output

  assign ramp_base = ping_start ? gain_start : ramp;
  assign ramp_sum = 17'(ramp_base) + 17'(gain_slope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= 16'd256;
      output_gain <= 16'd256;
      output_shift <= 4'd0;
    end else begin
      if (output_start) begin
        output_gain <= ramp_base;
        output_shift <= out_shift;
        if (ramp_sum > 17'(gain_max)) begin
          ramp <= gain_max;
        end else begin
          ramp <= ramp_sum[15:0];
        end
      end else if (ping_start) begin
        ramp <= gain_start;
      end
    end
  end

  // multiply, first stage: two 26 x 8 products

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid && accepting;
    end
  end

  always_ff @(posedge clk) begin
    product_beam <= sum_beam;
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        product_low[c][part] <= 35'($signed(sum_data[c][part]) * $signed({1'b0, output_gain[7:0]}));
        product_high[c][part] <= 35'($signed(sum_data[c][part]) * $signed({1'b0, output_gain[15:8]}));
      end
    end
  end

  // multiply, second stage: sum of the halves and the rounding bit

  assign round_bit = 43'(1) << (5'd7 + 5'(output_shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid && accepting;
    end
  end

  always_ff @(posedge clk) begin
    total_beam <= product_beam;
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        total[c][part] <= {product_high[c][part], 8'd0} + 43'($signed(product_low[c][part])) + round_bit;
      end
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
