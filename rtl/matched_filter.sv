module matched_filter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [13:0]  start_index,
  input  logic [255:0] taps,
  input  logic         common_valid,
  input  logic [15:0]  common_index,
  input  logic [13:0]  first_output,
  output logic         busy,
  output logic         done,

  output logic         hr_valid,
  output logic [7:0]   hr_addr,
  output logic [15:0]  hr_index,
  input  logic [127:0] hr_data,
  input  logic [3:0]   hr_tag_ok,

  output logic         mf_valid,
  output logic [3:0]   mf_element,
  output logic [13:0]  mf_index,
  output logic [175:0] mf_data
);

  logic [4:0]  word;
  logic [2:0]  pair;
  logic [15:0] base_index;
  logic        window_active;

  logic [15:0] start_base;
  logic [13:0] start_age;

  assign start_base = {start_index, 2'b00} - 16'd60;
  assign start_age = start_index - first_output;

  // read sequence, 32 words for each element pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hr_valid <= 1'b0;
      hr_addr <= '0;
      hr_index <= '0;
      word <= '0;
      pair <= '0;
      base_index <= '0;
      window_active <= 1'b0;
      mf_index <= '0;
    end else if (!hr_valid) begin
      if (start && !busy) begin
        hr_valid <= 1'b1;
        hr_addr <= {3'd0, start_base[5:1]};
        hr_index <= start_base;
        word <= '0;
        pair <= '0;
        base_index <= start_base;
        window_active <= common_valid && (start_age < 14'd16);
        mf_index <= start_index;
      end
    end else if (word == 5'd31) begin
      word <= '0;
      pair <= pair + 3'd1;
      hr_addr <= {pair + 3'd1, base_index[5:1]};
      hr_index <= base_index;
      if (pair == 3'd7) begin
        hr_valid <= 1'b0;
      end
    end else begin
      word <= word + 5'd1;
      hr_addr[4:0] <= hr_addr[4:0] + 5'd1;
      hr_index <= hr_index + 16'd2;
    end
  end

  // tap bits and start window, aligned with the read data
  logic       even_before;
  logic       odd_before;
  logic [3:0] tap_even;
  logic [3:0] tap_odd;

  assign even_before = 16'(hr_index - common_index) >= 16'h8000;
  assign odd_before = 16'({hr_index[15:1], 1'b1} - common_index) >= 16'h8000;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [63:0] code_taps;
      code_taps = taps[64 * k +: 64];
      tap_even[k] = code_taps[{~word, 1'b1}];
      tap_odd[k] = code_taps[{~word, 1'b0}];
    end
  end

  logic       issue_valid_1;
  logic       issue_first_1;
  logic       issue_last_1;
  logic [2:0] issue_pair_1;
  logic [3:0] tap_even_1;
  logic [3:0] tap_odd_1;
  logic       zero_even_1;
  logic       zero_odd_1;
  logic       issue_valid_2;
  logic       issue_first_2;
  logic       issue_last_2;
  logic [2:0] issue_pair_2;
  logic [3:0] tap_even_2;
  logic [3:0] tap_odd_2;
  logic       zero_even_2;
  logic       zero_odd_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_1 <= 1'b0;
      issue_valid_2 <= 1'b0;
    end else begin
      issue_valid_1 <= hr_valid;
      issue_valid_2 <= issue_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    issue_first_1 <= word == 5'd0;
    issue_last_1 <= word == 5'd31;
    issue_pair_1 <= pair;
    tap_even_1 <= tap_even;
    tap_odd_1 <= tap_odd;
    zero_even_1 <= window_active && even_before;
    zero_odd_1 <= window_active && odd_before;
    issue_first_2 <= issue_first_1;
    issue_last_2 <= issue_last_1;
    issue_pair_2 <= issue_pair_1;
    tap_even_2 <= tap_even_1;
    tap_odd_2 <= tap_odd_1;
    zero_even_2 <= zero_even_1;
    zero_odd_2 <= zero_odd_1;
  end

  // signed pair sums
  // a negated sample is its inverse plus one, so both carries enter as a third operand
  // two negated -32768 samples give +65536, hence 18 bits
  logic [3:0]  keep;
  logic [17:0] pair_sum [2][4][2];

  assign keep[0] = hr_tag_ok[0] && !zero_even_2;
  assign keep[1] = hr_tag_ok[1] && !zero_odd_2;
  assign keep[2] = hr_tag_ok[2] && !zero_even_2;
  assign keep[3] = hr_tag_ok[3] && !zero_odd_2;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 4; k++) begin
        for (int part = 0; part < 2; part++) begin
          logic [15:0] even_sample;
          logic [15:0] odd_sample;
          logic [15:0] even_term;
          logic [15:0] odd_term;
          even_sample = keep[2 * bank] ? hr_data[64 * bank + 16 * part +: 16] : 16'd0;
          odd_sample = keep[2 * bank + 1] ? hr_data[64 * bank + 32 + 16 * part +: 16] : 16'd0;
          even_term = even_sample ^ {16{tap_even_2[k]}};
          odd_term = odd_sample ^ {16{tap_odd_2[k]}};
          pair_sum[bank][k][part] = {{2{even_term[15]}}, even_term}
                                  + {{2{odd_term[15]}}, odd_term}
                                  + {16'd0, tap_even_2[k] && tap_odd_2[k], tap_even_2[k] ^ tap_odd_2[k]};
        end
      end
    end
  end

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_pair;
  logic [17:0] sum_reg [2][4][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= issue_first_2;
    sum_last <= issue_last_2;
    sum_pair <= issue_pair_2;
    sum_reg <= pair_sum;
  end

  // accumulate over the 32 words
  logic [22:0]  accumulator [2][4][2];
  logic [22:0]  accumulate_next [2][4][2];
  logic [175:0] result [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 4; k++) begin
        for (int part = 0; part < 2; part++) begin
          logic [22:0] previous;
          logic [22:0] total;
          previous = sum_first ? 23'd0 : accumulator[bank][k][part];
          total = previous + {{5{sum_reg[bank][k][part][17]}}, sum_reg[bank][k][part]};
          accumulate_next[bank][k][part] = total;

          // only +2^21 can leave the 22-bit range
          if (total[22] != total[21]) begin
            result[bank][44 * k + 22 * part +: 22] = {total[22], {21{~total[22]}}};
          end else begin
            result[bank][44 * k + 22 * part +: 22] = total[21:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= accumulate_next;
    end
  end

  // element e at once, element e+8 sixteen cycles later
  logic         high_pending;
  logic [3:0]   high_count;
  logic [2:0]   high_pair;
  logic [175:0] high_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid <= 1'b0;
      mf_element <= '0;
      high_pending <= 1'b0;
      high_count <= '0;
      high_pair <= '0;
      done <= 1'b0;
    end else begin
      mf_valid <= 1'b0;
      done <= 1'b0;
      if (sum_valid && sum_last) begin
        mf_valid <= 1'b1;
        mf_element <= {1'b0, sum_pair};
        high_pending <= 1'b1;
        high_count <= 4'd15;
        high_pair <= sum_pair;
      end else if (high_pending) begin
        high_count <= high_count - 4'd1;
        if (high_count == 4'd0) begin
          mf_valid <= 1'b1;
          mf_element <= {1'b1, high_pair};
          high_pending <= 1'b0;
          done <= high_pair == 3'd7;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      mf_data <= result[0];
      high_data <= result[1];
    end else if (high_pending && high_count == 4'd0) begin
      mf_data <= high_data;
    end
  end

  // output pulses must fall before the clock gate closes
  assign busy = hr_valid
             || issue_valid_1
             || issue_valid_2
             || sum_valid
             || high_pending
             || mf_valid
             || done;

endmodule
