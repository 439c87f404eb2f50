module atrato_tb;

  localparam int CHANNELS = atrato_pkg::BEAM_CHANNELS;
  localparam int WORDS = 64 * CHANNELS;
  localparam int PART_BITS = 48 * CHANNELS;
  localparam realtime FRAME_NS = 15625.0;
  localparam realtime GROUP_NS = 156.25;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_OUTPUTS = 64;
  localparam int MAX_ACCESSES = 1024;
  localparam int INDEX_MASK = 16383;
  localparam longint START_BOUND = 90;
  localparam longint LAST_BOUND = (CHANNELS == 3) ? 6600 : 4500;
  localparam logic [31:0] ID_VALUE = 32'h4246_0000 + CHANNELS;
  localparam logic [31:0] NEVER = 32'hFFFF_FFFF;
  localparam int OVERRUN_BIT = 24;
  localparam longint WALK_CYCLES = (CHANNELS == 3) ? 100 : 68;
  localparam longint DRAIN_CYCLES = 10 * WALK_CYCLES;
  localparam int OFFSET_PPM = 5000;
  localparam int SKEW_GROUPS = 16;

  // case data
  string test_name = "workload";
  string case_path;
  int seed = 1;
  logic [31:0] meta [0:63];
  logic [43:0] regs [0:MAX_ACCESSES-1];
  logic [57:0] events [0:MAX_ACCESSES-1];
  logic [PART_BITS-1:0] partials [0:MAX_OUTPUTS*256-1];
  logic [19:0] gains [0:MAX_OUTPUTS-1];
  logic [31:0] beams [0:MAX_OUTPUTS*WORDS-1];
  int frame_count;
  int first_frame;
  int register_count;
  int event_count;
  int epochs;
  int epoch_first [0:1];
  int epoch_outputs [0:1];
  int epoch_common [0:1];
  int epoch_base [0:1];
  int meta_end;
  int restart_frame;
  logic [31:0] flags_set;
  logic [31:0] flags_clear;

  // clocks and resets
  realtime core_period_ns = 7.44;
  realtime rx_period_ns [0:3];
  realtime rx_phase_ns [0:3];
  int rx_ppm [0:3];
  int rx_skew [0:3];
  logic clk_core = 0;
  logic clk_reg = 0;
  logic clk_rx0 = 0;
  logic clk_rx1 = 0;
  logic clk_rx2 = 0;
  logic clk_rx3 = 0;
  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic [3:0] rst_rx_n = '1;
  logic [3:0] lane_reset_n;
  logic rst_rx0_n;
  logic rst_rx1_n;
  logic rst_rx2_n;
  logic rst_rx3_n;

  // dut ports
  logic [9:0] rx0_code;
  logic [9:0] rx1_code;
  logic [9:0] rx2_code;
  logic [9:0] rx3_code;
  logic beam_valid;
  logic beam_ready = 1;
  logic [31:0] beam_data;
  logic [7:0] beam_id;
  logic [7:0] beam_sample;
  logic beam_last;
  logic ping_start = 0;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  assign rst_rx0_n = rst_rx_n[0] & lane_reset_n[0];
  assign rst_rx1_n = rst_rx_n[1] & lane_reset_n[1];
  assign rst_rx2_n = rst_rx_n[2] & lane_reset_n[2];
  assign rst_rx3_n = rst_rx_n[3] & lane_reset_n[3];

  atrato_bf dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .clk_rx0(clk_rx0),
    .clk_rx1(clk_rx1),
    .clk_rx2(clk_rx2),
    .clk_rx3(clk_rx3),
    .rst_rx0_n(rst_rx0_n),
    .rst_rx1_n(rst_rx1_n),
    .rst_rx2_n(rst_rx2_n),
    .rst_rx3_n(rst_rx3_n),
    .rx0_code(rx0_code),
    .rx1_code(rx1_code),
    .rx2_code(rx2_code),
    .rx3_code(rx3_code),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_id(beam_id),
    .beam_sample(beam_sample),
    .beam_last(beam_last),
    .ping_start(ping_start),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  lane_driver lane0 (.clk_rx(clk_rx0), .code(rx0_code), .reset_n(lane_reset_n[0]));
  lane_driver lane1 (.clk_rx(clk_rx1), .code(rx1_code), .reset_n(lane_reset_n[1]));
  lane_driver lane2 (.clk_rx(clk_rx2), .code(rx2_code), .reset_n(lane_reset_n[2]));
  lane_driver lane3 (.clk_rx(clk_rx3), .code(rx3_code), .reset_n(lane_reset_n[3]));

  reg_host host (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  int errors = 0;
  int error_prints = 0;

  // phase of the run, also read by tb/partition_monitor.sv
  localparam int PHASE_SETUP = 0;
  localparam int PHASE_STREAM = 1;
  localparam int PHASE_LIMITS = 2;
  localparam int PHASE_DONE = 3;
  int bench_phase = PHASE_SETUP;

  function automatic void fail(input string text);
    errors++;
    if (error_prints < 40)
      $display("%t ERROR %s", $realtime, text);
    else if (error_prints == 40)
      $display("%t ERROR further errors not printed", $realtime);
    error_prints++;
  endfunction

  // Resets fall just after time 0, so that their edge reaches the
  // asynchronous reset of every flop whatever its starting value.
  initial begin
    #0.2;
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_rx_n = '0;
  end

  // clock generation, once the run is configured
  bit configured = 0;

  initial begin
    wait (configured);
    #1;
    forever #(core_period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    wait (configured);
    #3;
    forever #10.0 clk_reg = !clk_reg;
  end

  initial begin
    wait (configured);
    #(rx_phase_ns[0] + 1.0);
    forever #(rx_period_ns[0] / 2.0) clk_rx0 = !clk_rx0;
  end

  initial begin
    wait (configured);
    #(rx_phase_ns[1] + 1.0);
    forever #(rx_period_ns[1] / 2.0) clk_rx1 = !clk_rx1;
  end

  initial begin
    wait (configured);
    #(rx_phase_ns[2] + 1.0);
    forever #(rx_period_ns[2] / 2.0) clk_rx2 = !clk_rx2;
  end

  initial begin
    wait (configured);
    #(rx_phase_ns[3] + 1.0);
    forever #(rx_period_ns[3] / 2.0) clk_rx3 = !clk_rx3;
  end

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // register state that the bench follows for its own gain ramp
  logic [15:0] gain_start_value = 16'd256;
  logic [15:0] gain_slope_value = 16'd0;
  logic [15:0] gain_max_value = 16'hFFFF;
  logic [3:0] out_shift_value = 4'd0;
  logic [3:0] out_shift_before = 4'd0;
  longint out_shift_changed = -1000;
  logic [16:0] gain_register = 17'd256;

  function automatic void clear_register_state();
    gain_start_value = 16'd256;
    gain_slope_value = 16'd0;
    gain_max_value = 16'hFFFF;
    out_shift_value = 4'd0;
    out_shift_before = 4'd0;
    gain_register = 17'd256;
  endfunction

  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h008: gain_start_value = data[15:0];
      12'h009: gain_slope_value = data[15:0];
      12'h00A: gain_max_value = data[15:0];
      12'h00B: begin
        out_shift_before = out_shift_value;
        out_shift_value = data[3:0];
        out_shift_changed = core_cycle;
      end
      default: ;
    endcase
  endfunction

  // stimulus on clk_core changes shortly after the edge
  task automatic drive_core(ref logic signal, input logic value);
    @(posedge clk_core);
    #0.5;
    signal = value;
  endtask

  task automatic pulse_ping();
    drive_core(ping_start, 1);
    drive_core(ping_start, 0);
    gain_register = {1'b0, gain_start_value};
  endtask

  // one line of regs.hex or events.hex
  task automatic perform(input logic [11:0] addr, input logic [31:0] data, input string where);
    logic [31:0] value;
    bit done;
    if (addr == 12'hFFF) begin
      pulse_ping();
    end else if (addr == 12'hFFE) begin
      wait_accepted(int'(data));
    end else if (addr == 12'hFFD) begin
      expect_read(12'h002, {16'h0, data[31:16]}, {16'h0, data[15:0]}, {where, ": STATUS"});
    end else if (addr[11]) begin
      host.access(0, {1'b0, addr[10:0]}, '0, value, done);
      if (!done)
        fail($sformatf("%s: read of 0x%03h abandoned", where, addr[10:0]));
      else if (value !== data)
        fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", where, addr[10:0], value, data));
    end else begin
      host.access(1, addr, data, value, done);
      if (done)
        note_write(addr, data);
      else
        fail($sformatf("%s: write of 0x%03h abandoned", where, addr));
    end
  endtask

  // After a core reset the whole list must complete within 50 us, because
  // the case expects its commit before the first output.
  task automatic perform_registers(input realtime start_time);
    for (int i = 0; i < register_count; i++)
      perform(regs[i][43:32], regs[i][31:0], $sformatf("regs.hex line %0d", i));
    $display("%t %0d register accesses done in %0.0f ns", $realtime, register_count, $realtime - start_time);
    if ($realtime - start_time > 50000.0)
      fail("register list took longer than 50 us");
  endtask

  // Returns once the lane with the least skew has accepted the frame, while
  // the lane with the most skew has yet to send its check byte.
  task automatic wait_accepted(input int frame);
    int earliest;
    int latest;
    int row;
    realtime accepted;
    earliest = 0;
    latest = 0;
    for (int n = 1; n < 4; n++) begin
      if (rx_skew[n] < rx_skew[earliest])
        earliest = n;
      if (rx_skew[n] > rx_skew[latest])
        latest = n;
    end
    if ((rx_skew[latest] - rx_skew[earliest]) * GROUP_NS < 2000.0)
      fail($sformatf("wait for frame %0d needs lanes skewed by more than 2 us", frame));
    row = (frame - first_frame) & 65535;
    accepted = lane0.time_base + row * FRAME_NS + rx_skew[earliest] * GROUP_NS + 75 * rx_period_ns[earliest];
    if (accepted < $realtime)
      fail($sformatf("wait for frame %0d began after the frame was accepted", frame));
    else
      #(accepted - $realtime);
    $display("%t frame %0d accepted in lane %0d, not yet in lane %0d", $realtime, frame, earliest, latest);
  endtask

  task automatic perform_events(input int output_index);
    for (int i = 0; i < event_count; i++)
      if (int'(events[i][57:44]) == output_index)
        perform(events[i][43:32], events[i][31:0], $sformatf("event at output %0d", output_index));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    host.read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, value, mask));
  endtask

  // Register values right after a core reset, before any lane can deliver a
  // frame. Lane lock is left out after a reset of the core alone.
  task automatic check_reset_values(input bit check_lock, input string when);
    logic [31:0] status_mask;
    status_mask = check_lock ? 32'hFFFF_FFFF : 32'hFFFF_FFF0;
    expect_read(12'h002, status_mask, 32'h0, {"STATUS ", when});
    expect_read(12'h003, 32'hFFFF_FFFF, 32'h0, {"FLAGS ", when});
    expect_read(12'h005, 32'hFFFF_FFFF, 32'h0, {"START ", when});
    expect_read(12'h006, 32'hFFFF_FFFF, 32'h0, {"OUTPUT ", when});
    for (int n = 0; n < 4; n++)
      expect_read(12'(12'h010 + n), 32'hFFFF_FFFF, 32'h0, $sformatf("LANE%0d %s", n, when));
    expect_read(12'h001, 32'hFFFF_FFFF, 32'h0, {"CONTROL ", when});
    expect_read(12'h004, 32'hFFFF_FFFF, 32'd16800, {"START_TIMEOUT ", when});
    expect_read(12'h008, 32'hFFFF_FFFF, 32'd256, {"GAIN_START ", when});
    expect_read(12'h009, 32'hFFFF_FFFF, 32'h0, {"GAIN_SLOPE ", when});
    expect_read(12'h00A, 32'hFFFF_FFFF, 32'h0000_FFFF, {"GAIN_MAX ", when});
    expect_read(12'h00B, 32'hFFFF_FFFF, 32'h0, {"OUT_SHIFT ", when});
  endtask

  // case loading
  task automatic load_case();
    case_path = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 64; i++)
      meta[i] = NEVER;
    $readmemh({case_path, "meta.hex"}, meta);
    frame_count = int'(meta[0]);
    first_frame = int'(meta[1]);
    register_count = int'(meta[3]);
    event_count = int'(meta[4]);
    epochs = int'(meta[5]);
    if (meta[0] === NEVER || meta[0] === 'x || frame_count <= 0 || frame_count > MAX_FRAMES) begin
      $display("ERROR cannot read %smeta.hex", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    if (int'(meta[2]) != CHANNELS)
      fail($sformatf("case made for %0d beam channels, design has %0d", meta[2], CHANNELS));
    if (epochs < 1 || epochs > 2 || register_count > MAX_ACCESSES || event_count > MAX_ACCESSES)
      fail("meta.hex counts out of range");
    for (int e = 0; e < epochs; e++) begin
      epoch_common[e] = int'(meta[10 + 4*e]);
      epoch_first[e] = int'(meta[12 + 4*e]);
      epoch_outputs[e] = int'(meta[13 + 4*e]);
      if (int'(meta[11 + 4*e]) != epoch_first[e])
        fail($sformatf("epoch %0d: m0 %0d differs from the first expected output %0d",
                       e, meta[11 + 4*e], epoch_first[e]));
    end
    epoch_base[0] = 0;
    epoch_base[1] = epoch_outputs[0];
    if (epoch_outputs[0] + ((epochs > 1) ? epoch_outputs[1] : 0) > MAX_OUTPUTS)
      fail("more expected outputs than the bench holds");
    meta_end = 10 + 4*epochs;
    restart_frame = int'(meta[meta_end + 1]);
    flags_set = meta[meta_end + 2];
    flags_clear = meta[meta_end + 3];

    $readmemh({case_path, "regs.hex"}, regs);
    $readmemh({case_path, "events.hex"}, events);
    $readmemh({case_path, "partials.hex"}, partials);
    $readmemh({case_path, "gain.hex"}, gains);
    $readmemh({case_path, "beams.hex"}, beams);
    lane0.load({case_path, "lane0.hex"}, frame_count);
    lane1.load({case_path, "lane1.hex"}, frame_count);
    lane2.load({case_path, "lane2.hex"}, frame_count);
    lane3.load({case_path, "lane3.hex"}, frame_count);
  endtask

  // run settings
  bit ready_random = 0;
  bit skips_allowed = 0;
  bit measure = 0;

  function automatic void configure_run();
    int base_ppm [0:3];
    int base_skew [0:3];
    base_ppm = '{150, -200, 90, -130};
    base_skew = '{0, 2, 1, 3};
    for (int n = 0; n < 4; n++) begin
      rx_ppm[n] = base_ppm[n];
      rx_skew[n] = base_skew[n];
      rx_phase_ns[n] = 17.0 * n + ($urandom % 1000) * 0.1;
    end
    if (test_name == "skew") begin
      rx_ppm = '{5000, -5000, 2000, -3000};
      rx_skew = '{0, 16, 6, 11};
    end
    if (test_name == "commit_skew")
      rx_skew = '{0, 16, 16, 16};
    if (test_name == "start_timeout")
      rx_ppm[0] = 0;
    if (test_name == "commit_reset")
      rx_skew = '{16, 16, 0, 16};
    for (int n = 0; n < 4; n++)
      rx_period_ns[n] = GROUP_NS / (1.0 + rx_ppm[n] * 1.0e-6);
    measure = (test_name == "workload");
    skips_allowed = (test_name == "backpressure");
    ready_random = (test_name == "config" || test_name == "lane_fault" || test_name == "dead_lane" ||
                    test_name == "lost_last_frame");
  endfunction

  // stream monitor
  event output_started;
  int started_output;
  int started_epoch;
  int epoch = 0;
  bit have_previous = 0;
  int previous_output = 0;
  bit in_output = 0;
  int current_output = 0;
  int current_slot = 0;
  int word_index = 0;
  int output_mismatches = 0;
  longint first_cycle = 0;
  longint beam_cycle = 0;
  bit ready_held = 1;
  logic [15:0] candidates = '0;
  logic [15:0] current_gain = '0;
  logic [3:0] current_shift = '0;
  byte status [0:1][0:MAX_OUTPUTS-1];
  int outputs_complete = 0;
  int outputs_cut = 0;
  int outputs_skipped = 0;
  int words_checked = 0;
  longint worst_cycles = 0;
  int cadence_checked = 0;
  bit stream_running = 0;
  int participation_reads = 0;

  longint stall_cycle = -100000;
  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [48:0] previous_word = '0;
  logic previous_reset_n = 0;

  function automatic logic signed [23:0] partial_field(input int line, input int channel, input bit quadrature);
    logic [PART_BITS-1:0] value;
    value = partials[line];
    return quadrature ? value[48*channel +: 24] : value[48*channel + 24 +: 24];
  endfunction

  function automatic logic [15:0] scale(input longint sum, input logic [15:0] gain, input logic [3:0] shift);
    longint product;
    longint result;
    product = sum * longint'({48'b0, gain}) + (longint'(1) <<< (7 + shift));
    result = product >>> (8 + shift);
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return result[15:0];
  endfunction

  function automatic logic [31:0] expected_word(input int slot, input int beam, input int channel,
                                                input logic [3:0] mask, input logic [3:0] shift);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int p = 0; p < 4; p++)
      if (mask[p]) begin
        sum_i += longint'(partial_field((epoch_base[epoch] + slot)*256 + p*64 + beam, channel, 0));
        sum_q += longint'(partial_field((epoch_base[epoch] + slot)*256 + p*64 + beam, channel, 1));
      end
    return {scale(sum_i, current_gain, shift), scale(sum_q, current_gain, shift)};
  endfunction

  // Outputs that start while a lane is out of lock, from its fault frame to
  // shortly after the next start of frame, may leave that lane out or not;
  // both sums are accepted, but one choice holds for the whole output.
  function automatic logic [15:0] lane_event_candidates(input realtime first_word_time);
    logic [15:0] result;
    realtime window_start;
    realtime window_end;
    int fault;
    result = 16'h8000;
    for (int n = 0; n < 4; n++)
      for (int row = 0; row < frame_count; row++) begin
        case (n)
          0: fault = int'(lane0.frames[row][535:528]);
          1: fault = int'(lane1.frames[row][535:528]);
          2: fault = int'(lane2.frames[row][535:528]);
          default: fault = int'(lane3.frames[row][535:528]);
        endcase
        if (fault == 4 || fault == 6 || fault == 9) begin
          window_start = lane0.time_base + row * FRAME_NS + rx_skew[n] * GROUP_NS;
          if (fault == 9)
            window_start -= 10 * GROUP_NS;
          window_end = window_start + FRAME_NS + 2000.0;
          if (first_word_time >= window_start && first_word_time - (START_BOUND + 10) * core_period_ns <= window_end)
            for (int mask = 0; mask < 16; mask++)
              if (result[mask])
                result[mask & ~(1 << n)] = 1;
        end
      end
    return result;
  endfunction

  function automatic void start_output(input int index);
    int slot;
    logic [19:0] model_gain;
    slot = (index - epoch_first[epoch]) & INDEX_MASK;
    current_output = index;
    current_slot = slot;
    word_index = 0;
    output_mismatches = 0;
    in_output = 1;
    first_cycle = core_cycle;
    ready_held = core_cycle - stall_cycle > DRAIN_CYCLES;
    current_gain = gain_register[15:0];
    current_shift = out_shift_value;
    gain_register = (gain_register + gain_slope_value > {1'b0, gain_max_value}) ? {1'b0, gain_max_value}
                                                                                 : gain_register + gain_slope_value;
    candidates = lane_event_candidates($realtime);
    if (candidates != 16'h8000)
      $display("%t output %0d starts near a lane event, lane masks 0x%04h accepted", $realtime, index, candidates);
    if (slot >= epoch_outputs[epoch]) begin
      fail($sformatf("output %0d is outside the expected outputs %0d to %0d of epoch %0d",
                     index, epoch_first[epoch], epoch_first[epoch] + epoch_outputs[epoch] - 1, epoch));
      current_slot = -1;
    end else begin
      model_gain = gains[epoch_base[epoch] + slot];
      if (model_gain !== {current_shift, current_gain})
        fail($sformatf("output %0d: bench gain ramp gives shift %0d gain %0d, gain.hex shift %0d gain %0d",
                       index, current_shift, current_gain, model_gain[19:16], model_gain[15:0]));
      if (status[epoch][slot] != 0)
        fail($sformatf("output %0d appears twice", index));
      status[epoch][slot] = 1;
    end
    started_output = index;
    started_epoch = epoch;
    -> output_started;
  endfunction

  function automatic void end_cut_output();
    $display("%t output %0d cut after %0d words", $realtime, current_output, word_index);
    if (word_index % CHANNELS != 0)
      fail($sformatf("output %0d ended after word %0d, not at a beam boundary", current_output, word_index));
    outputs_cut++;
    if (!skips_allowed)
      fail($sformatf("output %0d ended after %0d of %0d words", current_output, word_index, WORDS));
    in_output = 0;
  endfunction

  function automatic void check_word();
    int beam;
    int channel;
    int index;
    int gap;
    logic [15:0] matching;
    logic [31:0] reference;
    logic [31:0] model_word;
    logic [3:0] shift;

    if (in_output && beam_id == 8'd0 && word_index != 0)
      end_cut_output();

    if (!in_output) begin
      if (beam_id != 8'd0)
        fail($sformatf("output starts with beam_id 0x%02h, expected 0x00", beam_id));
      if (!have_previous) begin
        index = epoch_first[epoch];
        if (beam_sample != index[7:0])
          fail($sformatf("first output of epoch %0d has beam_sample %0d, expected m0 %0d",
                         epoch, beam_sample, index));
      end else begin
        gap = (int'(beam_sample) - (previous_output + 1)) & 255;
        index = (previous_output + 1 + gap) & INDEX_MASK;
        if (gap != 0) begin
          outputs_skipped += gap;
          if (!skips_allowed)
            fail($sformatf("outputs %0d to %0d missing from the stream", previous_output + 1, index - 1));
        end
      end
      have_previous = 1;
      previous_output = index;
      start_output(index);
    end

    beam = word_index / CHANNELS;
    channel = word_index % CHANNELS;
    if (beam_id !== {channel[1:0], beam[5:0]})
      fail($sformatf("output %0d word %0d: beam_id 0x%02h, expected 0x%02h",
                     current_output, word_index, beam_id, {channel[1:0], beam[5:0]}));
    if (beam_sample !== current_output[7:0])
      fail($sformatf("output %0d word %0d: beam_sample %0d", current_output, word_index, beam_sample));
    if (beam_last !== (word_index == WORDS - 1))
      fail($sformatf("output %0d word %0d: beam_last %0d", current_output, word_index, beam_last));

    if (current_slot >= 0) begin
      matching = '0;
      shift = current_shift;
      for (int mask = 0; mask < 16; mask++)
        if (candidates[mask]) begin
          if (expected_word(current_slot, beam, channel, mask[3:0], shift) === beam_data)
            matching[mask] = 1;
          else if (core_cycle - out_shift_changed < 64 &&
                   expected_word(current_slot, beam, channel, mask[3:0], out_shift_before) === beam_data)
            matching[mask] = 1;
        end
      reference = expected_word(current_slot, beam, channel, 4'b1111, shift);
      model_word = beams[(epoch_base[epoch] + current_slot) * WORDS + word_index];
      if (reference !== model_word && core_cycle - out_shift_changed >= 64)
        fail($sformatf("output %0d beam %0d channel %0d: bench combining gives 0x%08h, beams.hex 0x%08h",
                       current_output, beam, channel, reference, model_word));
      if (matching == '0)
        output_mismatches++;
      if (matching == '0)
        fail($sformatf("output %0d beam %0d channel %0d: beam_data 0x%08h, expected 0x%08h (combining and gain)",
                       current_output, beam, channel, beam_data, reference));
      else
        candidates = matching;
      words_checked++;
    end

    // beams follow one another every walk once a stall has drained
    if (channel == 0 && beam > 0 && beam_cycle - stall_cycle > DRAIN_CYCLES) begin
      if (core_cycle - beam_cycle != WALK_CYCLES)
        fail($sformatf("output %0d beam %0d: %0d cycles after the previous beam, expected %0d",
                       current_output, beam, core_cycle - beam_cycle, WALK_CYCLES));
      cadence_checked++;
    end
    if (channel == 0)
      beam_cycle = core_cycle;

    word_index++;
    if (word_index == WORDS && output_mismatches != 0)
      $display("%t output %0d: %0d of %0d words differ", $realtime, current_output, output_mismatches, WORDS);
    if (word_index == WORDS) begin
      in_output = 0;
      if (current_slot >= 0)
        status[epoch][current_slot] = 2;
      outputs_complete++;
      if (ready_held)
        $display("%t output %0d complete, %0d cycles from first to last word", $realtime, current_output,
                 core_cycle - first_cycle);
      else
        $display("%t output %0d complete after stalls", $realtime, current_output);
      if (ready_held) begin
        if (core_cycle - first_cycle > LAST_BOUND)
          fail($sformatf("output %0d: last word %0d cycles after the first, bound %0d",
                         current_output, core_cycle - first_cycle, LAST_BOUND));
        if (core_cycle - first_cycle + START_BOUND > worst_cycles)
          worst_cycles = core_cycle - first_cycle + START_BOUND;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (beam_valid && !beam_ready) begin
      ready_held = 0;
      stall_cycle = core_cycle;
    end

    if (rst_core_n && previous_reset_n) begin
      if ($isunknown({beam_valid, beam_data, beam_id, beam_sample, beam_last}))
        fail("unknown value on the beam stream");
      if (previous_valid && !previous_ready) begin
        if (!beam_valid)
          fail("beam_valid fell without a transfer");
        else if ({beam_last, beam_sample, beam_id, beam_data} !== previous_word)
          fail($sformatf("beam word changed while not accepted: 0x%013h to 0x%013h",
                         previous_word, {beam_last, beam_sample, beam_id, beam_data}));
      end
      if (beam_valid && beam_ready && stream_running)
        check_word();
      else if (beam_valid && beam_ready)
        fail("beam word before the bench expects any output");
    end else if (!rst_core_n && stream_running && beam_valid) begin
      fail("beam_valid high during rst_core_n");
    end

    previous_valid = beam_valid;
    previous_ready = beam_ready;
    previous_word = {beam_last, beam_sample, beam_id, beam_data};
    previous_reset_n = rst_core_n;
  end

  // start checks and events, from the first word of each output
  initial begin
    forever begin
      @(output_started);
      fork
        begin
          automatic int index = started_output;
          automatic int current = started_epoch;
          if (index == epoch_first[current])
            check_start(current);
          if (test_name == "skew")
            check_participation(index);
          perform_events(index);
          if (test_name == "reset_reg")
            register_reset_step(index);
        end
      join_none
    end
  end

  task automatic check_participation(input int index);
    logic [31:0] value;
    host.read(12'h002, value);
    participation_reads++;
    if (value[9:6] != 4'hF)
      fail($sformatf("output %0d: STATUS 0x%08h, lanes 0x%01h participated, expected all four",
                     index, value, value[9:6]));
  endtask

  // Lane clock offsets from the mean period of each lane clock so far, and
  // lane skew from the launch of each start of frame that all four lanes sent
  task automatic check_offsets();
    realtime mean_ns [0:3];
    real ppm [0:3];
    real lowest_ppm;
    real highest_ppm;
    realtime skew_ns;
    realtime least_skew_ns;
    realtime most_skew_ns;
    realtime earliest;
    realtime latest;
    realtime launch;
    int frames;
    int wide_frames;
    mean_ns[0] = (lane0.edge_time - lane0.first_edge_ns) / (lane0.edge_count - 1);
    mean_ns[1] = (lane1.edge_time - lane1.first_edge_ns) / (lane1.edge_count - 1);
    mean_ns[2] = (lane2.edge_time - lane2.first_edge_ns) / (lane2.edge_count - 1);
    mean_ns[3] = (lane3.edge_time - lane3.first_edge_ns) / (lane3.edge_count - 1);
    lowest_ppm = 1.0e9;
    highest_ppm = -1.0e9;
    for (int n = 0; n < 4; n++) begin
      ppm[n] = (GROUP_NS / mean_ns[n] - 1.0) * 1.0e6;
      if (ppm[n] < lowest_ppm)
        lowest_ppm = ppm[n];
      if (ppm[n] > highest_ppm)
        highest_ppm = ppm[n];
    end
    $display("lane clock offsets %0.0f %0.0f %0.0f %0.0f ppm, mean periods %0.4f %0.4f %0.4f %0.4f ns",
             ppm[0], ppm[1], ppm[2], ppm[3], mean_ns[0], mean_ns[1], mean_ns[2], mean_ns[3]);
    if (highest_ppm < OFFSET_PPM || lowest_ppm > -OFFSET_PPM)
      fail($sformatf("lane clock offsets span %0.0f to %0.0f ppm, short of +/-%0d ppm",
                     lowest_ppm, highest_ppm, OFFSET_PPM));

    frames = 0;
    wide_frames = 0;
    least_skew_ns = 1.0e9;
    most_skew_ns = 0.0;
    for (int row = 0; row < frame_count; row++) begin
      if (lane0.launched[row] == 0.0 || lane1.launched[row] == 0.0 ||
          lane2.launched[row] == 0.0 || lane3.launched[row] == 0.0)
        continue;
      earliest = lane0.launched[row];
      latest = lane0.launched[row];
      for (int n = 1; n < 4; n++) begin
        case (n)
          1: launch = lane1.launched[row];
          2: launch = lane2.launched[row];
          default: launch = lane3.launched[row];
        endcase
        if (launch < earliest)
          earliest = launch;
        if (launch > latest)
          latest = launch;
      end
      skew_ns = latest - earliest;
      frames++;
      if (skew_ns >= SKEW_GROUPS * GROUP_NS)
        wide_frames++;
      if (skew_ns < least_skew_ns)
        least_skew_ns = skew_ns;
      if (skew_ns > most_skew_ns)
        most_skew_ns = skew_ns;
    end
    $display("lane skew over %0d frames %0.1f to %0.1f ns (%0.2f to %0.2f code groups), %0d frames at %0d or more",
             frames, least_skew_ns, most_skew_ns, least_skew_ns / GROUP_NS, most_skew_ns / GROUP_NS,
             wide_frames, SKEW_GROUPS);
    if (frames == 0 || most_skew_ns < SKEW_GROUPS * GROUP_NS)
      fail($sformatf("lane skew reached %0.1f ns, short of %0d code groups", most_skew_ns, SKEW_GROUPS));
    if (participation_reads != epoch_outputs[0])
      fail($sformatf("participation read in %0d outputs of %0d", participation_reads, epoch_outputs[0]));
  endtask

  task automatic check_start(input int current);
    logic [31:0] value;
    logic [31:0] lane_value;
    int first;
    expect_read(12'h005, 32'h3FFF_FFFF, {2'b00, epoch_first[current][13:0], epoch_common[current][15:0]},
                "START after the start decision");
    expect_read(12'h002, 32'h0000_0010, 32'h0000_0010, "STATUS start decided");
    for (int n = 0; n < 4; n++) begin
      first = (current == 0 || trial_run()) ? int'(meta[6 + n]) : restart_frame;
      host.read(12'(12'h010 + n), lane_value);
      if (meta[6 + n] == NEVER) begin
        if (lane_value[16])
          fail($sformatf("LANE%0d reports a first index for a lane that never locks", n));
      end else if (!lane_value[16] || lane_value[15:0] != first[15:0]) begin
        fail($sformatf("LANE%0d first index 0x%08h, expected valid %0d", n, lane_value, first));
      end
    end
  endtask

  // ready patterns
  bit ready_restore = 0;

  always @(posedge clk_core)
    if (ready_random) begin
      beam_ready <= ($urandom % 8) != 0;
    end else if (ready_restore) begin
      beam_ready <= 1;
      ready_restore <= 0;
    end

  task automatic stall(input int cycles);
    drive_core(beam_ready, 0);
    repeat (cycles - 1) @(posedge clk_core);
    drive_core(beam_ready, 1);
  endtask

  task automatic slow_consumer(input int cycles, input int period);
    for (int i = 0; i < cycles; i++)
      drive_core(beam_ready, (i % period) == 0);
    drive_core(beam_ready, 1);
  endtask

  task automatic wait_output(input int index);
    forever begin
      @(output_started);
      if (started_output == index)
        break;
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] flags;
    int first;
    first = epoch_first[0];
    wait_output(first + 1);
    stall(11000);
    wait_output(first + 3);
    host.read(12'h003, flags);
    if (flags[OVERRUN_BIT])
      fail($sformatf("OVERRUN set after a single stall of 11000 cycles (FLAGS 0x%08h)", flags));
    wait_output(first + 4);
    for (int i = 0; i < 4; i++)
      if (status[0][i] != 2)
        fail($sformatf("output %0d lost around a single stall of 11000 cycles", first + i));
    // about 12,800 cycles of reading per output, so the consumer falls behind
    slow_consumer(3 * 8400, 200 / CHANNELS);
    repeat (3) begin
      stall(6000);
      repeat (3000) @(posedge clk_core);
    end
  endtask

  // commit runs

  // The lanes lock on idles and the register list, with its COMMIT, follows
  // while they are locked and before the first frame.
  task automatic lock_ahead_of_registers();
    logic [31:0] value;
    realtime start_time;
    lane0.time_base += 40000.0;
    lane1.time_base += 40000.0;
    lane2.time_base += 40000.0;
    lane3.time_base += 40000.0;
    rst_rx_n = '1;
    #2000.0;
    host.read(12'h002, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS 0x%08h before the register list, expected all four lanes locked", value));
    start_time = $realtime;
    perform_registers(start_time);
    if ($realtime > lane0.time_base - 1000.0)
      fail("register list not done ahead of the first frame");
  endtask

  // trial runs

  // Each trial of start_timeout and commit_reset begins with a core reset and
  // sends the lane files again with the same indices, so every trial expects
  // the outputs of one epoch. Meta word X + 4 + E holds the number of trials
  // and word X + 5 + E the first value of the sweep, one step per trial.
  localparam logic [11:0] TRIAL_ADDRESS = 12'hFFC;
  localparam int LEAD_LANE = 2;
  localparam int FIRST_VALID_CYCLES = 2;
  localparam realtime TRIAL_OUTPUT_NS = 160000.0;

  int trial = -1;
  int trial_value = 0;
  realtime trial_check_time = 0.0;
  longint trial_check_cycle = 0;
  longint trial_request_cycle = 0;

  function automatic bit trial_run();
    return meta[meta_end + 4 + epochs] != NEVER && meta[meta_end + 4 + epochs] !== 'x && int'(meta[meta_end + 4 + epochs]) > 0;
  endfunction

  function automatic void trial_stream();
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < MAX_OUTPUTS; i++)
        status[e][i] = 0;
    have_previous = 0;
    in_output = 0;
    epoch = 0;
  endfunction

  task automatic wait_lanes_idle();
    while (lane0.in_frame || lane1.in_frame || lane2.in_frame || lane3.in_frame)
      @(posedge clk_rx0);
  endtask

  // every lane sends again from the given row, which nominally starts at start_time
  function automatic void rewind_lanes(input int row, input realtime start_time);
    lane0.row = row;
    lane1.row = row;
    lane2.row = row;
    lane3.row = row;
    lane0.time_base = start_time - row * FRAME_NS;
    lane1.time_base = start_time - row * FRAME_NS;
    lane2.time_base = start_time - row * FRAME_NS;
    lane3.time_base = start_time - row * FRAME_NS;
  endfunction

  task automatic trial_registers(input bit up_to_marker, input bit after_marker);
    bit ahead;
    ahead = 1;
    for (int i = 0; i < register_count; i++) begin
      if (regs[i][43:32] == TRIAL_ADDRESS) begin
        ahead = 0;
        continue;
      end
      if ((ahead && up_to_marker) || (!ahead && after_marker))
        perform(regs[i][43:32], regs[i][31:0], $sformatf("trial %0d regs.hex line %0d", trial, i));
    end
  endtask

  task automatic trial_wait_output(input string what);
    realtime limit;
    limit = $realtime + TRIAL_OUTPUT_NS;
    while (status[epoch][0] != 2 && $realtime < limit)
      @(posedge clk_core);
    if (status[epoch][0] != 2)
      fail($sformatf("trial %0d (%s): output %0d not complete", trial, what, epoch_first[epoch]));
  endtask

  task automatic trial_flags(input string what);
    logic [31:0] flags;
    host.read(12'h003, flags);
    if ((flags & flags_set) != flags_set || (flags & flags_clear) != 0)
      fail($sformatf("trial %0d (%s): FLAGS 0x%08h, expected set 0x%08h and clear 0x%08h", trial, what, flags,
                     flags_set, flags_clear));
  endtask

  // Start decided by the time-out. Lane 0 takes f0 first, lanes 1 and 2 take
  // s = f0 + 2 and lane 3 stays in reset. START_TIMEOUT makes the time-out
  // expire trial_value cycles after partition 0 accepts f0 + 5, the last frame
  // of output ceil(s / 4): the count starts FIRST_VALID_CYCLES after the
  // first index is accepted and lane 0 runs at the nominal rate, so the
  // frames lie 5 x 15,625 ns apart. START's m0 selects the epoch of the trial.
  task automatic timeout_trial();
    int trigger_row;
    int timeout;
    int m0;
    logic [31:0] value;
    string what;
    what = $sformatf("time-out %0d cycles from frame %0d", trial_value, int'(meta[6]) + 5);
    rst_core_n = 0;
    rst_rx_n = '0;
    clear_register_state();
    #500.0;
    rst_core_n = 1;
    trial_stream();
    wait_lanes_idle();
    rewind_lanes((int'(meta[6]) - first_frame) & 65535, $realtime + 6000.0);
    fork
      release_lane(0, int'(meta[6]));
      release_lane(1, int'(meta[7]));
      release_lane(2, int'(meta[8]));
    join_none

    timeout = int'(5.0 * FRAME_NS / core_period_ns + 0.5) - FIRST_VALID_CYCLES + trial_value;
    host.write(12'h004, timeout);
    trial_registers(1, 1);

    trigger_row = ((int'(meta[6]) - first_frame) & 65535) + 5;
    wait (lane0.row > trigger_row);
    #(67 * GROUP_NS + 1000.0);
    host.read(12'h005, value);
    m0 = int'(value[29:16]);
    if (m0 == epoch_first[0])
      epoch = 0;
    else if (epochs > 1 && m0 == epoch_first[1])
      epoch = 1;
    else
      fail($sformatf("trial %0d (%s): START 0x%08h, m0 is neither %0d nor %0d", trial, what, value,
                     epoch_first[0], epoch_first[epochs - 1]));
    $display("%t trial %0d: START_TIMEOUT %0d, START s %0d m0 %0d", $realtime, trial, timeout, value[15:0], m0);
    trial_wait_output(what);
    trial_flags(what);
  endtask

  // Commit around a core reset. Lane LEAD_LANE leads by 16 code groups. The
  // core reset falls inside its frame F - 1 (row 0), and after the release the
  // COMMIT request is raised trial_value core cycles after its check byte of
  // frame F, at the next clk_reg edge.
  task automatic commit_trial();
    realtime start_sof;
    realtime target;
    logic [31:0] value;
    string what;
    what = $sformatf("COMMIT requested %0d cycles after the check byte", trial_value);
    wait_lanes_idle();
    rewind_lanes(0, $realtime + 1000.0);
    case (LEAD_LANE)
      0: wait (lane0.row > 0);
      1: wait (lane1.row > 0);
      2: wait (lane2.row > 0);
      default: wait (lane3.row > 0);
    endcase
    #(60 * GROUP_NS);
    rst_core_n = 0;
    clear_register_state();
    #500.0;
    rst_core_n = 1;
    trial_stream();
    @(posedge clk_reg);
    trial_registers(1, 0);

    case (LEAD_LANE)
      0: wait (lane0.row > 1);
      1: wait (lane1.row > 1);
      2: wait (lane2.row > 1);
      default: wait (lane3.row > 1);
    endcase
    case (LEAD_LANE)
      0: start_sof = lane0.launched[1];
      1: start_sof = lane1.launched[1];
      2: start_sof = lane2.launched[1];
      default: start_sof = lane3.launched[1];
    endcase
    trial_check_time = start_sof + 67 * rx_period_ns[LEAD_LANE];
    target = trial_check_time + trial_value * core_period_ns;
    fork
      begin
        #(trial_check_time - $realtime);
        trial_check_cycle = core_cycle;
      end
      begin
        @(posedge reg_req);
        trial_request_cycle = core_cycle;
      end
    join_none
    if (target < $realtime)
      fail($sformatf("trial %0d: registers ahead of the COMMIT not done by its time", trial));
    else
      #(target - $realtime);
    trial_registers(0, 1);
    $display("%t trial %0d: COMMIT requested %0d cycles after lane %0d's check byte of frame %0d", $realtime,
             trial, trial_request_cycle - trial_check_cycle, LEAD_LANE, int'(meta[6]));
    trial_wait_output(what);
    host.read(12'h002, value);
    if (value[5])
      fail($sformatf("trial %0d (%s): STATUS 0x%08h after output %0d, commit still pending", trial, what, value,
                     epoch_first[0]));
    trial_flags(what);
  endtask

  task automatic run_trials();
    int errors_before;
    int count;
    string failed;
    failed = "";
    count = int'(meta[meta_end + 4 + epochs]);
    stream_running = 1;
    bench_phase = PHASE_STREAM;
    setup_lanes();
    deadline = $realtime + 300000.0 * count + 100000.0;
    if (test_name == "commit_reset") begin
      rst_rx_n = '1;
      #3000.0;
    end
    for (trial = 0; trial < count; trial++) begin
      trial_value = int'(meta[meta_end + 5 + epochs]) + trial;
      errors_before = errors;
      if (test_name == "start_timeout")
        timeout_trial();
      else
        commit_trial();
      if (errors != errors_before) begin
        $display("%t trial %0d, sweep value %0d: %0d errors", $realtime, trial, trial_value, errors - errors_before);
        failed = {failed, $sformatf(" %0d", trial_value)};
      end
    end
    trial = -1;
    if (failed != "")
      $display("trials that failed, by sweep value:%s", failed);
    if (words_checked == 0)
      fail("no beam word was checked");
    $display("outputs complete %0d, cut %0d, words checked %0d", outputs_complete, outputs_cut, words_checked);
    bench_phase = PHASE_DONE;
    #1;
    errors += host.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Fault 10 holds rst_rxN_n low from the slot of the first held frame to 10
  // code groups before the next frame that is sent. The lane is therefore
  // still locked when the output of the frame ahead starts, about 15 code
  // groups after its check byte, and still in reset when the output of the
  // last held frame starts, but locks again ahead of the next frame.
  task automatic hold_lane(input int n);
    int fault;
    int row;
    int last;
    realtime assert_time;
    realtime release_time;
    realtime frame_start;
    row = 0;
    while (row < frame_count) begin
      case (n)
        0: fault = int'(lane0.frames[row][535:528]);
        1: fault = int'(lane1.frames[row][535:528]);
        2: fault = int'(lane2.frames[row][535:528]);
        default: fault = int'(lane3.frames[row][535:528]);
      endcase
      if (fault != 10) begin
        row++;
        continue;
      end
      last = row;
      while (last + 1 < frame_count && ((n == 0 && int'(lane0.frames[last + 1][535:528]) == 10) ||
                                        (n == 1 && int'(lane1.frames[last + 1][535:528]) == 10) ||
                                        (n == 2 && int'(lane2.frames[last + 1][535:528]) == 10) ||
                                        (n == 3 && int'(lane3.frames[last + 1][535:528]) == 10)))
        last++;
      frame_start = lane0.time_base + row * FRAME_NS + rx_skew[n] * GROUP_NS;
      assert_time = frame_start;
      release_time = frame_start + (last + 1 - row) * FRAME_NS - 10 * rx_period_ns[n];
      if (assert_time > $realtime)
        #(assert_time - $realtime);
      rst_rx_n[n] = 0;
      $display("%t lane %0d held in reset over frames %0d to %0d", $realtime, n,
               (first_frame + row) & 65535, (first_frame + last) & 65535);
      #(release_time - $realtime);
      rst_rx_n[n] = 1;
      row = last + 1;
    end
  endtask

  task automatic hold_lanes();
    fork
      hold_lane(0);
      hold_lane(1);
      hold_lane(2);
      hold_lane(3);
    join
  endtask

  // lane resets released in the idle gap before the first accepted frame
  task automatic release_lane(input int n, input int first);
    realtime release_time;
    realtime start_time;
    realtime gap_start;
    realtime gap_end;
    int row;
    row = (first - first_frame) & 65535;
    start_time = lane0.time_base + row * FRAME_NS + rx_skew[n] * GROUP_NS;
    gap_end = start_time - 12 * rx_period_ns[n];
    if (row == 0)
      gap_start = start_time - 28 * rx_period_ns[n];
    else
      gap_start = start_time - FRAME_NS + 73 * rx_period_ns[n];
    release_time = gap_start + ($urandom % 1000) * 0.001 * (gap_end - gap_start);
    if (release_time > $realtime)
      #(release_time - $realtime);
    rst_rx_n[n] = 1;
  endtask

  // Frames ahead of the one before the earliest first frame would only meet
  // lanes in reset, so they are not sent.
  function automatic void setup_lanes();
    realtime base;
    int skipped;
    skipped = MAX_FRAMES;
    for (int n = 0; n < 4; n++)
      if (meta[6 + n] != NEVER && ((int'(meta[6 + n]) - first_frame) & 65535) < skipped)
        skipped = (int'(meta[6 + n]) - first_frame) & 65535;
    skipped = (skipped > 0 && skipped < MAX_FRAMES) ? skipped - 1 : 0;
    base = $realtime + 5000.0 - skipped * FRAME_NS;
    lane0.row = skipped;
    lane1.row = skipped;
    lane2.row = skipped;
    lane3.row = skipped;
    lane0.time_base = base;
    lane1.time_base = base;
    lane2.time_base = base;
    lane3.time_base = base;
    lane0.skew_groups = rx_skew[0];
    lane1.skew_groups = rx_skew[1];
    lane2.skew_groups = rx_skew[2];
    lane3.skew_groups = rx_skew[3];
    lane0.launch_ns = 12.0;
    lane1.launch_ns = 31.0;
    lane2.launch_ns = 47.0;
    lane3.launch_ns = 66.0;
    lane0.reset_phase_ns = 1.0;
    lane1.reset_phase_ns = 42.9;
    lane2.reset_phase_ns = 85.8;
    lane3.reset_phase_ns = 128.7;
    lane0.dead = meta[6] == NEVER;
    lane1.dead = meta[7] == NEVER;
    lane2.dead = meta[8] == NEVER;
    lane3.dead = meta[9] == NEVER;
    lane0.enabled = 1;
    lane1.enabled = 1;
    lane2.enabled = 1;
    lane3.enabled = 1;
  endfunction

  task automatic release_lanes();
    fork
      release_lane(0, (meta[6] == NEVER) ? first_frame : int'(meta[6]));
      release_lane(1, (meta[7] == NEVER) ? first_frame : int'(meta[7]));
      release_lane(2, (meta[8] == NEVER) ? first_frame : int'(meta[8]));
      release_lane(3, (meta[9] == NEVER) ? first_frame : int'(meta[9]));
    join
  endtask

  // an access in the first clk_reg cycle after a lane reset ends
  initial begin
    forever begin
      @(posedge lane_reset_n[0] or posedge lane_reset_n[1] or posedge lane_reset_n[2] or posedge lane_reset_n[3]);
      if (!stream_running)
        continue;
      @(posedge clk_reg);
      $display("%t lane reset released, ID read follows", $realtime);
      expect_read(12'h000, 32'hFFFF_FFFF, ID_VALUE, "ID after a lane reset");
    end
  end

  // STATUS while a lane is out of lock, read one code group after the last
  // invalid one (fault 4) or after the start of frame that met the lane one
  // idle short of lock (fault 9)
  task automatic check_unlocked(input int n, input string cause);
    logic [31:0] value;
    #(rx_period_ns[n]);
    if (host.serving != host.next_ticket)
      fail($sformatf("register port busy, STATUS not read while lane %0d is out of lock", n));
    host.read(12'h002, value);
    $display("%t lane %0d out of lock, STATUS 0x%08h", $realtime, n, value);
    if (value[n])
      fail($sformatf("STATUS 0x%08h shows lane %0d locked %s", value, n, cause));
  endtask

  initial forever begin
    @(lane0.lock_dropped);
    check_unlocked(0, "after four code errors");
  end

  initial forever begin
    @(lane1.lock_dropped);
    check_unlocked(1, "after four code errors");
  end

  initial forever begin
    @(lane2.lock_dropped);
    check_unlocked(2, "after four code errors");
  end

  initial forever begin
    @(lane3.lock_dropped);
    check_unlocked(3, "after four code errors");
  end

  initial forever begin
    @(lane0.relock_missed);
    check_unlocked(0, "with two idles between its reset and the start of frame");
  end

  initial forever begin
    @(lane1.relock_missed);
    check_unlocked(1, "with two idles between its reset and the start of frame");
  end

  initial forever begin
    @(lane2.relock_missed);
    check_unlocked(2, "with two idles between its reset and the start of frame");
  end

  initial forever begin
    @(lane3.relock_missed);
    check_unlocked(3, "with two idles between its reset and the start of frame");
  end

  // Elastic buffer limits, with RUN clear so that no output starts. A frame
  // holds the byte stream from its check byte until its samples are in the
  // raw history, 12 cycles (90 ns) when no filter reads intervene, which the
  // 8 idles after it cover because the lane drops them. Frame 4m+3 starts
  // the matched filter of m about 11 cycles after its own hold, and the 256
  // filter reads (1,905 ns) hold off any write-out, so the hold of frame
  // 4m+4 ends 8 writes later, about 287 cycles (2,135 ns) after the check
  // byte of 4m+3. The check byte of 4m+4 comes 76 code groups after that one
  // back to back. At 25 MHz that is 3,040 ns, after the filter, and one
  // frame period apart 15,625 ns, so no buffer may overflow in either case.
  // At 50 MHz it is 1,520 ns, so 4m+4 holds the stream for about 615 ns
  // (31 code groups). 8 of them are idles, 17 bytes of 4m+5 fill the 16
  // entries and the output register, and the read pointer reaches the lane
  // side two lane periods after the hold, so 8 or 9 bytes of 4m+5 are
  // dropped and every buffer must overflow. The overflow needs a lane period
  // below about 21.5 ns (2,135 ns over 76 + 8 + 17 - 2 groups), so 50 MHz
  // leaves some 7% of rate. Each burst at 50 MHz is 4m+2 to 4m+5, so the
  // frame that lost bytes is its last. The lane drops the idles after it, so
  // that frame can only end by UNDERFLOW, which must then be set in every
  // lane, once for each burst.
  bit limits_overflow = 0;
  int limits_bursts = 0;

  task automatic append_all(input int count);
    lane0.append_frames(count);
    lane1.append_frames(count);
    lane2.append_frames(count);
    lane3.append_frames(count);
  endtask

  task automatic set_back_to_back(input realtime period);
    lane0.back_to_back = 1;
    lane1.back_to_back = 1;
    lane2.back_to_back = 1;
    lane3.back_to_back = 1;
    lane0.launch_ns = 0.2 * period;
    lane1.launch_ns = 0.275 * period;
    lane2.launch_ns = 0.35 * period;
    lane3.launch_ns = 0.425 * period;
    for (int n = 0; n < 4; n++)
      rx_period_ns[n] = period;
  endtask

  task automatic buffer_limits();
    logic [31:0] flags;
    realtime base;
    int last;
    int count;
    host.write(12'h001, 32'h0);
    deadline = $realtime + 250000.0;
    if (lane0.row != lane0.frame_count || lane1.row != lane1.frame_count ||
        lane2.row != lane2.frame_count || lane3.row != lane3.frame_count)
      fail("lane files not sent in full ahead of the buffer limits");

    // 25 MHz, one frame period apart, up to a frame 4m+3
    base = $realtime + 3000.0 - lane0.frame_count * FRAME_NS;
    lane0.time_base = base;
    lane1.time_base = base;
    lane2.time_base = base;
    lane3.time_base = base;
    lane0.launch_ns = 8.0;
    lane1.launch_ns = 11.0;
    lane2.launch_ns = 14.0;
    lane3.launch_ns = 17.0;
    for (int n = 0; n < 4; n++)
      rx_period_ns[n] = 40.0;
    last = int'(lane0.frames[lane0.frame_count - 1][527:512]);
    count = 8 + ((3 - last - 8) & 3);
    append_all(count);
    #(count * FRAME_NS + 5000.0);
    host.read(12'h003, flags);
    $display("%t after frames one period apart FLAGS 0x%08h", $realtime, flags);
    if (flags[15:8] != 8'h00)
      fail($sformatf("OVERFLOW 0x%01h UNDERFLOW 0x%01h after frames at 25 MHz one frame period apart",
                     flags[11:8], flags[15:12]));

    // 25 MHz back to back, 4m+4 to 4m+9
    set_back_to_back(40.0);
    count = 6;
    append_all(count);
    #(count * 76 * 40.0 + 3000.0);
    host.read(12'h003, flags);
    $display("%t after %0d frames back to back at 25 MHz FLAGS 0x%08h", $realtime, count, flags);
    if (flags[15:8] != 8'h00)
      fail($sformatf("OVERFLOW 0x%01h UNDERFLOW 0x%01h after frames at 25 MHz back to back, expected 0x0",
                     flags[11:8], flags[15:12]));

    // 50 MHz back to back, three bursts of 4m+2 to 4m+5, each from clear flags
    set_back_to_back(20.0);
    limits_overflow = 1;
    for (int burst = 0; burst < 3; burst++) begin
      host.write(12'h003, 32'h0000_FF00);
      count = 4;
      append_all(count);
      limits_bursts++;
      #(count * 76 * 20.0 + 3000.0);
      host.read(12'h003, flags);
      $display("%t after %0d frames back to back at 50 MHz FLAGS 0x%08h", $realtime, count, flags);
      if (flags[15:8] != 8'hFF)
        fail($sformatf("OVERFLOW 0x%01h UNDERFLOW 0x%01h after frames at 50 MHz back to back, expected 0xf",
                       flags[11:8], flags[15:12]));
    end
  endtask

  // code errors and resets of code_error_reset, all in lane 1
  localparam int CODE_ERROR_LANE = 1;
  localparam realtime RESET_NS = 600.0;
  bit code_error_done = 0;

  // code group of lane 1 counted from a start of frame, within one lane
  // clock period
  task automatic wait_lane_group(input int frame, input int group);
    realtime target;
    target = lane1.frame_time((frame - first_frame) & 65535) + (group + 1) * rx_period_ns[CODE_ERROR_LANE];
    if (target < $realtime)
      fail($sformatf("code_error_reset: group %0d of frame %0d already passed", group, frame));
    else
      #(target - $realtime);
  endtask

  function automatic bit code_error_flag(input logic [31:0] flags);
    return flags[CODE_ERROR_LANE];
  endfunction

  // one code group outside the table among the idles, which must set CODE_ERR
  task automatic send_code_error(input string when);
    logic [31:0] flags;
    lane1.idle_error = 1;
    @(lane1.idle_error_sent);
    #3000.0;
    host.read(12'h003, flags);
    $display("%t code error in lane %0d %s, FLAGS 0x%08h", $realtime, CODE_ERROR_LANE, when, flags);
    if (!code_error_flag(flags))
      fail($sformatf("code error %s: FLAGS 0x%08h, CODE_ERR of lane %0d clear", when, flags, CODE_ERROR_LANE));
  endtask

  task automatic clear_code_error(input string when);
    logic [31:0] flags;
    host.write(12'h003, 32'(1) << CODE_ERROR_LANE);
    host.read(12'h003, flags);
    if (code_error_flag(flags))
      fail($sformatf("%s: FLAGS 0x%08h after writing 1 to CODE_ERR of lane %0d", when, flags, CODE_ERROR_LANE));
  endtask

  // No code group outside the table reaches the lane after the reset, so
  // CODE_ERR must stay clear.
  task automatic expect_no_code_error(input string which, input realtime release_time);
    logic [31:0] flags;
    logic [31:0] status;
    realtime reads [0:1];
    reads = '{3000.0, 8000.0};
    for (int i = 0; i < 2; i++) begin
      #(release_time + reads[i] - $realtime);
      host.read(12'h003, flags);
      $display("%t %s: FLAGS 0x%08h %0.1f us after the release", $realtime, which, flags,
               ($realtime - release_time) / 1000.0);
      if (code_error_flag(flags))
        fail($sformatf("%s: FLAGS 0x%08h %0.1f us after the release, CODE_ERR of lane %0d set without a code error",
                       which, flags, ($realtime - release_time) / 1000.0, CODE_ERROR_LANE));
    end
    host.read(12'h002, status);
    if (!status[CODE_ERROR_LANE])
      fail($sformatf("%s: STATUS 0x%08h, lane %0d not locked 8 us after the release", which, status,
                     CODE_ERROR_LANE));
  endtask

  // Lane 1 takes a code error in the idles after frame F0+5 and one after
  // F0+12, and a lane reset in the idles after F0+9, which completes no
  // output, so the lane has relocked long before the next output starts.
  // The core reset follows the last output, with the lanes idle.
  task automatic code_error_reset_run();
    realtime release_time;
    wait_lane_group(first_frame + 5, 80);
    send_code_error("in the idles");
    clear_code_error("ahead of the lane reset");

    wait_lane_group(first_frame + 9, 74);
    rst_rx_n[CODE_ERROR_LANE] = 0;
    #(RESET_NS);
    rst_rx_n[CODE_ERROR_LANE] = 1;
    release_time = $realtime;
    $display("%t rst_rx%0d_n released", $realtime, CODE_ERROR_LANE);
    expect_no_code_error("lane reset", release_time);
    clear_code_error("after the lane reset");

    wait_lane_group(first_frame + 12, 80);
    send_code_error("after the lane reset");
    clear_code_error("ahead of the core reset");

    while (!all_expected_done())
      #1000.0;
    #5000.0;
    if (in_output)
      fail("code_error_reset: an output in progress at the core reset");
    rst_core_n = 0;
    clear_register_state();
    #(RESET_NS);
    rst_core_n = 1;
    release_time = $realtime;
    $display("%t rst_core_n released", $realtime);
    expect_no_code_error("core reset", release_time);
    clear_code_error("after the core reset");

    send_code_error("after the core reset");
    code_error_done = 1;
  endtask

  // register resets in each phase of a handshake
  task automatic register_reset_step(input int index);
    int step;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] marker;
    logic [1:0] phases [0:4];
    bit done;
    phases = '{2'b00, 2'b10, 2'b11, 2'b01, 2'b00};
    step = (index - epoch_first[0]) & INDEX_MASK;
    if (step < 1 || step > 4)
      return;
    marker = 32'd16800 + step;
    repeat (200) @(posedge clk_reg);
    host.read(12'h004, old_value);
    fork
      host.access(1, 12'h004, marker, value, done);
      begin
        case (step)
          1: @(posedge reg_req);
          2: @(posedge reg_ack);
          3: @(negedge reg_req);
          default: begin
            @(negedge reg_ack);
            @(posedge clk_reg);
          end
        endcase
        #((step * 3.7) + 1.0);
        if ({reg_req, reg_ack} != phases[step])
          fail($sformatf("register reset step %0d met reg_req %0d reg_ack %0d", step, reg_req, reg_ack));
        rst_reg_n = 0;
        #100.0;
        rst_reg_n = 1;
      end
    join
    @(posedge clk_reg);
    expect_read(12'h000, 32'hFFFF_FFFF, ID_VALUE, "ID after a register reset");
    host.read(12'h004, value);
    $display("%t register reset in handshake step %0d, START_TIMEOUT then 0x%08h", $realtime, step, value);
    if (step >= 2 && value != marker)
      fail($sformatf("write acknowledged before rst_reg_n was lost: START_TIMEOUT 0x%08h", value));
    if (step == 1 && value != marker && value != old_value)
      fail($sformatf("START_TIMEOUT 0x%08h after an abandoned write", value));
    expect_read(12'h001, 32'h0000_0001, 32'h0000_0001, "CONTROL after a register reset");
  endtask

  // core reset of reset_core and reset_all, during frame R-1
  task automatic restart(input bit all_resets);
    realtime assert_time;
    logic [31:0] value;
    bit done;
    assert_time = lane0.time_base + ((restart_frame - 1 - first_frame) & 65535) * FRAME_NS + 50 * GROUP_NS;
    if (all_resets) begin
      while (status[0][epoch_outputs[0] - 1] != 2 && $realtime < assert_time - 2000.0)
        @(posedge clk_core);
      if (status[0][epoch_outputs[0] - 1] != 2)
        fail("last output of the first epoch not complete ahead of the resets");
      randomize_state(assert_time);
      #(assert_time - $realtime);
      rst_core_n = 0;
      rst_reg_n = 0;
      rst_rx_n = '0;
      clear_register_state();
      #100.0;
      rst_reg_n = 1;
      @(posedge clk_reg);
      fork
        begin
          check_reset_values(0, "after all resets");
          perform_registers(assert_time + 500.0);
        end
        begin
          #(assert_time + 500.0 - $realtime);
          rst_core_n = 1;
          rst_rx_n = '1;
        end
      join
    end else begin
      #(assert_time - 30.0 - $realtime);
      fork
        begin
          host.access(0, 12'h001, '0, value, done);
          $display("%t CONTROL read across the core reset gave 0x%08h", $realtime, value);
          if (!done || (value !== 32'h1 && value !== 32'h0))
            fail($sformatf("CONTROL read across a core reset gave 0x%08h", value));
        end
        begin
          #(assert_time - $realtime);
          rst_core_n = 0;
          clear_register_state();
          #500.0;
          rst_core_n = 1;
          @(posedge clk_reg);
          check_reset_values(0, "after the core reset");
          perform_registers(assert_time + 500.0);
        end
      join
    end
  endtask

  // Random writes and pings ahead of reset_all. The last write is usually
  // still in flight when the resets hit it.
  task automatic randomize_state(input realtime stop_time);
    logic [11:0] addresses [0:13];
    int writes;
    addresses = '{12'h001, 12'h003, 12'h004, 12'h008, 12'h009, 12'h00A, 12'h00B, 12'h00C,
                  12'h100, 12'h108, 12'h10E, 12'h110, 12'h120, 12'h205};
    writes = 0;
    ready_random = 1;
    fork
      while ($realtime < stop_time - 300.0) begin
        host.write(addresses[$urandom % 14], $urandom);
        writes++;
      end
      while ($realtime < stop_time - 1000.0) begin
        repeat ($urandom % 100 + 10) @(posedge clk_core);
        drive_core(ping_start, 1);
        drive_core(ping_start, 0);
      end
    join_none
    #(stop_time - 200.0 - $realtime);
    $display("%t %0d random writes ahead of the resets", $realtime, writes);
  endtask

  // epoch switch at the core reset
  always @(negedge rst_core_n) begin
    if (stream_running) begin
      if (in_output)
        fail($sformatf("core reset in the middle of output %0d", current_output));
      in_output = 0;
      have_previous = 0;
      if (epoch + 1 < epochs)
        epoch = epoch + 1;
      ready_random = 0;
      ready_restore = 1;
    end
  end

  // watchdog
  realtime deadline = 0.0;

  initial begin
    #1;
    wait (deadline > 0.0);
    while ($realtime < deadline)
      #(deadline - $realtime + 1.0);
    $display("%t ERROR watchdog: run did not finish by %0.0f ns", $realtime, deadline);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit all_expected_done();
    if (skips_allowed)
      return status[epochs-1][epoch_outputs[epochs-1]-1] == 2;
    for (int e = 0; e < epochs; e++)
      for (int i = 0; i < epoch_outputs[e]; i++)
        if (status[e][i] == 0 || status[e][i] == 1)
          return 0;
    return 1;
  endfunction

  task automatic final_checks();
    logic [31:0] flags;
    int missed;
    host.read(12'h003, flags);
    $display("%t FLAGS 0x%08h at the end of the run", $realtime, flags);
    if ((flags & flags_set) != flags_set)
      fail($sformatf("FLAGS 0x%08h lacks bits 0x%08h", flags, flags_set & ~flags));
    if ((flags & flags_clear) != 0)
      fail($sformatf("FLAGS 0x%08h has bits 0x%08h that must be clear", flags, flags & flags_clear));
    if (test_name == "skew" && flags[15:8] != 0)
      fail($sformatf("elastic buffer OVERFLOW or UNDERFLOW set: FLAGS 0x%08h", flags));

    missed = 0;
    for (int e = 0; e < epochs; e++)
      for (int i = 0; i < epoch_outputs[e]; i++) begin
        if (status[e][i] != 2)
          missed++;
        if (status[e][i] != 2 && !skips_allowed)
          fail($sformatf("expected output %0d of epoch %0d not complete", epoch_first[e] + i, e));
      end
    if (skips_allowed) begin
      if (missed == 0)
        fail("backpressure caused no overrun, so dropping was not exercised");
      if (missed > 0 && !flags[OVERRUN_BIT])
        fail($sformatf("%0d outputs dropped or cut but OVERRUN clear", missed));
      if (status[epochs-1][epoch_outputs[epochs-1]-1] != 2)
        fail("last expected output not complete after backpressure ended");
    end
    if (words_checked == 0)
      fail("no beam word was checked");
    if (measure) begin
      $display("FIGURE beam_cycles %0d", worst_cycles);
      $display("FIGURE outputs_missed %0d", missed);
      if (cadence_checked == 0)
        fail("beam cadence never checked");
    end
    $display("outputs complete %0d, cut %0d, skipped %0d, missed %0d, words checked %0d", outputs_complete,
             outputs_cut, outputs_skipped, missed, words_checked);
    $display("register accesses %0d, abandoned %0d, register port errors %0d", host.accesses, host.abandoned,
             host.errors);
  endtask

  initial begin
    realtime end_time;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    void'($urandom(seed));
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < MAX_OUTPUTS; i++)
        status[e][i] = 0;
    configure_run();
    configured = 1;
    load_case();
    deadline = 300000.0;

    #600.0;
    rst_reg_n = 1;
    rst_core_n = 1;
    @(posedge clk_reg);
    expect_read(12'h000, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_reset_values(1, "after reset");
    if (trial_run())
      run_trials();
    if (test_name != "commit_early")
      perform_registers($realtime);
    stream_running = 1;
    bench_phase = PHASE_STREAM;

    setup_lanes();
    if (test_name == "commit_early")
      lock_ahead_of_registers();
    end_time = lane0.time_base + (frame_count + 1) * FRAME_NS + 20 * GROUP_NS;
    deadline = end_time + 2.0 * 4.0 * FRAME_NS + 50000.0;
    fork
      release_lanes();
      if (test_name == "backpressure")
        run_backpressure();
      if (test_name == "reset_core")
        restart(0);
      if (test_name == "reset_all")
        restart(1);
      hold_lanes();
      if (test_name == "code_error_reset")
        code_error_reset_run();
    join_none

    while (!all_expected_done() && $realtime < end_time + 4.0 * FRAME_NS)
      #1000.0;
    #2000.0;
    if (test_name == "code_error_reset")
      wait (code_error_done);
    final_checks();
    if (test_name == "skew") begin
      check_offsets();
      bench_phase = PHASE_LIMITS;
      buffer_limits();
    end
    bench_phase = PHASE_DONE;
    #1;
    errors += host.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
