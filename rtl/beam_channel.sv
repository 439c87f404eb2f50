module beam_channel (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [15:0]         ux0,
  input  logic [15:0]         uy0,
  input  logic [15:0]         dux,
  input  logic [15:0]         duy,
  input  logic [15:0]         doff,
  input  logic [4*13-1:0]     px,
  input  logic [4*13-1:0]     py,
  input  logic [16*13-1:0]    rx,
  input  logic [16*13-1:0]    ry,
  input  logic                common_valid,
  input  logic [13:0]         common_first,

  input  logic                walk_active,
  input  logic [13:0]         walk_index,
  input  logic [5:0]          walk_beam,
  input  logic                beam_start,
  input  logic                beam_end,
  input  logic                ve_valid,
  input  logic [5:0]          ve_number,
  input  logic                ve_first,

  output logic                vr_valid,
  output logic                vr_bank,
  output logic [7:0]          vr_addr,
  output logic                vr_half,
  input  logic [31:0]         vr_data,
  output logic [3:0]          vt_slot,
  input  logic                vt_valid,
  input  logic [13:0]         vt_index,

  output logic                partial_valid,
  output logic [5:0]          partial_beam,
  output logic [23:0]         partial_i,
  output logic [23:0]         partial_q,
  output logic                active
);

  localparam int STAGES = 12;

  // round(2047 sin(2 pi phase / 64)), half away from zero
  function automatic logic [11:0] sine(input logic [5:0] phase);
    case (phase)
      6'd0: return 12'd0;
      6'd1: return 12'd201;
      6'd2: return 12'd399;
      6'd3: return 12'd594;
      6'd4: return 12'd783;
      6'd5: return 12'd965;
      6'd6: return 12'd1137;
      6'd7: return 12'd1299;
      6'd8: return 12'd1447;
      6'd9: return 12'd1582;
      6'd10: return 12'd1702;
      6'd11: return 12'd1805;
      6'd12: return 12'd1891;
      6'd13: return 12'd1959;
      6'd14: return 12'd2008;
      6'd15: return 12'd2037;
      6'd16: return 12'd2047;
      6'd17: return 12'd2037;
      6'd18: return 12'd2008;
      6'd19: return 12'd1959;
      6'd20: return 12'd1891;
      6'd21: return 12'd1805;
      6'd22: return 12'd1702;
      6'd23: return 12'd1582;
      6'd24: return 12'd1447;
      6'd25: return 12'd1299;
      6'd26: return 12'd1137;
      6'd27: return 12'd965;
      6'd28: return 12'd783;
      6'd29: return 12'd594;
      6'd30: return 12'd399;
      6'd31: return 12'd201;
      6'd32: return 12'd0;
      6'd33: return -12'd201;
      6'd34: return -12'd399;
      6'd35: return -12'd594;
      6'd36: return -12'd783;
      6'd37: return -12'd965;
      6'd38: return -12'd1137;
      6'd39: return -12'd1299;
      6'd40: return -12'd1447;
      6'd41: return -12'd1582;
      6'd42: return -12'd1702;
      6'd43: return -12'd1805;
      6'd44: return -12'd1891;
      6'd45: return -12'd1959;
      6'd46: return -12'd2008;
      6'd47: return -12'd2037;
      6'd48: return -12'd2047;
      6'd49: return -12'd2037;
      6'd50: return -12'd2008;
      6'd51: return -12'd1959;
      6'd52: return -12'd1891;
      6'd53: return -12'd1805;
      6'd54: return -12'd1702;
      6'd55: return -12'd1582;
      6'd56: return -12'd1447;
      6'd57: return -12'd1299;
      6'd58: return -12'd1137;
      6'd59: return -12'd965;
      6'd60: return -12'd783;
      6'd61: return -12'd594;
      6'd62: return -12'd399;
      default: return -12'd201;
    endcase
  endfunction

  // stage flags, index n holds the VE that entered n + 1 cycles ago
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], ve_valid};
      stage_first <= {stage_first[STAGES-2:0], ve_first};
      stage_end <= {stage_end[STAGES-2:0], beam_end};
    end
  end

  // beam direction and output index, both taken as a beam starts
  logic signed [15:0] direction_x;
  logic signed [15:0] direction_y;
  logic [13:0]        output_index;
  logic               start_window;

  always_ff @(posedge clk) begin
    if (beam_start) begin
      direction_x <= (walk_beam == 6'd0) ? ux0 : direction_x + dux;
      direction_y <= (walk_beam == 6'd0) ? uy0 : direction_y + duy;
      output_index <= walk_index;
    end
  end

  // the first 16 outputs after the common start see nothing before it
  logic [13:0] since_start;

  assign since_start = output_index - common_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_window <= 1'b0;
    end else begin
      start_window <= common_valid && since_start < 14'd16;
    end
  end

  // stage 1, projector and element of the VE
  logic [5:0]         number1;
  logic signed [12:0] projector_x1;
  logic signed [12:0] projector_y1;
  logic signed [12:0] element_x1;
  logic signed [12:0] element_y1;

  always_ff @(posedge clk) begin
    number1 <= ve_number;
    projector_x1 <= px[13*ve_number[1:0] +: 13];
    projector_y1 <= py[13*ve_number[1:0] +: 13];
    element_x1 <= rx[13*ve_number[5:2] +: 13];
    element_y1 <= ry[13*ve_number[5:2] +: 13];
  end

  // stage 2, VE position
  logic signed [13:0] position_x2;
  logic signed [13:0] position_y2;
  logic [5:0]         number2;

  always_ff @(posedge clk) begin
    position_x2 <= 14'(projector_x1) + 14'(element_x1);
    position_y2 <= 14'(projector_y1) + 14'(element_y1);
    number2 <= number1;
  end

  // stages 3 and 4, position times direction in two halves of the direction
  logic signed [22:0] product_xl3;
  logic signed [21:0] product_xh3;
  logic signed [22:0] product_yl3;
  logic signed [21:0] product_yh3;
  logic [5:0]         number3;

  always_ff @(posedge clk) begin
    product_xl3 <= position_x2 * $signed({1'b0, direction_x[7:0]});
    product_xh3 <= position_x2 * $signed(direction_x[15:8]);
    product_yl3 <= position_y2 * $signed({1'b0, direction_y[7:0]});
    product_yh3 <= position_y2 * $signed(direction_y[15:8]);
    number3 <= number2;
  end

  // DOFF is added at bit 12, which leaves the floor of the shift unchanged
  logic signed [29:0] sum_x4;
  logic signed [31:0] sum_y4;
  logic [5:0]         number4;

  always_ff @(posedge clk) begin
    sum_x4 <= 30'(product_xl3) + (30'(product_xh3) <<< 8);
    sum_y4 <= 32'(product_yl3) + (32'(product_yh3) <<< 8) + (32'($signed(doff)) <<< 12);
    number4 <= number3;
  end

  // stage 5, delay in 1/64 sample
  logic signed [17:0] delay5;
  logic [5:0]         number5;

  always_ff @(posedge clk) begin
    delay5 <= 18'((32'(sum_x4) + sum_y4) >>> 14);
    number5 <= number4;
  end

  // stage 6, whole delay, read address and phase
  logic [3:0]         whole_delay;
  logic [13:0]        sample6;
  logic [5:0]         number6;
  logic [11:0]        cosine6;
  logic [11:0]        sine6;

  always_comb begin
    if (delay5[17]) begin
      whole_delay = 4'd0;
    end else if (delay5[16:10] != 7'd0 || delay5[9:6] >= 4'd14) begin
      whole_delay = 4'd14;
    end else begin
      whole_delay = delay5[9:6];
    end
  end

  always_ff @(posedge clk) begin
    sample6 <= output_index - 14'(whole_delay);
    number6 <= number5;
    cosine6 <= sine(delay5[5:0] + 6'd16);
    sine6 <= sine(delay5[5:0]);
  end

  assign vr_valid = stage_valid[5];
  assign vr_bank = number6[5];
  assign vr_addr = {sample6[3:0], number6[4:1]};
  assign vr_half = number6[0];
  assign vt_slot = sample6[3:0];

  // stage 7, tag and start window
  logic        before_first;
  logic        keep7;
  logic [11:0] cosine7;
  logic [12:0] difference7;
  logic [12:0] negated_sum7;

  assign before_first = (sample6 - common_first) >= 14'd8192;

  always_ff @(posedge clk) begin
    keep7 <= vt_valid && vt_index == sample6 && !(start_window && before_first);
    cosine7 <= cosine6;
    difference7 <= 13'($signed(cosine6)) - 13'($signed(sine6));
    negated_sum7 <= -(13'($signed(cosine6)) + 13'($signed(sine6)));
  end

  // stage 8, read data arrives in this cycle
  logic        keep8;
  logic [11:0] cosine8;
  logic [12:0] difference8;
  logic [12:0] negated_sum8;

  always_ff @(posedge clk) begin
    keep8 <= keep7;
    cosine8 <= cosine7;
    difference8 <= difference7;
    negated_sum8 <= negated_sum7;
  end

  // stage 9, a sample that is not held reads as zero
  logic signed [15:0] sample_i9;
  logic signed [15:0] sample_q9;
  logic signed [16:0] sample_sum9;
  logic [11:0]        cosine9;
  logic [12:0]        difference9;
  logic [12:0]        negated_sum9;

  always_ff @(posedge clk) begin
    sample_i9 <= keep8 ? vr_data[31:16] : 16'd0;
    sample_q9 <= keep8 ? vr_data[15:0] : 16'd0;
    sample_sum9 <= keep8 ? 17'($signed(vr_data[31:16])) + 17'($signed(vr_data[15:0])) : 17'd0;
    cosine9 <= cosine8;
    difference9 <= difference8;
    negated_sum9 <= negated_sum8;
  end

  // stages 10 and 11, rotation with three products:
  // C (I + Q) - Q (C - S) = I C + Q S and C (I + Q) - I (C + S) = Q C - I S
  logic signed [23:0] common_low10;
  logic signed [22:0] common_high10;
  logic signed [22:0] in_phase_low10;
  logic signed [22:0] in_phase_high10;
  logic signed [22:0] quadrature_low10;
  logic signed [22:0] quadrature_high10;

  always_ff @(posedge clk) begin
    common_low10 <= sample_sum9 * $signed({1'b0, cosine9[5:0]});
    common_high10 <= sample_sum9 * $signed(cosine9[11:6]);
    in_phase_low10 <= sample_q9 * $signed({1'b0, difference9[5:0]});
    in_phase_high10 <= sample_q9 * $signed(difference9[12:6]);
    quadrature_low10 <= sample_i9 * $signed({1'b0, negated_sum9[5:0]});
    quadrature_high10 <= sample_i9 * $signed(negated_sum9[12:6]);
  end

  logic signed [28:0] common11;
  logic signed [28:0] in_phase11;
  logic signed [28:0] quadrature11;

  always_ff @(posedge clk) begin
    common11 <= 29'(common_low10) + (29'(common_high10) <<< 6);
    in_phase11 <= 29'(in_phase_low10) + (29'(in_phase_high10) <<< 6);
    quadrature11 <= 29'(quadrature_low10) + (29'(quadrature_high10) <<< 6);
  end

  // stage 12, round
  logic signed [17:0] rotated_i12;
  logic signed [17:0] rotated_q12;

  always_ff @(posedge clk) begin
    rotated_i12 <= 18'((common11 - in_phase11 + 29'sd1024) >>> 11);
    rotated_q12 <= 18'((common11 + quadrature11 + 29'sd1024) >>> 11);
  end

  // accumulate, then hold until every channel's beam has ended
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic [5:0]         ending_beam;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      sum_i <= (stage_first[STAGES-1] ? 24'sd0 : sum_i) + 24'(rotated_i12);
      sum_q <= (stage_first[STAGES-1] ? 24'sd0 : sum_q) + 24'(rotated_q12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      ending_beam <= '0;
    end else begin
      partial_valid <= stage_end[STAGES-1];
      if (beam_end) begin
        ending_beam <= walk_beam;
      end
    end
  end

  assign partial_beam = ending_beam;
  assign partial_i = sum_i;
  assign partial_q = sum_q;

  assign active = walk_active || (|stage_valid) || (|stage_end) || partial_valid;

endmodule
