// RTL only, for the report of start_timeout and commit_reset: the core cycle
// of each trial's time-out or COMMIT against the frame acceptance it must
// meet. It prints and never fails a run.
module trial_monitor;

`ifndef BENCH_NETLIST
  localparam int LEAD = 2;

  logic [3:0]  accepted;
  logic [15:0] accepted_index [4];
  logic        trigger;
  logic [2:0]  sequencer_state;
  logic        filter_start;
  logic [13:0] filter_index;
  logic        common_valid;
  logic        lead_due_valid;
  logic        latest_due_valid;
  logic        commit_access;

  assign accepted = {atrato_tb.dut.u_lane3.u_frame_unpack.frame_accepted,
                     atrato_tb.dut.u_lane2.u_frame_unpack.frame_accepted,
                     atrato_tb.dut.u_lane1.u_frame_unpack.frame_accepted,
                     atrato_tb.dut.u_lane0.u_frame_unpack.frame_accepted};
  assign accepted_index[0] = atrato_tb.dut.u_lane0.u_frame_unpack.frame_index;
  assign accepted_index[1] = atrato_tb.dut.u_lane1.u_frame_unpack.frame_index;
  assign accepted_index[2] = atrato_tb.dut.u_lane2.u_frame_unpack.frame_index;
  assign accepted_index[3] = atrato_tb.dut.u_lane3.u_frame_unpack.frame_index;
  assign trigger = atrato_tb.dut.u_beam_sequencer.trigger;
  assign sequencer_state = atrato_tb.dut.u_beam_sequencer.state;
  assign filter_start = atrato_tb.dut.u_lane0.filter_start;
  assign filter_index = atrato_tb.dut.u_lane0.filter_index;
  assign common_valid = atrato_tb.dut.u_lane0.seq_common_valid_q;
  assign lead_due_valid = atrato_tb.dut.u_lane2.stat_due_valid;
  assign latest_due_valid = atrato_tb.dut.u_beam_sequencer.latest_due_valid;
  assign commit_access = atrato_tb.dut.access_valid && atrato_tb.dut.access_write &&
                         atrato_tb.dut.access_addr == 12'h00C;

  // cycles are the bench's core_cycle at the falling edge after the event
  longint trigger_cycle;
  longint last_accept_cycle;
  longint filter_cycle;
  bit filter_common;
  longint lead_accept_cycle;
  longint lead_due_cycle;
  longint latest_due_cycle;
  longint commit_cycle;
  int reported_trial;
  bit run_timeout;
  bit run_commit;

  function automatic void clear();
    trigger_cycle = -1;
    last_accept_cycle = -1;
    filter_cycle = -1;
    filter_common = 0;
    lead_accept_cycle = -1;
    lead_due_cycle = -1;
    latest_due_cycle = -1;
    commit_cycle = -1;
  endfunction

  initial begin
    clear();
    reported_trial = -1;
    #1;
    run_timeout = atrato_tb.test_name == "start_timeout";
    run_commit = atrato_tb.test_name == "commit_reset";
  end

  always @(negedge atrato_tb.rst_core_n)
    clear();

  always @(negedge atrato_tb.clk_core) begin
    if (run_timeout && atrato_tb.trial >= 0) begin
      automatic int trigger_frame = int'(atrato_tb.meta[6]) + 5;
      automatic int trigger_output = (trigger_frame - 3) >> 2;
      if (accepted[0] && accepted_index[0] == 16'(trigger_frame))
        last_accept_cycle = atrato_tb.core_cycle;
      if (trigger && sequencer_state == 3'd0 && trigger_cycle < 0)
        trigger_cycle = atrato_tb.core_cycle;
      if (filter_start && filter_index == 14'(trigger_output) && filter_cycle < 0) begin
        filter_cycle = atrato_tb.core_cycle;
        filter_common = common_valid;
      end
    end
    if (run_commit && atrato_tb.trial >= 0) begin
      if (accepted[LEAD] && lead_accept_cycle < 0)
        lead_accept_cycle = atrato_tb.core_cycle;
      if (lead_due_valid && lead_due_cycle < 0)
        lead_due_cycle = atrato_tb.core_cycle;
      if (latest_due_valid && latest_due_cycle < 0)
        latest_due_cycle = atrato_tb.core_cycle;
      if (commit_access && commit_cycle < 0)
        commit_cycle = atrato_tb.core_cycle;
    end
  end

  // one line per trial, once its output has started
  always @(atrato_tb.output_started) begin
    if (atrato_tb.trial >= 0 && atrato_tb.trial != reported_trial) begin
      reported_trial = atrato_tb.trial;
      if (run_timeout)
        $display("RTL trial %0d: time-out %0d cycles after partition 0 accepted frame %0d, its filter of %0d began %0d cycles after that frame with seq_common_valid %0d, first output %0d",
                 atrato_tb.trial_value, trigger_cycle - last_accept_cycle, int'(atrato_tb.meta[6]) + 5,
                 (int'(atrato_tb.meta[6]) + 2) >> 2, filter_cycle - last_accept_cycle, filter_common,
                 atrato_tb.started_output);
      if (run_commit)
        $display("RTL trial %0d: COMMIT performed %0d cycles after the check byte; partition %0d accepted the frame at %0d, stat_due_valid at %0d, latest_due_valid at %0d (window %0d to %0d after the accept)",
                 atrato_tb.trial_value, commit_cycle - atrato_tb.trial_check_cycle, LEAD,
                 lead_accept_cycle - atrato_tb.trial_check_cycle, lead_due_cycle - atrato_tb.trial_check_cycle,
                 latest_due_cycle - atrato_tb.trial_check_cycle, lead_due_cycle - lead_accept_cycle,
                 latest_due_cycle - lead_accept_cycle);
    end
  end
`endif

endmodule

bind atrato_tb trial_monitor trial_monitor ();
