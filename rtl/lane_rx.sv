module lane_rx (
  input        clk,
  input        rst_n,
  input  [9:0] rx_code,
  output       byte_valid,
  output       byte_k,
  output [7:0] byte_data,
  output       locked,
  output       code_error_toggle
);

  // which running disparity a sub-block is legal under: bit 0 negative, bit 1 positive
  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] NEG = 2'b01;
  localparam logic [1:0] POS = 2'b10;
  localparam logic [1:0] ANY = 2'b11;

  logic [9:0] code_q;
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_lookup;
  logic [6:0] six_entry;
  logic [5:0] four_entry;
  logic [1:0] six_use;
  logic [4:0] six_value;
  logic [1:0] four_use;
  logic [2:0] four_value;
  logic       four_alternate;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       rd_q;
  logic       rd_middle;
  logic       rd_next;
  logic       k28;
  logic       k28_positive;
  logic       kx7;
  logic       alternate_needed;
  logic       six_ok;
  logic       four_ok;
  logic       seven_ok;
  logic       code_error;
  logic       decoded_k;
  logic       idle;
  logic       frame_start;
  logic [6:0] frame_left;
  logic       locked_q;
  logic [1:0] streak;
  logic       toggle_q;
  logic       byte_valid_q;
  logic       byte_k_q;
  logic [7:0] byte_data_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= '0;
    end else begin
      code_q <= rx_code;
    end
  end

  // abcdei and fghj, transmitted bit a first
  assign six = {code_q[0], code_q[1], code_q[2], code_q[3], code_q[4], code_q[5]};
  assign four = {code_q[6], code_q[7], code_q[8], code_q[9]};

  // 5b/6b table
  always_comb begin
    case (six)
      6'b100111: six_entry = {NEG, 5'd0};
      6'b011000: six_entry = {POS, 5'd0};
      6'b011101: six_entry = {NEG, 5'd1};
      6'b100010: six_entry = {POS, 5'd1};
      6'b101101: six_entry = {NEG, 5'd2};
      6'b010010: six_entry = {POS, 5'd2};
      6'b110001: six_entry = {ANY, 5'd3};
      6'b110101: six_entry = {NEG, 5'd4};
      6'b001010: six_entry = {POS, 5'd4};
      6'b101001: six_entry = {ANY, 5'd5};
      6'b011001: six_entry = {ANY, 5'd6};
      6'b111000: six_entry = {NEG, 5'd7};
      6'b000111: six_entry = {POS, 5'd7};
      6'b111001: six_entry = {NEG, 5'd8};
      6'b000110: six_entry = {POS, 5'd8};
      6'b100101: six_entry = {ANY, 5'd9};
      6'b010101: six_entry = {ANY, 5'd10};
      6'b110100: six_entry = {ANY, 5'd11};
      6'b001101: six_entry = {ANY, 5'd12};
      6'b101100: six_entry = {ANY, 5'd13};
      6'b011100: six_entry = {ANY, 5'd14};
      6'b010111: six_entry = {NEG, 5'd15};
      6'b101000: six_entry = {POS, 5'd15};
      6'b011011: six_entry = {NEG, 5'd16};
      6'b100100: six_entry = {POS, 5'd16};
      6'b100011: six_entry = {ANY, 5'd17};
      6'b010011: six_entry = {ANY, 5'd18};
      6'b110010: six_entry = {ANY, 5'd19};
      6'b001011: six_entry = {ANY, 5'd20};
      6'b101010: six_entry = {ANY, 5'd21};
      6'b011010: six_entry = {ANY, 5'd22};
      6'b111010: six_entry = {NEG, 5'd23};
      6'b000101: six_entry = {POS, 5'd23};
      6'b110011: six_entry = {NEG, 5'd24};
      6'b001100: six_entry = {POS, 5'd24};
      6'b100110: six_entry = {ANY, 5'd25};
      6'b010110: six_entry = {ANY, 5'd26};
      6'b110110: six_entry = {NEG, 5'd27};
      6'b001001: six_entry = {POS, 5'd27};
      6'b001110: six_entry = {ANY, 5'd28};
      6'b101110: six_entry = {NEG, 5'd29};
      6'b010001: six_entry = {POS, 5'd29};
      6'b011110: six_entry = {NEG, 5'd30};
      6'b100001: six_entry = {POS, 5'd30};
      6'b101011: six_entry = {NEG, 5'd31};
      6'b010100: six_entry = {POS, 5'd31};
      6'b001111: six_entry = {NEG, 5'd28};
      6'b110000: six_entry = {POS, 5'd28};
      default: six_entry = {NONE, 5'd0};
    endcase
  end

  assign six_use = six_entry[6:5];
  assign six_value = six_entry[4:0];
  assign k28 = (six == 6'b001111) | (six == 6'b110000);
  assign k28_positive = (six == 6'b110000);

  // K28.y after 110000 carries the complement of its 4b code
  assign four_lookup = k28_positive ? ~four : four;

  // 3b/4b table, last bit marks the alternate D.x.A7 form
  always_comb begin
    case (four_lookup)
      4'b1011: four_entry = {NEG, 3'd0, 1'b0};
      4'b0100: four_entry = {POS, 3'd0, 1'b0};
      4'b1001: four_entry = {ANY, 3'd1, 1'b0};
      4'b0101: four_entry = {ANY, 3'd2, 1'b0};
      4'b1100: four_entry = {NEG, 3'd3, 1'b0};
      4'b0011: four_entry = {POS, 3'd3, 1'b0};
      4'b1101: four_entry = {NEG, 3'd4, 1'b0};
      4'b0010: four_entry = {POS, 3'd4, 1'b0};
      4'b1010: four_entry = {ANY, 3'd5, 1'b0};
      4'b0110: four_entry = {ANY, 3'd6, 1'b0};
      4'b1110: four_entry = {NEG, 3'd7, 1'b0};
      4'b0001: four_entry = {POS, 3'd7, 1'b0};
      4'b0111: four_entry = {NEG, 3'd7, 1'b1};
      4'b1000: four_entry = {POS, 3'd7, 1'b1};
      default: four_entry = {NONE, 3'd0, 1'b0};
    endcase
  end

  assign four_use = four_entry[5:4];
  assign four_value = four_entry[3:1];
  assign four_alternate = four_entry[0];

  // running disparity after each sub-block, also defined for invalid codes
  always_comb begin
    six_ones = '0;
    for (int n = 0; n < 6; n++) begin
      six_ones = six_ones + {2'b00, six[n]};
    end
    four_ones = '0;
    for (int n = 0; n < 4; n++) begin
      four_ones = four_ones + {2'b00, four[n]};
    end
  end

  always_comb begin
    if (six_ones > 3'd3) begin
      rd_middle = 1'b1;
    end else if (six_ones < 3'd3) begin
      rd_middle = 1'b0;
    end else if (six == 6'b000111) begin
      rd_middle = 1'b1;
    end else if (six == 6'b111000) begin
      rd_middle = 1'b0;
    end else begin
      rd_middle = rd_q;
    end
  end

  always_comb begin
    if (four_ones > 3'd2) begin
      rd_next = 1'b1;
    end else if (four_ones < 3'd2) begin
      rd_next = 1'b0;
    end else if (four == 4'b0011) begin
      rd_next = 1'b1;
    end else if (four == 4'b1100) begin
      rd_next = 1'b0;
    end else begin
      rd_next = rd_middle;
    end
  end

  // table membership under the current running disparity
  assign six_ok = rd_q ? six_use[1] : six_use[0];
  assign four_ok = (k28 | rd_middle) ? four_use[1] : four_use[0];
  assign kx7 = four_alternate & ~k28 & ((six_value == 5'd23) | (six_value == 5'd27) | (six_value == 5'd29) | (six_value == 5'd30));

  // D.x.A7 replaces D.x.P7 exactly where P7 would give a run of five
  assign alternate_needed = k28 | (rd_middle ? ((six_value == 5'd11) | (six_value == 5'd13) | (six_value == 5'd14)) : ((six_value == 5'd17) | (six_value == 5'd18) | (six_value == 5'd20)));
  assign seven_ok = (four_value != 3'd7) | kx7 | (four_alternate == alternate_needed);

  assign code_error = ~(six_ok & four_ok & seven_ok);
  assign decoded_k = k28 | kx7;
  assign idle = (six == 6'b001111 && four == 4'b1010) || (six == 6'b110000 && four == 4'b0101);
  assign frame_start = decoded_k & (four_value == 3'd7) & (six_value == 5'd27);

  // lock state, streak counts idles while unlocked and code errors while locked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q <= 1'b0;
      locked_q <= 1'b0;
      streak <= '0;
      frame_left <= '0;
      toggle_q <= 1'b0;
      byte_valid_q <= 1'b0;
      byte_k_q <= 1'b0;
      byte_data_q <= '0;
    end else begin
      rd_q <= rd_next;
      byte_valid_q <= 1'b0;
      if (!locked_q) begin
        if (idle && (streak == 2'd0 || !code_error)) begin
          if (streak == 2'd2) begin
            locked_q <= 1'b1;
            streak <= '0;
          end else begin
            streak <= streak + 2'd1;
          end
        end else if (idle) begin
          // an idle of the wrong disparity starts a new count and sets the disparity
          streak <= 2'd1;
        end else begin
          streak <= '0;
        end
      end else if (code_error) begin
        toggle_q <= ~toggle_q;
        byte_valid_q <= 1'b1;
        byte_k_q <= 1'b1;
        byte_data_q <= 8'h00;
        if (streak == 2'd3) begin
          locked_q <= 1'b0;
          streak <= '0;
        end else begin
          streak <= streak + 2'd1;
        end
      end else begin
        streak <= '0;
        if (!idle || frame_left != 7'd0) begin
          byte_valid_q <= 1'b1;
          byte_k_q <= decoded_k;
          byte_data_q <= {four_value, six_value};
        end
      end
      // 67 code groups follow a start of frame, and an idle among them ends the frame
      if (!locked_q) begin
        frame_left <= '0;
      end else if (frame_start && !code_error) begin
        frame_left <= 7'd67;
      end else if (frame_left != 7'd0) begin
        frame_left <= frame_left - 7'd1;
      end
    end
  end

  assign byte_valid = byte_valid_q;
  assign byte_k = byte_k_q;
  assign byte_data = byte_data_q;
  assign locked = locked_q;
  assign code_error_toggle = toggle_q;

endmodule
