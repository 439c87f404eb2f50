// Probes on the ports of the four lane_partition instances, which keep their
// names in the top netlist as well. With BENCH_NETLIST left undefined it also
// reads the elastic buffers and frame parsers inside the RTL partitions.
module partition_monitor
  import atrato_pkg::*;
();

  localparam int STREAM = 1;
  localparam int LIMITS = 2;
  localparam int DONE = 3;
  localparam int EVENT_OVERFLOW = 2;
  localparam int EVENT_UNDERFLOW = 3;

  // partition ports
  logic [PARTITIONS-1:0] seq_start;
  logic [13:0] seq_index [PARTITIONS];
  logic [PARTITIONS-1:0] part_valid;
  logic [5:0] part_beam [PARTITIONS];
  logic [PART_WIDTH-1:0] part_data [PARTITIONS];
  logic [4:0] stat_event [PARTITIONS];

  assign seq_start[0] = atrato_tb.dut.u_lane0.seq_start;
  assign seq_start[1] = atrato_tb.dut.u_lane1.seq_start;
  assign seq_start[2] = atrato_tb.dut.u_lane2.seq_start;
  assign seq_start[3] = atrato_tb.dut.u_lane3.seq_start;
  assign seq_index[0] = atrato_tb.dut.u_lane0.seq_index;
  assign seq_index[1] = atrato_tb.dut.u_lane1.seq_index;
  assign seq_index[2] = atrato_tb.dut.u_lane2.seq_index;
  assign seq_index[3] = atrato_tb.dut.u_lane3.seq_index;
  assign part_valid[0] = atrato_tb.dut.u_lane0.part_valid;
  assign part_valid[1] = atrato_tb.dut.u_lane1.part_valid;
  assign part_valid[2] = atrato_tb.dut.u_lane2.part_valid;
  assign part_valid[3] = atrato_tb.dut.u_lane3.part_valid;
  assign part_beam[0] = atrato_tb.dut.u_lane0.part_beam;
  assign part_beam[1] = atrato_tb.dut.u_lane1.part_beam;
  assign part_beam[2] = atrato_tb.dut.u_lane2.part_beam;
  assign part_beam[3] = atrato_tb.dut.u_lane3.part_beam;
  assign part_data[0] = atrato_tb.dut.u_lane0.part_data;
  assign part_data[1] = atrato_tb.dut.u_lane1.part_data;
  assign part_data[2] = atrato_tb.dut.u_lane2.part_data;
  assign part_data[3] = atrato_tb.dut.u_lane3.part_data;
  assign stat_event[0] = atrato_tb.dut.u_lane0.stat_event;
  assign stat_event[1] = atrato_tb.dut.u_lane1.stat_event;
  assign stat_event[2] = atrato_tb.dut.u_lane2.stat_event;
  assign stat_event[3] = atrato_tb.dut.u_lane3.stat_event;

  bit skew_run;
  int overflow_events [4][PARTITIONS];
  int underflow_events [4][PARTITIONS];
  int starts = 0;
  int partials_checked = 0;
  int partial_errors = 0;
  int started [$];
  int current_output = -1;

  initial begin
    for (int phase = 0; phase < 4; phase++)
      for (int p = 0; p < PARTITIONS; p++) begin
        overflow_events[phase][p] = 0;
        underflow_events[phase][p] = 0;
      end
    #1;
    skew_run = atrato_tb.test_name == "skew";
  end

  function automatic void partial_fail(input string text);
    partial_errors++;
    if (partial_errors <= 10)
      atrato_tb.fail(text);
  endfunction

  // The ports change on rising edges of clk_core, so they are read on the
  // falling edge, where RTL and zero-delay cells agree.
  always @(negedge atrato_tb.clk_core) begin
    automatic int phase = atrato_tb.bench_phase;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (stat_event[p][EVENT_OVERFLOW] === 1'b1) begin
        overflow_events[phase][p]++;
        if (skew_run && phase == STREAM)
          atrato_tb.fail($sformatf("partition %0d stat_event: elastic buffer overflow", p));
        if (skew_run && phase == LIMITS && !atrato_tb.limits_overflow)
          atrato_tb.fail($sformatf("partition %0d stat_event: elastic buffer overflow at 25 MHz", p));
      end
      if (stat_event[p][EVENT_UNDERFLOW] === 1'b1) begin
        underflow_events[phase][p]++;
        if (skew_run && phase == STREAM)
          atrato_tb.fail($sformatf("partition %0d stat_event: elastic buffer underflow", p));
        if (skew_run && phase == LIMITS && !atrato_tb.limits_overflow)
          atrato_tb.fail($sformatf("partition %0d stat_event: elastic buffer underflow at 25 MHz", p));
      end
    end

    // one start, one index, in every partition in the same cycle
    if (skew_run && phase == STREAM && seq_start != '0) begin
      starts++;
      if (seq_start != '1)
        atrato_tb.fail($sformatf("seq_start 0x%01h, not in all four partitions at once", seq_start));
      for (int p = 1; p < PARTITIONS; p++)
        if (seq_index[p] !== seq_index[0])
          atrato_tb.fail($sformatf("seq_index %0d at partition %0d, %0d at partition 0", seq_index[p], p,
                                   seq_index[0]));
      started.push_back(int'(seq_index[0]));
    end

    // each partition's partial beam against its own lane's expected partial
    if (skew_run && phase == STREAM && part_valid != '0) begin
      if (part_valid != '1)
        partial_fail($sformatf("part_valid 0x%01h, not from all four partitions at once", part_valid));
      if (part_beam[0] == 6'd0) begin
        if (started.size() == 0) begin
          partial_fail("partial beam 0 without a seq_start ahead of it");
          current_output = -1;
        end else begin
          current_output = started.pop_front();
        end
      end
      if (current_output >= 0)
        check_partials(current_output);
    end
  end

  function automatic void check_partials(input int index);
    int epoch;
    int slot;
    int line;
    epoch = atrato_tb.epoch;
    slot = (index - atrato_tb.epoch_first[epoch]) & 16383;
    if (slot >= atrato_tb.epoch_outputs[epoch])
      return;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (part_beam[p] !== part_beam[0]) begin
        partial_fail($sformatf("output %0d: part_beam %0d at partition %0d, %0d at partition 0", index,
                               part_beam[p], p, part_beam[0]));
        continue;
      end
      line = (atrato_tb.epoch_base[epoch] + slot) * 256 + p * 64 + int'(part_beam[p]);
      if (part_data[p] !== atrato_tb.partials[line])
        partial_fail($sformatf("output %0d beam %0d: partition %0d part_data 0x%012h, partials.hex 0x%012h",
                               index, part_beam[p], p, part_data[p], atrato_tb.partials[line]));
      partials_checked++;
    end
  endfunction

`ifndef BENCH_NETLIST
  // inside the RTL partitions: bytes dropped at a full buffer, the lane
  // side's fill level and the longest empty run inside a frame
  logic [PARTITIONS-1:0] wr_drop;
  logic [4:0] wr_binary [PARTITIONS];
  logic [4:0] rd_gray_synced [PARTITIONS];
  logic [6:0] empty_count [PARTITIONS];
  logic [PARTITIONS-1:0] underflow;
  logic [PARTITIONS-1:0] clk_rx;

  assign clk_rx = {atrato_tb.clk_rx3, atrato_tb.clk_rx2, atrato_tb.clk_rx1, atrato_tb.clk_rx0};
  assign wr_drop[0] = atrato_tb.dut.u_lane0.u_elastic_buffer.wr_drop;
  assign wr_drop[1] = atrato_tb.dut.u_lane1.u_elastic_buffer.wr_drop;
  assign wr_drop[2] = atrato_tb.dut.u_lane2.u_elastic_buffer.wr_drop;
  assign wr_drop[3] = atrato_tb.dut.u_lane3.u_elastic_buffer.wr_drop;
  assign wr_binary[0] = atrato_tb.dut.u_lane0.u_elastic_buffer.wr_binary;
  assign wr_binary[1] = atrato_tb.dut.u_lane1.u_elastic_buffer.wr_binary;
  assign wr_binary[2] = atrato_tb.dut.u_lane2.u_elastic_buffer.wr_binary;
  assign wr_binary[3] = atrato_tb.dut.u_lane3.u_elastic_buffer.wr_binary;
  assign rd_gray_synced[0] = atrato_tb.dut.u_lane0.u_elastic_buffer.rd_gray_synced;
  assign rd_gray_synced[1] = atrato_tb.dut.u_lane1.u_elastic_buffer.rd_gray_synced;
  assign rd_gray_synced[2] = atrato_tb.dut.u_lane2.u_elastic_buffer.rd_gray_synced;
  assign rd_gray_synced[3] = atrato_tb.dut.u_lane3.u_elastic_buffer.rd_gray_synced;
  assign empty_count[0] = atrato_tb.dut.u_lane0.u_frame_unpack.empty_count;
  assign empty_count[1] = atrato_tb.dut.u_lane1.u_frame_unpack.empty_count;
  assign empty_count[2] = atrato_tb.dut.u_lane2.u_frame_unpack.empty_count;
  assign empty_count[3] = atrato_tb.dut.u_lane3.u_frame_unpack.empty_count;
  assign underflow[0] = atrato_tb.dut.u_lane0.u_frame_unpack.underflow;
  assign underflow[1] = atrato_tb.dut.u_lane1.u_frame_unpack.underflow;
  assign underflow[2] = atrato_tb.dut.u_lane2.u_frame_unpack.underflow;
  assign underflow[3] = atrato_tb.dut.u_lane3.u_frame_unpack.underflow;

  int drops [4][PARTITIONS];
  int drop_runs [4][PARTITIONS];
  int fill_most [4][PARTITIONS];
  int empty_most [4][PARTITIONS];
  int starved [4][PARTITIONS];

  initial
    for (int phase = 0; phase < 4; phase++)
      for (int p = 0; p < PARTITIONS; p++) begin
        drops[phase][p] = 0;
        drop_runs[phase][p] = 0;
        fill_most[phase][p] = 0;
        empty_most[phase][p] = 0;
        starved[phase][p] = 0;
      end

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // lane side, one block per lane clock
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
    bit dropping = 0;

    always @(negedge clk_rx[p]) begin
      automatic int phase = atrato_tb.bench_phase;
      automatic int fill = int'(5'(wr_binary[p] - gray_to_binary(rd_gray_synced[p])));
      if (fill > fill_most[phase][p])
        fill_most[phase][p] = fill;
      if (wr_drop[p] === 1'b1) begin
        drops[phase][p]++;
        if (!dropping)
          drop_runs[phase][p]++;
        if (skew_run && phase == STREAM)
          atrato_tb.fail($sformatf("partition %0d elastic buffer: byte dropped while full (wr_drop)", p));
        if (skew_run && phase == LIMITS && !atrato_tb.limits_overflow)
          atrato_tb.fail($sformatf("partition %0d elastic buffer: byte dropped at 25 MHz (wr_drop)", p));
      end
      dropping = wr_drop[p] === 1'b1;
    end
  end

  always @(negedge atrato_tb.clk_core) begin
    automatic int phase = atrato_tb.bench_phase;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (int'(empty_count[p]) > empty_most[phase][p])
        empty_most[phase][p] = int'(empty_count[p]);
      if (underflow[p] === 1'b1) begin
        starved[phase][p]++;
        if (skew_run && phase == STREAM)
          atrato_tb.fail($sformatf("partition %0d frame_unpack: buffer empty for more than 64 cycles in a frame",
                                   p));
        if (skew_run && phase == LIMITS && !atrato_tb.limits_overflow)
          atrato_tb.fail($sformatf("partition %0d frame_unpack: underflow at 25 MHz", p));
      end
    end
  end
`endif

  // Summary ahead of the verdict. The buffer limits after the skew run must
  // show every overflow and underflow that the run itself must not.
  initial begin
    wait (atrato_tb.bench_phase == DONE);
    $display("partition ports: overflow events %0d %0d %0d %0d, underflow events %0d %0d %0d %0d in the run",
             overflow_events[STREAM][0], overflow_events[STREAM][1], overflow_events[STREAM][2],
             overflow_events[STREAM][3], underflow_events[STREAM][0], underflow_events[STREAM][1],
             underflow_events[STREAM][2], underflow_events[STREAM][3]);
`ifndef BENCH_NETLIST
    $display("elastic buffers: drops %0d %0d %0d %0d, largest lane side fill %0d %0d %0d %0d of 16, longest gap in a frame %0d %0d %0d %0d cycles of 64 in the run",
             drops[STREAM][0], drops[STREAM][1], drops[STREAM][2], drops[STREAM][3],
             fill_most[STREAM][0], fill_most[STREAM][1], fill_most[STREAM][2], fill_most[STREAM][3],
             empty_most[STREAM][0], empty_most[STREAM][1], empty_most[STREAM][2], empty_most[STREAM][3]);
`endif
    if (skew_run) begin
      $display("partition ports: %0d starts, %0d partial beams checked against partials.hex, %0d differ",
               starts, partials_checked, partial_errors);
      $display("partition ports: overflow events %0d %0d %0d %0d, underflow events %0d %0d %0d %0d at the buffer limits",
               overflow_events[LIMITS][0], overflow_events[LIMITS][1], overflow_events[LIMITS][2],
               overflow_events[LIMITS][3], underflow_events[LIMITS][0], underflow_events[LIMITS][1],
               underflow_events[LIMITS][2], underflow_events[LIMITS][3]);
      if (starts != atrato_tb.epoch_outputs[0])
        atrato_tb.fail($sformatf("%0d starts at the partition ports, %0d outputs expected", starts,
                                 atrato_tb.epoch_outputs[0]));
      if (partials_checked != atrato_tb.epoch_outputs[0] * PARTITIONS * BEAMS)
        atrato_tb.fail($sformatf("%0d partial beams checked, expected %0d", partials_checked,
                                 atrato_tb.epoch_outputs[0] * PARTITIONS * BEAMS));
      for (int p = 0; p < PARTITIONS; p++)
        if (overflow_events[LIMITS][p] == 0 || underflow_events[LIMITS][p] != atrato_tb.limits_bursts)
          atrato_tb.fail($sformatf("partition %0d stat_event: %0d overflows and %0d underflows at the buffer limits, expected overflows and one underflow for each of %0d bursts",
                                   p, overflow_events[LIMITS][p], underflow_events[LIMITS][p],
                                   atrato_tb.limits_bursts));
`ifndef BENCH_NETLIST
      $display("elastic buffers: drops %0d %0d %0d %0d in %0d %0d %0d %0d runs, frame_unpack underflows %0d %0d %0d %0d at the buffer limits",
               drops[LIMITS][0], drops[LIMITS][1], drops[LIMITS][2], drops[LIMITS][3],
               drop_runs[LIMITS][0], drop_runs[LIMITS][1], drop_runs[LIMITS][2], drop_runs[LIMITS][3],
               starved[LIMITS][0], starved[LIMITS][1], starved[LIMITS][2], starved[LIMITS][3]);
      for (int p = 0; p < PARTITIONS; p++)
        if (drop_runs[LIMITS][p] != atrato_tb.limits_bursts || starved[LIMITS][p] != atrato_tb.limits_bursts)
          atrato_tb.fail($sformatf("partition %0d elastic buffer: %0d runs of drops and %0d underflows at the buffer limits, expected one of each for each of %0d bursts",
                                   p, drop_runs[LIMITS][p], starved[LIMITS][p], atrato_tb.limits_bursts));
`endif
    end
  end

endmodule

bind atrato_tb partition_monitor monitor ();
