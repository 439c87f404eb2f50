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

  // Booth rows and their carry-save sums are taken modulo 2^42, which holds
  // every 26 x 16 product with its rounding bit
  localparam int WIDTH = 42;
  localparam int DIGITS = 8;

  typedef logic [WIDTH-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } compressed_t;

  function automatic compressed_t compress(input row_t a, input row_t b, input row_t c);
    compressed_t result;
    result.sum = a ^ b ^ c;
    result.carry = row_t'(((a & b) | (a & c) | (b & c)) << 1);
    return result;
  endfunction

  logic [15:0]                                 ramp;
  logic [15:0]                                 ramp_base;
  logic [16:0]                                 ramp_sum;
  logic [3:0]                                  output_shift;
  logic [15:0]                                 round_place;
  row_t                                        round_bit;

  logic                                        ping_q;
  logic                                        start_q;

  logic [DIGITS-1:0]                           digit_one;
  logic [DIGITS-1:0]                           digit_two;
  logic [DIGITS-1:0]                           digit_negative;
  logic                                        digit_top;
  logic [16:0]                                 gain_bits;
  logic [DIGITS-1:0]                           next_one;
  logic [DIGITS-1:0]                           next_two;
  logic [DIGITS-1:0]                           next_negative;

  row_t [BEAM_CHANNELS-1:0][1:0][DIGITS:0]     rows;
  compressed_t [BEAM_CHANNELS-1:0][1:0]        reduced;

  logic                                        product_valid;
  logic [5:0]                                  product_beam;
  compressed_t [BEAM_CHANNELS-1:0][1:0]        product;

  compressed_t [BEAM_CHANNELS-1:0][1:0]        rounded;
  row_t [BEAM_CHANNELS-1:0][1:0]               total_next;
  logic                                        total_valid;
  logic [5:0]                                  total_beam;
  logic [BEAM_CHANNELS-1:0][1:0][WIDTH-1:8]    total;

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

  // radix-4 Booth digits of the output gain, bit 15 alone forms the top row
  assign gain_bits = {ramp_base, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic high;
      logic middle;
      logic low;
      high = gain_bits[2*j+2];
      middle = gain_bits[2*j+1];
      low = gain_bits[2*j];
      next_one[j] = middle ^ low;
      next_two[j] = (high && !middle && !low) || (!high && middle && low);
      next_negative[j] = high && !(middle && low);
    end
  end

  // the gain is held as its digits, 1.0 (digit 4 at one) after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= 16'd256;
      digit_one <= 8'b0001_0000;
      digit_two <= 8'b0000_0000;
      digit_negative <= 8'b0000_0000;
      digit_top <= 1'b0;
      output_shift <= 4'd0;
      round_place <= 16'd1;
    end else begin
      if (start_q) begin
        digit_one <= next_one;
        digit_two <= next_two;
        digit_negative <= next_negative;
        digit_top <= ramp_base[15];
        output_shift <= out_shift;
        round_place <= 16'd1 << out_shift;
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

  // Booth rows

  // Each row carries its sign as an inverted top bit, which adds 2^26 at the
  // row's place (2^25 for the top row). Row 0 holds the constant that takes
  // these back, and a negative digit adds its one in a free place of the
  // next row.
  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        logic [26:0] once;
        logic [26:0] twice;
        logic [26:0] partial;
        logic [25:0] top_row;
        once = 27'($signed(sum_data[c][part]));
        twice = once << 1;
        for (int j = 0; j < DIGITS; j++) begin
          partial = ((once & {27{digit_one[j]}}) | (twice & {27{digit_two[j]}})) ^ {27{digit_negative[j]}};
          if (j == 0) begin
            rows[c][part][j] = row_t'({~partial[26], partial[26], partial[26], partial[25:0]});
            for (int k = 29; k < 40; k += 2) begin
              rows[c][part][j][k] = 1'b1;
            end
          end else begin
            rows[c][part][j] = row_t'({~partial[26], partial[25:0]}) << (2 * j);
            rows[c][part][j][2*j-2] = digit_negative[j-1];
          end
        end
        top_row = digit_top ? sum_data[c][part] : 26'd0;
        rows[c][part][DIGITS] = row_t'({~top_row[25], top_row[24:0]}) << 16;
        rows[c][part][DIGITS][14] = digit_negative[DIGITS-1];
      end
    end
  end

  // nine rows to two in four carry-save levels
  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        compressed_t first [3];
        compressed_t second [2];
        compressed_t third;
        for (int k = 0; k < 3; k++) begin
          first[k] = compress(rows[c][part][3*k], rows[c][part][3*k+1], rows[c][part][3*k+2]);
        end
        second[0] = compress(first[0].sum, first[0].carry, first[1].sum);
        second[1] = compress(first[1].carry, first[2].sum, first[2].carry);
        third = compress(second[0].sum, second[0].carry, second[1].sum);
        reduced[c][part] = compress(third.sum, third.carry, second[1].carry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid && accepting;
    end
  end

  always_ff @(posedge clk) begin
    product_beam <= sum_beam;
    product <= reduced;
  end

  // rounding bit and the one carry-propagate add

  assign round_bit = row_t'(round_place) << 7;

  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        rounded[c][part] = compress(product[c][part].sum, product[c][part].carry, round_bit);
      end
    end
  end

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
        total_next[c][part] = rounded[c][part].sum + rounded[c][part].carry;
      end
    end
  end

  always_ff @(posedge clk) begin
    total_beam <= product_beam;
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        total[c][part] <= total_next[c][part][WIDTH-1:8];
      end
    end
  end

  // round and saturate into the output buffer

  always_comb begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [WIDTH-9:0] shifted;
        shifted = $signed(total[c][part]) >>> output_shift;
        if (shifted > 34'sd32767) begin
          write_data[c][16*part +: 16] = 16'h7FFF;
          clipped[c][part] = 1'b1;
        end else if (shifted < -34'sd32768) begin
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
