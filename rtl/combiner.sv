module combiner
  import atrato_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [PARTITIONS-1:0]                      part_valid,
  input  logic [PARTITIONS-1:0][5:0]                 part_beam,
  input  logic [PARTITIONS-1:0][PART_WIDTH-1:0]      part_data,

  input  logic [PARTITIONS-1:0]                      mask,
  input  logic                                       accepting,

  output logic                                       sum_valid,
  output logic [5:0]                                 sum_beam,
  output logic [BEAM_CHANNELS-1:0][1:0][25:0]        sum_data
);

  // channel c, part 1 is I and part 0 is Q
  typedef logic [BEAM_CHANNELS-1:0][1:0][23:0] partial_t;

  partial_t [PARTITIONS-1:0]                    input_data;
  logic [PARTITIONS-1:0]                        input_valid;
  logic [PARTITIONS-1:0][5:0]                   input_beam;
  logic [PARTITIONS-1:0]                        enable;
  logic [5:0]                                   beam;

  logic                                         pair_valid;
  logic [5:0]                                   pair_beam;
  logic [1:0][BEAM_CHANNELS-1:0][1:0][24:0]     pair_sum;

  // top input register, after the arm route

  // the mask is applied as the partials are registered, so the pair sums are
  // plain adds between registers in the corner region
  assign enable = part_valid & mask & {PARTITIONS{accepting}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= part_valid & {PARTITIONS{accepting}};
    end
  end

  always_ff @(posedge clk) begin
    input_beam <= part_beam;
    for (int p = 0; p < PARTITIONS; p++) begin
      input_data[p] <= enable[p] ? part_data[p] : '0;
    end
  end

  // the partitions run in step, so the first valid one gives the beam
  always_comb begin
    beam = input_beam[0];
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (input_valid[p]) begin
        beam = input_beam[p];
      end
    end
  end

  // pair sums

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= (|input_valid) && accepting;
    end
  end

  always_ff @(posedge clk) begin
    pair_beam <= beam;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < BEAM_CHANNELS; c++) begin
        for (int part = 0; part < 2; part++) begin
          pair_sum[k][c][part] <= 25'(signed'(input_data[2*k][c][part])) + 25'(signed'(input_data[2*k+1][c][part]));
        end
      end
    end
  end

  // four-way sum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid && accepting;
    end
  end

  // the sum is held until the next beam, since the gain multiply takes two cycles
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_beam <= pair_beam;
    end
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      for (int part = 0; part < 2; part++) begin
        if (pair_valid) begin
          sum_data[c][part] <= 26'(signed'(pair_sum[0][c][part])) + 26'(signed'(pair_sum[1][c][part]));
        end
      end
    end
  end

endmodule
