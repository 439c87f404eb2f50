module lane_partition
  import atrato_pkg::*;
(
  input  logic                    clk_rx,
  input  logic                    rst_rx_n,
  input  logic [9:0]              rx_code,

  input  logic                    clk_core,
  input  logic                    rst_core_n,

  input  logic                    cfg_write,
  input  logic [8:0]              cfg_addr,
  input  logic [31:0]             cfg_data,
  input  logic                    cfg_commit,
  input  logic [13:0]             cfg_commit_index,
  input  logic                    cfg_commit_any,

  input  logic                    seq_start,
  input  logic [13:0]             seq_index,
  input  logic                    seq_hold,
  input  logic                    seq_abort,
  input  logic [15:0]             seq_common,
  input  logic [13:0]             seq_first,
  input  logic                    seq_common_valid,

  output logic                    part_valid,
  output logic [5:0]              part_beam,
  output logic [PART_WIDTH-1:0]   part_data,

  output logic                    stat_locked,
  output logic [15:0]             stat_first,
  output logic                    stat_first_valid,
  output logic [13:0]             stat_newest,
  output logic                    stat_newest_valid,
  output logic [13:0]             stat_due,
  output logic                    stat_due_valid,
  output logic [4:0]              stat_event,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // resets
  logic rx_rst_n;
  logic core_rst_n;

  reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_n     (rst_rx_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // port registers
  logic        cfg_write_q;
  logic [8:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        cfg_commit_q;
  logic [13:0] cfg_commit_index_q;
  logic        cfg_commit_any_q;
  logic        seq_start_q;
  logic [13:0] seq_index_q;
  logic        seq_hold_q;
  logic        seq_abort_q;
  logic [15:0] seq_common_q;
  logic [13:0] seq_first_q;
  logic        seq_common_valid_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_commit_q <= 1'b0;
      cfg_commit_index_q <= '0;
      cfg_commit_any_q <= 1'b0;
      seq_start_q <= 1'b0;
      seq_index_q <= '0;
      seq_hold_q <= 1'b0;
      seq_abort_q <= 1'b0;
      seq_common_q <= '0;
      seq_first_q <= '0;
      seq_common_valid_q <= 1'b0;
    end else begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_commit_q <= cfg_commit;
      cfg_commit_index_q <= cfg_commit_index;
      cfg_commit_any_q <= cfg_commit_any;
      seq_start_q <= seq_start;
      seq_index_q <= seq_index;
      seq_hold_q <= seq_hold;
      seq_abort_q <= seq_abort;
      seq_common_q <= seq_common;
      seq_first_q <= seq_first;
      seq_common_valid_q <= seq_common_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_data_q <= cfg_data;
  end

  // lane receiver
  logic       byte_valid;
  logic       byte_k;
  logic [7:0] byte_data;
  logic       rx_locked;
  logic       rx_code_error_toggle;

  lane_rx u_lane_rx (
    .clk               (clk_rx),
    .rst_n             (rx_rst_n),
    .rx_code           (rx_code),
    .byte_valid        (byte_valid),
    .byte_k            (byte_k),
    .byte_data         (byte_data),
    .locked            (rx_locked),
    .code_error_toggle (rx_code_error_toggle)
  );

  logic fifo_valid;
  logic [8:0] fifo_data;
  logic fifo_pop;
  logic fifo_peer_reset;
  logic overflow_event;

  elastic_buffer u_elastic_buffer (
    .wr_clk         (clk_rx),
    .wr_rst_n       (rx_rst_n),
    .wr_raw_rst_n   (rst_rx_n),
    .wr_valid       (byte_valid),
    .wr_data        ({byte_k, byte_data}),
    .rd_clk         (clk_core),
    .rd_rst_n       (core_rst_n),
    .rd_raw_rst_n   (rst_core_n),
    .rd_valid       (fifo_valid),
    .rd_data        (fifo_data),
    .rd_pop         (fifo_pop),
    .rd_peer_reset  (fifo_peer_reset),
    .overflow_event (overflow_event)
  );

  // lane state in the core clock
  logic       locked_core;
  logic       code_error_toggle_core;
  logic       code_error_toggle_seen;
  logic [1:0] code_error_pending;

  sync_2ff u_locked_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_locked),
    .q     (locked_core)
  );

  sync_2ff u_code_error_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_code_error_toggle),
    .q     (code_error_toggle_core)
  );

  // A toggle change counts only once fifo_peer_reset has stayed low for three
  // cycles, because the lane reset pin raises fifo_peer_reset at most two
  // cycles after the toggle that it clears (both paths within 5 ns, plus a
  // cycle of synchronizer resolution), and after a core reset fifo_peer_reset
  // stays high for three cycles, one more than the toggle synchronizer needs.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_error_toggle_seen <= 1'b0;
      code_error_pending <= '0;
    end else begin
      code_error_toggle_seen <= code_error_toggle_core;
      code_error_pending <= {code_error_pending[0], code_error_toggle_core ^ code_error_toggle_seen} & {2{~fifo_peer_reset}};
    end
  end

  // frames into the raw history
  logic        hw_valid;
  logic [2:0]  hw_pair;
  logic [15:0] hw_index;
  logic [63:0] hw_data;
  logic        hw_ready;
  logic        tag_open;
  logic        tag_accept;
  logic        frame_accepted;
  logic [15:0] frame_index;
  logic        check_error;
  logic        underflow;

  frame_unpack u_frame_unpack (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .fifo_peer_reset  (fifo_peer_reset),
    .lane_locked      (locked_core),
    .hw_valid         (hw_valid),
    .hw_pair          (hw_pair),
    .hw_index         (hw_index),
    .hw_data          (hw_data),
    .hw_ready         (hw_ready),
    .tag_open         (tag_open),
    .tag_accept       (tag_accept),
    .frame_accepted   (frame_accepted),
    .frame_index      (frame_index),
    .check_error      (check_error),
    .underflow        (underflow)
  );

  logic         hr_valid;
  logic [7:0]   hr_addr;
  logic [15:0]  hr_index;
  logic [127:0] hr_data;
  logic [3:0]   hr_tag_ok;

  raw_history u_raw_history (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hw_valid         (hw_valid),
    .hw_pair          (hw_pair),
    .hw_index         (hw_index),
    .hw_data          (hw_data),
    .hw_ready         (hw_ready),
    .tag_open         (tag_open),
    .tag_accept       (tag_accept),
    .hr_valid         (hr_valid),
    .hr_addr          (hr_addr),
    .hr_index         (hr_index),
    .hr_data          (hr_data),
    .hr_tag_ok        (hr_tag_ok)
  );

  // configuration
  logic                        walk_commit;
  logic                        filter_start;
  logic [13:0]                 filter_index;
  logic [255:0]                taps;
  logic [95:0]                 coefficients;
  logic [2:0]                  xtalk_shift;
  logic [4*13-1:0]             px;
  logic [4*13-1:0]             py;
  logic [16*13-1:0]            rx;
  logic [16*13-1:0]            ry;
  logic [16*BEAM_CHANNELS-1:0] ux0;
  logic [16*BEAM_CHANNELS-1:0] uy0;
  logic [16*BEAM_CHANNELS-1:0] dux;
  logic [16*BEAM_CHANNELS-1:0] duy;
  logic [16*BEAM_CHANNELS-1:0] doff;

  partition_config u_config (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_data         (cfg_data_q),
    .cfg_commit       (cfg_commit_q),
    .cfg_commit_index (cfg_commit_index_q),
    .cfg_commit_any   (cfg_commit_any_q),
    .commit_beams     (walk_commit),
    .filter_start     (filter_start),
    .filter_index     (filter_index),
    .taps             (taps),
    .coefficients     (coefficients),
    .xtalk_shift      (xtalk_shift),
    .px               (px),
    .py               (py),
    .rx               (rx),
    .ry               (ry),
    .ux0              (ux0),
    .uy0              (uy0),
    .dux              (dux),
    .duy              (duy),
    .doff             (doff)
  );

  // partition control
  // the due index and the next output take one cycle after the accept, so the
  // two index subtractions never share a cycle
  logic        accept_q;
  logic [13:0] accept_floor_q;
  logic [13:0] accept_due_q;
  logic        next_valid;
  logic [13:0] next_output;
  logic [13:0] accept_next;
  logic        accept_runs;

  assign accept_next = next_valid ? next_output : accept_floor_q;
  assign accept_runs = 14'(accept_due_q - accept_next) < 14'h2000;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_q <= 1'b0;
      accept_floor_q <= '0;
      accept_due_q <= '0;
    end else begin
      accept_q <= frame_accepted;
      if (frame_accepted) begin
        accept_floor_q <= frame_index[15:2];
        accept_due_q <= 14'((frame_index - 16'd3) >> 2);
      end
    end
  end

  logic        request_pending;
  logic [13:0] request_index;
  logic [13:0] request_before;
  logic        mf_busy;
  logic        walk_active;
  logic [13:0] walk_index;
  logic [2:0]  request_wait;
  logic        filter_hold;
  logic        filter_go;

  // The filter of m starts 8 cycles after stat_due first shows m. A start
  // decision or commit index taken on the due index before m reaches this
  // filter through 6 registers (due, due_pair and latest_due in the top, then
  // due_next, seq_common_valid and its port register, or cfg_commit, its port
  // register and commit_pending), so 5 cycles would do and 3 are margin.
  localparam logic [2:0] REQUEST_WAIT = 3'd7;

  // request_before is m-2, the newest output the channels may not be forming
  assign filter_hold = walk_active && 14'(request_before - walk_index) < 14'h2000;
  assign filter_go = request_pending && request_wait == '0 && !mf_busy && !filter_start && !filter_hold;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
      next_output <= '0;
      stat_due <= '0;
      stat_due_valid <= 1'b0;
      request_pending <= 1'b0;
      request_index <= '0;
      request_before <= '0;
      request_wait <= '0;
      filter_start <= 1'b0;
      filter_index <= '0;
    end else begin
      filter_start <= filter_go;
      if (request_wait != '0) begin
        request_wait <= request_wait - 3'd1;
      end
      if (filter_go) begin
        filter_index <= request_index;
        request_pending <= 1'b0;
      end

      // a newer due output replaces a request that has not started
      if (accept_q) begin
        stat_due <= accept_due_q;
        stat_due_valid <= 1'b1;
        next_valid <= 1'b1;
        if (accept_runs) begin
          next_output <= accept_due_q + 14'd1;
          request_pending <= 1'b1;
          request_index <= accept_due_q;
          request_before <= accept_due_q - 14'd2;
          request_wait <= REQUEST_WAIT;
        end else begin
          next_output <= accept_next;
        end
      end
    end
  end

  // first index, once per core reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_first <= '0;
      stat_first_valid <= 1'b0;
    end else if (frame_accepted && !stat_first_valid) begin
      stat_first <= frame_index;
      stat_first_valid <= 1'b1;
    end
  end

  // matched filter and cross-talk correction, each behind its own clock gate
  logic         mf_clk;
  logic         mf_valid;
  logic [3:0]   mf_element;
  logic [13:0]  mf_index;
  logic [175:0] mf_data;

  clock_gate u_mf_gate (
    .clk         (clk_core),
    .enable      (filter_start || mf_busy),
    .test_enable (scan_en),
    .gclk        (mf_clk)
  );

  matched_filter u_matched_filter (
    .clk          (mf_clk),
    .rst_n        (core_rst_n),
    .start        (filter_start),
    .start_index  (filter_index),
    .taps         (taps),
    .common_valid (seq_common_valid_q),
    .common_index (seq_common_q),
    .first_output (seq_first_q),
    .busy         (mf_busy),
    .done         (),
    .hr_valid     (hr_valid),
    .hr_addr      (hr_addr),
    .hr_index     (hr_index),
    .hr_data      (hr_data),
    .hr_tag_ok    (hr_tag_ok),
    .mf_valid     (mf_valid),
    .mf_element   (mf_element),
    .mf_index     (mf_index),
    .mf_data      (mf_data)
  );

  logic        xt_clk;
  logic        xt_busy;
  logic        vw_valid;
  logic [13:0] vw_index;
  logic [4:0]  vw_word;
  logic [63:0] vw_data;
  logic        vw_first;
  logic        vw_last;
  logic        sat_event;

  clock_gate u_xt_gate (
    .clk         (clk_core),
    .enable      (mf_valid || xt_busy),
    .test_enable (scan_en),
    .gclk        (xt_clk)
  );

  xtalk_cancel u_xtalk_cancel (
    .clk          (xt_clk),
    .rst_n        (core_rst_n),
    .coefficients (coefficients),
    .shift        (xtalk_shift),
    .busy         (xt_busy),
    .mf_valid     (mf_valid),
    .mf_element   (mf_element),
    .mf_index     (mf_index),
    .mf_data      (mf_data),
    .vw_valid     (vw_valid),
    .vw_index     (vw_index),
    .vw_word      (vw_word),
    .vw_data      (vw_data),
    .vw_first     (vw_first),
    .vw_last      (vw_last),
    .sat_event    (sat_event)
  );

  // virtual element store
  logic [BEAM_CHANNELS-1:0]    vr_valid;
  logic [BEAM_CHANNELS-1:0]    vr_bank;
  logic [8*BEAM_CHANNELS-1:0]  vr_addr;
  logic [BEAM_CHANNELS-1:0]    vr_half;
  logic [32*BEAM_CHANNELS-1:0] vr_data;
  logic [4*BEAM_CHANNELS-1:0]  vt_slot;
  logic [BEAM_CHANNELS-1:0]    vt_valid;
  logic [14*BEAM_CHANNELS-1:0] vt_index;
  logic                        ve_complete;
  logic [13:0]                 ve_complete_index;

  ve_store #(
    .CHANNELS (BEAM_CHANNELS)
  ) u_ve_store (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .vw_valid             (vw_valid),
    .vw_index             (vw_index),
    .vw_word              (vw_word),
    .vw_data              (vw_data),
    .vw_first             (vw_first),
    .vw_last              (vw_last),
    .write_overflow_event (),
    .ve_complete          (ve_complete),
    .ve_complete_index    (ve_complete_index),
    .vr_valid             (vr_valid),
    .vr_bank              (vr_bank),
    .vr_addr              (vr_addr),
    .vr_half              (vr_half),
    .vr_data              (vr_data),
    .vt_slot              (vt_slot),
    .vt_valid             (vt_valid),
    .vt_index             (vt_index)
  );

  // newest index, once the store has set the slot tag
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_newest <= '0;
      stat_newest_valid <= 1'b0;
    end else if (ve_complete) begin
      stat_newest <= ve_complete_index;
      stat_newest_valid <= 1'b1;
    end
  end

  // beam walk and channels
  logic                          beam_start;
  logic                          beam_end;
  logic [5:0]                    walk_beam;
  logic [BEAM_CHANNELS-1:0]      ve_valid;
  logic [6*BEAM_CHANNELS-1:0]    ve_number;
  logic [BEAM_CHANNELS-1:0]      ve_first;

  beam_walk #(
    .CHANNELS (BEAM_CHANNELS)
  ) u_beam_walk (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (seq_start_q),
    .start_index   (seq_index_q),
    .hold          (seq_hold_q),
    .abort         (seq_abort_q),
    .walk_active   (walk_active),
    .walk_index    (walk_index),
    .walk_beam     (walk_beam),
    .commit        (walk_commit),
    .beam_boundary (),
    .beam_start    (beam_start),
    .beam_end      (beam_end),
    .ve_valid      (ve_valid),
    .ve_number     (ve_number),
    .ve_first      (ve_first),
    .ve_last       ()
  );

  logic [BEAM_CHANNELS-1:0]      partial_valid;
  logic [6*BEAM_CHANNELS-1:0]    partial_beam;
  logic [24*BEAM_CHANNELS-1:0]   partial_i;
  logic [24*BEAM_CHANNELS-1:0]   partial_q;

  for (genvar c = 0; c < BEAM_CHANNELS; c++) begin : g_channel
    logic channel_clk;
    logic channel_active;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (walk_active || channel_active),
      .test_enable (scan_en),
      .gclk        (channel_clk)
    );

    beam_channel u_channel (
      .clk           (channel_clk),
      .rst_n         (core_rst_n),
      .ux0           (ux0[16*c +: 16]),
      .uy0           (uy0[16*c +: 16]),
      .dux           (dux[16*c +: 16]),
      .duy           (duy[16*c +: 16]),
      .doff          (doff[16*c +: 16]),
      .px            (px),
      .py            (py),
      .rx            (rx),
      .ry            (ry),
      .common_valid  (seq_common_valid_q),
      .common_first  (seq_first_q),
      .walk_active   (walk_active),
      .walk_index    (walk_index),
      .walk_beam     (walk_beam),
      .beam_start    (beam_start),
      .beam_end      (beam_end),
      .ve_valid      (ve_valid[c]),
      .ve_number     (ve_number[6*c +: 6]),
      .ve_first      (ve_first[c]),
      .vr_valid      (vr_valid[c]),
      .vr_bank       (vr_bank[c]),
      .vr_addr       (vr_addr[8*c +: 8]),
      .vr_half       (vr_half[c]),
      .vr_data       (vr_data[32*c +: 32]),
      .vt_slot       (vt_slot[4*c +: 4]),
      .vt_valid      (vt_valid[c]),
      .vt_index      (vt_index[14*c +: 14]),
      .partial_valid (partial_valid[c]),
      .partial_beam  (partial_beam[6*c +: 6]),
      .partial_i     (partial_i[24*c +: 24]),
      .partial_q     (partial_q[24*c +: 24]),
      .active        (channel_active)
    );
  end

  // every channel gives its partial in the same cycle
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    partial_valid == {BEAM_CHANNELS{partial_valid[0]}});

  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !partial_valid[0] || partial_beam == {BEAM_CHANNELS{partial_beam[5:0]}});

  // partition holding register
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_valid <= 1'b0;
      part_beam <= '0;
    end else begin
      part_valid <= partial_valid[0];
      part_beam <= partial_beam[5:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < BEAM_CHANNELS; c++) begin
      part_data[48 * c + 24 +: 24] <= partial_i[24 * c +: 24];
      part_data[48 * c +: 24] <= partial_q[24 * c +: 24];
    end
  end

  // status
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_locked <= 1'b0;
      stat_event <= '0;
    end else begin
      stat_locked <= locked_core;
      stat_event[0] <= code_error_pending[1] & ~fifo_peer_reset;
      stat_event[1] <= check_error;
      stat_event[2] <= overflow_event;
      stat_event[3] <= underflow;
      stat_event[4] <= sat_event;
    end
  end

endmodule
