`timescale 1ns/1ps

module xcheck_lane #(
  parameter int LANE = 0
) (
  input  logic       clk_rx,
  input  logic       frames_on,
  output logic [9:0] code
);

  localparam int PERIOD_GROUPS = 100;
  localparam int FRAME_GROUPS = 68;
  localparam int FIRST_INDEX = 4;
  localparam int SKEW_GROUPS = 2 * LANE;
  localparam realtime LAUNCH_NS = 20.0;

  logic        positive = 0;
  int          slot = 0;
  logic [15:0] index = FIRST_INDEX;
  logic [7:0]  check = 0;
  logic        sending = 0;

  initial code = 10'h17C;

  function automatic int weight(input logic [5:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      count += value[i];
    return count;
  endfunction

  // abcdei at negative disparity
  function automatic logic [5:0] six_bit(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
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

  // fghj at negative disparity
  function automatic logic [3:0] four_bit(input logic [2:0] y, input logic control, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return control ? 4'b0110 : 4'b1001;
      3'd2: return control ? 4'b1010 : 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return control ? 4'b0101 : 4'b1010;
      3'd6: return control ? 4'b1001 : 4'b0110;
      default: return (control || alternate) ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic control);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] abcdeifghj;
    logic [9:0] group;
    logic alternate;

    six = (control && value[4:0] == 5'd28) ? 6'b001111 : six_bit(value[4:0]);
    if (positive && (weight(six) != 3 || six == 6'b111000))
      six = ~six;
    if (weight(six) != 3)
      positive = weight(six) > 3;

    alternate = positive ? (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)
                         : (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20);
    four = four_bit(value[7:5], control, alternate);
    if (positive && (control || weight({2'b00, four}) != 2 || four == 4'b1100))
      four = ~four;
    if (weight({2'b00, four}) != 2)
      positive = weight({2'b00, four}) > 2;

    abcdeifghj = {six, four};
    for (int i = 0; i < 10; i++)
      group[i] = abcdeifghj[9-i];
    return group;
  endfunction

  function automatic logic [7:0] payload(input int offset);
    return 8'((index * 29) + (offset * 7) + (LANE * 61));
  endfunction

  // start of frame, index, 64 payload bytes, check byte, then idles
  function automatic logic [9:0] next_group();
    int offset;
    logic [7:0] value;
    logic [9:0] group;

    if (!frames_on) begin
      slot = 0;
      sending = 0;
      return encode(8'hBC, 1'b1);
    end

    offset = slot - SKEW_GROUPS;
    slot = (slot + 1) % PERIOD_GROUPS;
    sending = (offset >= 0) && (offset < FRAME_GROUPS);
    if (!sending)
      return encode(8'hBC, 1'b1);
    if (offset == 0) begin
      check = 8'h00;
      return encode(8'hFB, 1'b1);
    end
    if (offset == FRAME_GROUPS - 1) begin
      group = encode(check, 1'b0);
      index = index + 16'd1;
      return group;
    end

    if (offset == 1)
      value = index[15:8];
    else if (offset == 2)
      value = index[7:0];
    else
      value = payload(offset);
    check = check ^ value;
    return encode(value, 1'b0);
  endfunction

  always @(posedge clk_rx)
    code <= #(LAUNCH_NS) next_group();

endmodule

module xcheck_tb;

  localparam realtime CORE_HALF_NS = 3.72;
  localparam realtime REG_HALF_NS = 10.0;
  localparam realtime RX_HALF_NS = 78.125;
  localparam realtime CORE_RESET_NS = 500.0;
  localparam realtime RX_RESET_NS = 500.0;
  localparam realtime REG_RESET_NS = 100.0;
  localparam realtime HOST_DELAY_NS = 2.0;
  localparam realtime BEAM_WAIT_NS = 90000.0;
  localparam int HANDSHAKE_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // chains of scan_out by clock
  localparam logic [19:0] CORE_CHAINS = 20'hEEEEE;
  localparam logic [19:0] REG_CHAINS = 20'h10000;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic [3:0] clk_rx = '0;
  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic [3:0] rst_rx_n = '1;

  logic [9:0] rx_code [0:3];
  logic beam_valid;
  logic beam_ready = 1;
  logic [31:0] beam_data;
  logic [7:0] beam_id;
  logic [7:0] beam_sample;
  logic beam_last;
  logic ping_start = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic frames_on = 0;
  logic core_armed = 0;
  logic reg_armed = 0;
  logic [3:0] lane_armed = '0;

  int passed = 0;
  int failed = 0;
  int beam_words = 0;
  int read_checks = 0;
  int accesses = 0;
  int data_idle_unknown = 0;
  int accesses_before_end = 0;

  // clocks at odd phases to each other

  always #(CORE_HALF_NS) clk_core = !clk_core;

  initial begin
    #(1.3);
    forever #(REG_HALF_NS) clk_reg = !clk_reg;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(11.0 + 37.3 * lane);
      forever #(RX_HALF_NS) clk_rx[lane] = !clk_rx[lane];
    end

    xcheck_lane #(
      .LANE (lane)
    ) u_lane (
      .clk_rx    (clk_rx[lane]),
      .frames_on (frames_on),
      .code      (rx_code[lane])
    );

    always @(posedge clk_rx[lane]) begin
      if (lane_armed[lane])
        expect_known($sformatf("scan_out lane %0d chain", lane), {31'd0, scan_out[4*lane]});
    end
  end

  atrato_bf dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .clk_rx0     (clk_rx[0]),
    .rst_rx0_n   (rst_rx_n[0]),
    .rx0_code    (rx_code[0]),
    .clk_rx1     (clk_rx[1]),
    .rst_rx1_n   (rst_rx_n[1]),
    .rx1_code    (rx_code[1]),
    .clk_rx2     (clk_rx[2]),
    .rst_rx2_n   (rst_rx_n[2]),
    .rx2_code    (rx_code[2]),
    .clk_rx3     (clk_rx[3]),
    .rst_rx3_n   (rst_rx_n[3]),
    .rx3_code    (rx_code[3]),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_data   (beam_data),
    .beam_id     (beam_id),
    .beam_sample (beam_sample),
    .beam_last   (beam_last),
    .ping_start  (ping_start),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic expect_known(input string name, input logic [31:0] value);
    if (^value === 1'bx) begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("- FAIL %0.2f ns: %s unknown (%b)", $realtime, name, value);
    end else begin
      passed++;
    end
  endtask

  task automatic expect_true(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("- FAIL %0.2f ns: %s", $realtime, name);
    end
  endtask

  // control outputs at every rising edge, data outputs while valid

  always @(posedge clk_core) begin
    if (core_armed) begin
      expect_known("beam_valid", {31'd0, beam_valid});
      expect_known("beam_last", {31'd0, beam_last});
      expect_known("scan_out core chains", {12'd0, scan_out & CORE_CHAINS});
      if (beam_valid === 1'b1) begin
        expect_known("beam_data", beam_data);
        expect_known("beam_id", {24'd0, beam_id});
        expect_known("beam_sample", {24'd0, beam_sample});
        if (beam_ready)
          beam_words++;
      end else if (^{beam_data, beam_id, beam_sample} === 1'bx) begin
        data_idle_unknown++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (reg_armed) begin
      expect_known("reg_ack", {31'd0, reg_ack});
      expect_known("scan_out register chain", {12'd0, scan_out & REG_CHAINS});
      if (reg_ack === 1'b1 && !reg_write) begin
        expect_known("reg_rdata", reg_rdata);
        read_checks++;
      end
    end
  end

  // four-phase host

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;

    @(posedge clk_reg);
    #(HOST_DELAY_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_CYCLES) begin
      @(posedge clk_reg);
      cycles++;
    end
    expect_true($sformatf("reg_ack rises for address 0x%03h", address), reg_ack);

    #(HOST_DELAY_NS);
    reg_req = 0;

    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < HANDSHAKE_CYCLES) begin
      @(posedge clk_reg);
      cycles++;
    end
    expect_true($sformatf("reg_ack falls for address 0x%03h", address), !reg_ack);
    accesses++;
  endtask

  // RUN is written on every pass because a core reset clears it
  initial begin
    wait (core_armed && reg_armed);
    #(1000.0);
    forever begin
      register_access(1, 12'h001, 32'h0000_0001);
      register_access(0, 12'h000, 32'h0);
      register_access(0, 12'h002, 32'h0);
      register_access(1, 12'h009, 32'h0000_0010);
      register_access(0, 12'h003, 32'h0);
      for (int lane = 0; lane < 4; lane++)
        register_access(0, 12'h010 + 12'(lane), 32'h0);
      register_access(0, 12'h005, 32'h0);
      register_access(0, 12'h006, 32'h0);
      register_access(1, 12'h120, 32'h0040_0100);
      register_access(0, 12'h7FF, 32'h0);
      register_access(1, 12'h003, 32'hFFFF_FFFF);
      register_access(0, 12'h100, 32'h0);
    end
  end

  task automatic pulse_resets(input logic core, input logic [3:0] lanes, input logic register);
    fork
      if (core) begin
        rst_core_n = 0;
        #(CORE_RESET_NS);
        rst_core_n = 1;
      end
      if (lanes != 4'd0) begin
        rst_rx_n = rst_rx_n & ~lanes;
        #(RX_RESET_NS);
        rst_rx_n = rst_rx_n | lanes;
      end
      if (register) begin
        rst_reg_n = 0;
        #(REG_RESET_NS);
        rst_reg_n = 1;
      end
    join
  endtask

  initial begin
    realtime deadline;

    // Assert before the first clock edge. A state register that is still
    // unknown at an edge takes its default branch, which can clear a flop
    // that has no reset of its own and hide it.
    $display("- power-up reset");
    #(0.5);
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_rx_n = '0;
    fork
      begin
        #(REG_RESET_NS);
        reg_armed = 1;
        rst_reg_n = 1;
      end
      begin
        #(CORE_RESET_NS);
        core_armed = 1;
        rst_core_n = 1;
      end
      begin
        #(RX_RESET_NS);
        lane_armed = '1;
        rst_rx_n = '1;
      end
    join

    #(1500.0);
    frames_on = 1;
    while (beam_valid !== 1'b1 && $realtime < BEAM_WAIT_NS)
      @(posedge clk_core);
    expect_true("beam stream starts", beam_valid);
    $display("- first beam word at %0.0f ns", $realtime);
    #(2000.0);

    $display("- lane 2 reset in a frame");
    deadline = $realtime + 20000.0;
    while (!g_lane[2].u_lane.sending && $realtime < deadline)
      @(posedge clk_rx[2]);
    expect_true("lane 2 sends a frame", g_lane[2].u_lane.sending);
    #(1000.3);
    pulse_resets(1'b0, 4'b0100, 1'b0);
    #(2000.0);

    $display("- register reset in a request");
    deadline = $realtime + 2000.0;
    while (!(reg_req === 1'b1 && reg_ack === 1'b0) && $realtime < deadline)
      @(posedge clk_reg);
    expect_true("register request waits", reg_req && !reg_ack);
    #(7.1);
    pulse_resets(1'b0, 4'b0000, 1'b1);
    #(2000.0);

    $display("- core reset with a beam word valid");
    deadline = $realtime + 5000.0;
    while (beam_valid !== 1'b1 && $realtime < deadline)
      @(negedge clk_core);
    expect_true("beam word valid", beam_valid);
    #(0.9);
    pulse_resets(1'b1, 4'b0000, 1'b0);
    #(2000.0);

    $display("- all resets together in a request");
    deadline = $realtime + 2000.0;
    while (reg_req !== 1'b1 && $realtime < deadline)
      @(posedge clk_reg);
    expect_true("register request pending", reg_req);
    #(13.7);
    pulse_resets(1'b1, 4'b1111, 1'b1);
    accesses_before_end = accesses;
    #(3000.0);

    expect_true("beam data checked while valid", beam_words > 0);
    expect_true("read data checked while acknowledged", read_checks > 0);
    expect_true("register access completes after the last reset", accesses > accesses_before_end);
    $display("- %0d beam words, %0d read data samples, %0d register accesses", beam_words, read_checks, accesses);
    $display("- %0d core samples with beam_data, beam_id or beam_sample unknown while beam_valid is low", data_idle_unknown);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(0);
    $finish;
  end

endmodule
