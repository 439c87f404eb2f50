module xtalk_cancel (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  coefficients,
  input  logic [2:0]   shift,
  output logic         busy,

  input  logic         mf_valid,
  input  logic [3:0]   mf_element,
  input  logic [13:0]  mf_index,
  input  logic [175:0] mf_data,

  output logic         vw_valid,
  output logic [13:0]  vw_index,
  output logic [4:0]   vw_word,
  output logic [63:0]  vw_data,
  output logic         vw_first,
  output logic         vw_last,
  output logic         sat_event
);

  // element context, held for 16 cycles
  logic [21:0] filtered [4][2];
  logic [3:0]  element;

  always_ff @(posedge clk) begin
    if (mf_valid) begin
      for (int k = 0; k < 4; k++) begin
        filtered[k][0] <= mf_data[44 * k + 22 +: 22];
        filtered[k][1] <= mf_data[44 * k +: 22];
      end
      element <= mf_element;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vw_index <= '0;
    end else if (mf_valid) begin
      vw_index <= mf_index;
    end
  end

  // product schedule
  // step s multiplies c_kj by one component of y_j
  // a y is ready six cycles after the step of its last product, which sets this
  // order and leaves steps 10 and 11 empty
  typedef struct packed {
    logic       valid;
    logic [1:0] code;
    logic [1:0] source;
    logic [2:0] coefficient;
    logic       part;
    logic       first;
    logic       last;
  } step_t;

  localparam step_t SCHEDULE [16] = '{
    '{valid: 1'b1, code: 2'd1, source: 2'd0, coefficient: 3'd0, part: 1'b0, first: 1'b1, last: 1'b1},
    '{valid: 1'b1, code: 2'd1, source: 2'd0, coefficient: 3'd0, part: 1'b1, first: 1'b1, last: 1'b1},
    '{valid: 1'b1, code: 2'd2, source: 2'd0, coefficient: 3'd1, part: 1'b0, first: 1'b1, last: 1'b0},
    '{valid: 1'b1, code: 2'd2, source: 2'd0, coefficient: 3'd1, part: 1'b1, first: 1'b1, last: 1'b0},
    '{valid: 1'b1, code: 2'd3, source: 2'd0, coefficient: 3'd3, part: 1'b0, first: 1'b1, last: 1'b0},
    '{valid: 1'b1, code: 2'd3, source: 2'd0, coefficient: 3'd3, part: 1'b1, first: 1'b1, last: 1'b0},
    '{valid: 1'b1, code: 2'd2, source: 2'd1, coefficient: 3'd2, part: 1'b0, first: 1'b0, last: 1'b1},
    '{valid: 1'b1, code: 2'd2, source: 2'd1, coefficient: 3'd2, part: 1'b1, first: 1'b0, last: 1'b1},
    '{valid: 1'b1, code: 2'd3, source: 2'd1, coefficient: 3'd4, part: 1'b0, first: 1'b0, last: 1'b0},
    '{valid: 1'b1, code: 2'd3, source: 2'd1, coefficient: 3'd4, part: 1'b1, first: 1'b0, last: 1'b0},
    '{valid: 1'b0, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b0, first: 1'b0, last: 1'b0},
    '{valid: 1'b0, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b0, first: 1'b0, last: 1'b0},
    '{valid: 1'b1, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b0, first: 1'b0, last: 1'b1},
    '{valid: 1'b1, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b1, first: 1'b0, last: 1'b1},
    '{valid: 1'b0, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b0, first: 1'b0, last: 1'b0},
    '{valid: 1'b0, code: 2'd3, source: 2'd2, coefficient: 3'd5, part: 1'b0, first: 1'b0, last: 1'b0}
  };

  logic       slot_active;
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot <= '0;
    end else if (mf_valid) begin
      slot_active <= 1'b1;
      slot <= '0;
    end else if (slot == 4'd13) begin
      slot_active <= 1'b0;
      slot <= '0;
    end else if (slot_active) begin
      slot <= slot + 4'd1;
    end
  end

  step_t step;

  assign step = SCHEDULE[slot];

  logic [23:0] corrected [1:3][2];
  logic [23:0] operand_y;
  logic [15:0] operand_c;

  always_comb begin
    case (step.source)
      2'd0: operand_y = {{2{filtered[0][step.part][21]}}, filtered[0][step.part]};
      2'd1: operand_y = corrected[1][step.part];
      default: operand_y = corrected[2][step.part];
    endcase
    operand_c = coefficients[16 * step.coefficient +: 16];
  end

  typedef struct packed {
    logic       valid;
    logic [1:0] code;
    logic       part;
    logic       first;
    logic       last;
    logic [3:0] element;
  } tag_t;

  tag_t issue_tag;

  assign issue_tag = '{
    valid: slot_active && step.valid,
    code: step.code,
    part: step.part,
    first: step.first,
    last: step.last,
    element: element
  };

  // multiply in four small products
  // y = yh * 2^12 + yl and c = ch * 2^8 + cl, with yl and cl unsigned
  tag_t               operand_tag;
  logic signed [23:0] operand_y_reg;
  logic        [15:0] operand_c_reg;
  tag_t               partial_tag;
  logic signed [20:0] product_ll;
  logic signed [20:0] product_lh;
  logic signed [20:0] product_hl;
  logic signed [19:0] product_hh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      partial_tag <= '0;
    end else begin
      operand_tag <= issue_tag;
      partial_tag <= operand_tag;
    end
  end

  always_ff @(posedge clk) begin
    operand_y_reg <= operand_y;
    operand_c_reg <= operand_c;
    product_ll <= 21'(signed'({1'b0, operand_y_reg[11:0]})) * 21'(signed'({1'b0, operand_c_reg[7:0]}));
    product_lh <= 21'(signed'({1'b0, operand_y_reg[11:0]})) * 21'(signed'(operand_c_reg[15:8]));
    product_hl <= 21'(signed'(operand_y_reg[23:12])) * 21'(signed'({1'b0, operand_c_reg[7:0]}));
    product_hh <= 20'(signed'(operand_y_reg[23:12])) * 20'(signed'(operand_c_reg[15:8]));
  end

  // negated product in carry-save form
  // every inverted term needs a +1, and the free low bit of each carry vector
  // takes one of them, two here and two in the sum below
  logic [41:0] negated [4];
  logic [41:0] level_sum;
  logic [41:0] level_carry;
  tag_t        negated_tag;
  logic [41:0] negated_sum;
  logic [41:0] negated_carry;

  always_comb begin
    negated[0] = ~42'(product_ll);
    negated[1] = ~(42'(product_lh) <<< 8);
    negated[2] = ~(42'(product_hl) <<< 12);
    negated[3] = ~(42'(product_hh) <<< 20);
    level_sum = negated[0] ^ negated[1] ^ negated[2];
    level_carry = {(negated[0][40:0] & negated[1][40:0])
                 | (negated[0][40:0] & negated[2][40:0])
                 | (negated[1][40:0] & negated[2][40:0]), 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negated_tag <= '0;
    end else begin
      negated_tag <= partial_tag;
    end
  end

  always_ff @(posedge clk) begin
    negated_sum <= level_sum ^ level_carry ^ negated[3];
    negated_carry <= {(level_sum[40:0] & level_carry[40:0])
                    | (level_sum[40:0] & negated[3][40:0])
                    | (level_carry[40:0] & negated[3][40:0]), 1'b1};
  end

  // chained sums, low half then high half
  // the rounding constant 2^13 is folded into the first term
  logic [41:0] sum_code [2:3][2];
  logic [41:0] sum_base;
  logic [41:0] base_sum;
  logic [41:0] base_carry;
  logic [21:0] low_next;

  always_comb begin
    if (negated_tag.first) begin
      sum_base = {{6{filtered[negated_tag.code][negated_tag.part][21]}},
                  filtered[negated_tag.code][negated_tag.part], 14'h2000};
    end else begin
      sum_base = sum_code[negated_tag.code][negated_tag.part];
    end
    base_sum = sum_base ^ negated_sum ^ negated_carry;
    base_carry = {(sum_base[40:0] & negated_sum[40:0])
                | (sum_base[40:0] & negated_carry[40:0])
                | (negated_sum[40:0] & negated_carry[40:0]), 1'b1};
    low_next = {1'b0, base_sum[20:0]} + {1'b0, base_carry[20:0]} + 22'd1;
  end

  logic        low_valid;
  logic        low_final;
  logic [1:0]  low_code;
  logic        low_part;
  logic [3:0]  low_element;
  logic [20:0] low_sum;
  logic        low_carry;
  logic [20:0] high_sum;
  logic [20:0] high_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_final <= 1'b0;
    end else begin
      low_valid <= negated_tag.valid;
      low_final <= negated_tag.valid && negated_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    low_code <= negated_tag.code;
    low_part <= negated_tag.part;
    low_element <= negated_tag.element;
    low_sum <= low_next[20:0];
    low_carry <= low_next[21];
    high_sum <= base_sum[41:21];
    high_carry <= base_carry[41:21];
  end

  logic [41:0] sum_next;

  assign sum_next = {high_sum + high_carry + 21'(low_carry), low_sum};

  logic        sum_final;
  logic [1:0]  sum_code_number;
  logic        sum_part;
  logic [3:0]  sum_element;
  logic [27:0] sum_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_final <= 1'b0;
    end else begin
      sum_final <= low_final;
    end
  end

  always_ff @(posedge clk) begin
    sum_code_number <= low_code;
    sum_part <= low_part;
    sum_element <= low_element;
    sum_shifted <= sum_next[41:14];
    if (low_valid && low_code != 2'd1) begin
      sum_code[low_code][low_part] <= sum_next;
    end
  end

  // corrected codes, 24-bit saturation
  logic [23:0] sum_saturated;

  always_comb begin
    if (sum_shifted[27:23] == 5'b00000 || sum_shifted[27:23] == 5'b11111) begin
      sum_saturated = sum_shifted[23:0];
    end else begin
      sum_saturated = {sum_shifted[27], {23{~sum_shifted[27]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_final) begin
      corrected[sum_code_number][sum_part] <= sum_saturated;
    end
  end

  // a word is ready when the Q part of its odd code is
  logic       word_ready;
  logic       word_high;
  logic [3:0] word_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
      word_high <= 1'b0;
      word_element <= '0;
    end else begin
      word_ready <= sum_final && sum_part && sum_code_number[0];
      word_high <= sum_code_number[1];
      word_element <= sum_element;
    end
  end

  // rounding
  logic [2:0]  shift_amount;
  logic [24:0] round_constant;
  logic [23:0] word_value [2][2];

  assign shift_amount = (shift == 3'd7) ? 3'd6 : shift;
  assign round_constant = (shift_amount == 3'd0) ? 25'd0 : 25'd1 << (shift_amount - 3'd1);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (word_high) begin
        word_value[0][part] = corrected[2][part];
        word_value[1][part] = corrected[3][part];
      end else begin
        word_value[0][part] = {{2{filtered[0][part][21]}}, filtered[0][part]};
        word_value[1][part] = corrected[1][part];
      end
    end
  end

  logic        round_valid;
  logic [4:0]  round_word;
  logic [24:0] rounded [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_word <= '0;
    end else begin
      round_valid <= word_ready;
      round_word <= {word_element, word_high};
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        rounded[half][part] <= {word_value[half][part][23], word_value[half][part]} + round_constant;
      end
    end
  end

  // shift and 16-bit saturation
  logic [24:0] shifted [2][2];
  logic [15:0] clipped [2][2];
  logic [3:0]  clip;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        shifted[half][part] = 25'($signed(rounded[half][part]) >>> shift_amount);
        if (shifted[half][part][24:15] == 10'd0 || shifted[half][part][24:15] == 10'h3FF) begin
          clipped[half][part] = shifted[half][part][15:0];
          clip[2 * half + part] = 1'b0;
        end else begin
          clipped[half][part] = {shifted[half][part][24], {15{~shifted[half][part][24]}}};
          clip[2 * half + part] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vw_valid <= 1'b0;
      vw_word <= '0;
      vw_first <= 1'b0;
      vw_last <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      vw_valid <= round_valid;
      vw_word <= round_word;
      vw_first <= round_valid && round_word == 5'd0;
      vw_last <= round_valid && round_word == 5'd31;
      sat_event <= round_valid && (clip != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    vw_data <= {clipped[1][0], clipped[1][1], clipped[0][0], clipped[0][1]};
  end

  assign busy = slot_active
             || operand_tag.valid
             || partial_tag.valid
             || negated_tag.valid
             || low_valid
             || sum_final
             || word_ready
             || round_valid
             || vw_valid
             || sat_event;

endmodule
