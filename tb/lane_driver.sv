module lane_driver (
  input  logic       clk_rx,
  output logic [9:0] code,
  output logic       reset_n
);

  localparam realtime FRAME_NS = 15625.0;
  localparam int FRAME_GROUPS = 68;

  // fault codes of the case files
  localparam int FAULT_START = 1;
  localparam int FAULT_CHECK = 2;
  localparam int FAULT_CODE = 3;
  localparam int FAULT_LOCK = 4;
  localparam int FAULT_MISSING = 5;
  localparam int FAULT_RESET = 6;
  localparam int FAULT_DEAD = 7;
  localparam int FAULT_IDLE = 8;
  localparam int FAULT_RELOCK = 9;
  localparam int FAULT_HELD = 10;
  localparam int FAULT_INDEX = 11;
  localparam int FAULT_START_INSIDE = 12;

  localparam int MAX_FRAMES = 1024;

  logic [535:0] frames [0:MAX_FRAMES-1];

  // launch time of each start of frame, 0 for a frame not sent
  realtime launched [0:MAX_FRAMES-1];
  int frame_count = 0;
  bit enabled = 0;
  bit dead = 0;
  realtime time_base = 0.0;
  realtime nominal_ns = 156.25;
  realtime launch_ns = 20.0;
  int skew_groups = 0;
  int code_error_position = 9;
  int idle_position = 20;

  // fault 11 sends K27.7 in place of the low byte of element 5's Q, so the
  // two bytes after it are element 6's I
  int start_inside_position = 26;

  // one code group outside the table in place of the next idle
  bit idle_error = 0;
  event idle_error_sent;

  // frames back to back, 8 idles apart, instead of one per frame period
  bit back_to_back = 0;
  int idle_count = 0;

  // the last invalid code group of a loss of lock has been sent
  event lock_dropped;

  // lane reset of fault 6, from code group 20 of the frame
  realtime reset_phase_ns = 1.0;
  realtime reset_length_ns = 500.0;

  // Fault 9 holds the lane reset from eight code groups ahead of the start
  // of frame and releases it midway between the fourth and third clock edges
  // ahead of it. The two reset synchronizer stages and the input register
  // take two of the four idles left, so the start of frame meets a lane one
  // idle short of lock.
  int relock_count = -1;
  realtime edge_time = -1.0;
  realtime period_ns = 0.0;
  realtime first_edge_ns = -1.0;
  int edge_count = 0;

  // the start of frame of a fault 9 frame has been sent to an unlocked lane
  event relock_missed;

  int row = 0;
  int position = 0;
  logic rd_positive = 0;
  logic [7:0] frame_bytes [0:67];
  int frame_fault = 0;
  bit in_frame = 0;
  bit reset_request = 0;

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frames[i] = '0;
      launched[i] = 0.0;
    end
    $readmemh(path, frames, 0, count - 1);
    frame_count = count;
  endtask

  function automatic realtime frame_time(input int index);
    return time_base + index * FRAME_NS + skew_groups * nominal_ns;
  endfunction

  // more frames after the last one, indices continuing, payload from the first rows
  function automatic void append_frames(input int count);
    logic [15:0] index;
    index = frames[frame_count - 1][527:512];
    for (int j = 0; j < count; j++) begin
      index++;
      frames[frame_count + j] = {8'd0, index, frames[j][511:0]};
    end
    frame_count += count;
  endfunction

  // 8b/10b tables in abcdei and fghj order, column for negative disparity
  function automatic logic [5:0] table_6b(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] table_4b(input logic [2:0] y, input logic k, input logic alternate);
    if (k) begin
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += value[i];
    return count;
  endfunction

  // Sub-blocks are complemented at positive disparity when unbalanced, and
  // also for D.07 and x.3, whose two forms are both balanced.
  function automatic logic [9:0] encode(input logic [7:0] value, input logic k);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] abcdeifghj;
    logic [9:0] result;
    logic alternate;
    six = k ? 6'b001111 : table_6b(value[4:0]);
    if (k && value[4:0] != 5'd28)
      six = table_6b(value[4:0]);
    if (rd_positive && (ones({4'b0, six}) != 3 || six == 6'b111000))
      six = ~six;
    if (ones({4'b0, six}) > 3)
      rd_positive = 1;
    else if (ones({4'b0, six}) < 3)
      rd_positive = 0;

    alternate = rd_positive ? (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)
                            : (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20);
    four = table_4b(value[7:5], k, alternate);
    if (rd_positive && (k || ones({6'b0, four}) != 2 || four == 4'b1100))
      four = ~four;
    if (ones({6'b0, four}) > 2)
      rd_positive = 1;
    else if (ones({6'b0, four}) < 2)
      rd_positive = 0;

    abcdeifghj = {six, four};
    for (int i = 0; i < 10; i++)
      result[i] = abcdeifghj[9-i];
    return result;
  endfunction

  // Not in the table, but of legal disparity, so every decoder leaves the
  // running disparity where the encoder continues: 111100 0101 after
  // negative, 000011 1010 after positive.
  function automatic logic [9:0] invalid_code();
    logic [9:0] abcdeifghj;
    logic [9:0] result;
    abcdeifghj = rd_positive ? 10'b000011_1010 : 10'b111100_0101;
    rd_positive = !rd_positive;
    for (int i = 0; i < 10; i++)
      result[i] = abcdeifghj[9-i];
    return result;
  endfunction

  function automatic void build_frame(input int index);
    logic [7:0] check;
    frame_bytes[0] = 8'hFB;
    frame_bytes[1] = frames[index][527:520];
    frame_bytes[2] = frames[index][519:512];
    for (int i = 0; i < 64; i++)
      frame_bytes[3+i] = frames[index][511-8*i -: 8];
    check = 8'h00;
    for (int i = 1; i < 67; i++)
      check ^= frame_bytes[i];
    frame_bytes[67] = check;
    frame_fault = int'(frames[index][535:528]);
    if (frame_fault == FAULT_CHECK)
      frame_bytes[67][0] = !check[0];
    if (frame_fault == FAULT_INDEX)
      frame_bytes[2] = 8'(frames[index][519:512] - 8'd8);
  endfunction

  task automatic pulse_reset();
    #(reset_phase_ns);
    reset_n = 0;
    #(reset_length_ns);
    reset_n = 1;
  endtask

  function automatic bit relock_ahead();
    return !in_frame && !dead && enabled && !back_to_back && row < frame_count && period_ns > 0.0 &&
           int'(frames[row][535:528]) == FAULT_RELOCK && frame_time(row) - $realtime <= 8 * period_ns;
  endfunction

  task automatic release_relock();
    #(period_ns / 2.0 - launch_ns);
    reset_n = 1;
  endtask

  function automatic logic [9:0] next_group();
    logic [9:0] group;
    bit due;
    if (dead)
      return 10'h000;
    if (back_to_back)
      due = idle_count >= 8;
    else if (relock_count >= 0)
      due = relock_count == 0;
    else
      due = $realtime >= frame_time(row);
    if (!in_frame && row < frame_count && enabled && due) begin
      build_frame(row);
      in_frame = 1;
      position = 0;
      idle_count = 0;
      if (relock_count == 0)
        -> relock_missed;
      relock_count = -1;
      if (frame_fault == FAULT_MISSING || frame_fault == FAULT_DEAD || frame_fault == FAULT_HELD)
        in_frame = 0;
      if (frame_fault == FAULT_DEAD)
        dead = 1;
      if (in_frame)
        launched[row] = $realtime;
      row++;
      if (dead)
        return 10'h000;
    end
    if (!in_frame && idle_error) begin
      idle_error = 0;
      -> idle_error_sent;
      return invalid_code();
    end
    if (!in_frame) begin
      idle_count++;
      return encode(8'hBC, 1);
    end

    if (frame_fault == FAULT_START && position == 0)
      group = encode(8'h00, 0);
    else if (frame_fault == FAULT_CODE && position == code_error_position)
      group = invalid_code();
    else if (frame_fault == FAULT_LOCK)
      group = invalid_code();
    else if (frame_fault == FAULT_IDLE && position == idle_position)
      group = encode(8'hBC, 1);
    else if (frame_fault == FAULT_START_INSIDE && position == start_inside_position)
      group = encode(8'hFB, 1);
    else if (frame_fault == FAULT_RESET && position >= 20)
      group = encode(8'hBC, 1);
    else
      group = encode(frame_bytes[position], position == 0);
    if (frame_fault == FAULT_RESET && position == 20)
      reset_request = 1;
    position++;
    if (frame_fault == FAULT_LOCK && position == 8) begin
      in_frame = 0;
      -> lock_dropped;
    end
    if (frame_fault == FAULT_RESET && position == 21)
      in_frame = 0;
    if (position == FRAME_GROUPS)
      in_frame = 0;
    return group;
  endfunction

  initial begin
    reset_n = 1;
    code = 10'h17C;
    forever begin
      @(posedge clk_rx);
      if (edge_time >= 0.0)
        period_ns = $realtime - edge_time;
      else
        first_edge_ns = $realtime;
      edge_time = $realtime;
      edge_count++;
      #(launch_ns);
      if (relock_count > 0) begin
        relock_count--;
        if (relock_count == 4)
          fork
            release_relock();
          join_none
      end else if (relock_count < 0 && relock_ahead()) begin
        relock_count = 8;
        reset_n = 0;
      end
      code = next_group();
      if (reset_request) begin
        reset_request = 0;
        fork
          pulse_reset();
        join_none
      end
    end
  end

endmodule
