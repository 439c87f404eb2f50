module atrato_bf
  import atrato_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        clk_rx0,
  input  logic        rst_rx0_n,
  input  logic [9:0]  rx0_code,
  input  logic        clk_rx1,
  input  logic        rst_rx1_n,
  input  logic [9:0]  rx1_code,
  input  logic        clk_rx2,
  input  logic        rst_rx2_n,
  input  logic [9:0]  rx2_code,
  input  logic        clk_rx3,
  input  logic        rst_rx3_n,
  input  logic [9:0]  rx3_code,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [31:0] beam_data,
  output logic [7:0]  beam_id,
  output logic [7:0]  beam_sample,
  output logic        beam_last,

  input  logic        ping_start,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  // partition side
  logic [PARTITIONS-1:0]                  cfg_write;
  logic [8:0]                             cfg_addr;
  logic [31:0]                            cfg_data;
  logic                                   cfg_commit;
  logic [OUTPUT_BITS-1:0]                 cfg_commit_index;
  logic                                   cfg_commit_any;
  logic                                   seq_start;
  logic [OUTPUT_BITS-1:0]                 seq_index;
  logic                                   seq_hold;
  logic                                   seq_abort;
  logic [SAMPLE_BITS-1:0]                 seq_common;
  logic [OUTPUT_BITS-1:0]                 seq_first;
  logic                                   seq_common_valid;

  logic [PARTITIONS-1:0]                  part_valid;
  logic [PARTITIONS-1:0][5:0]             part_beam;
  logic [PARTITIONS-1:0][PART_WIDTH-1:0]  part_data;
  logic [PARTITIONS-1:0]                  stat_locked;
  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] stat_first;
  logic [PARTITIONS-1:0]                  stat_first_valid;
  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] stat_newest;
  logic [PARTITIONS-1:0]                  stat_newest_valid;
  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] stat_due;
  logic [PARTITIONS-1:0]                  stat_due_valid;
  logic [PARTITIONS-1:0][4:0]             stat_event;

  // status after the top input register
  logic [PARTITIONS-1:0]                  locked;
  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] first;
  logic [PARTITIONS-1:0]                  first_valid;
  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] newest;
  logic [PARTITIONS-1:0]                  newest_valid;
  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] due;
  logic [PARTITIONS-1:0]                  due_valid;
  logic [PARTITIONS-1:0][4:0]             lane_event;

  // register access
  logic                                   access_valid;
  logic                                   access_write;
  logic [11:0]                            access_addr;
  logic [31:0]                            access_wdata;
  logic [31:0]                            access_rdata;
  logic                                   run;
  logic [19:0]                            start_timeout;
  logic [15:0]                            gain_start;
  logic [15:0]                            gain_slope;
  logic [15:0]                            gain_max;
  logic [3:0]                             out_shift;

  // sequencing and beams
  logic [OUTPUT_BITS-1:0]                 output_index;
  logic [PARTITIONS-1:0]                  output_mask;
  logic                                   accepting;
  logic [OUTPUT_BITS-1:0]                 latest_due;
  logic                                   latest_due_valid;
  logic [PARTITIONS-1:0]                  late_event;
  logic                                   overrun_event;
  logic                                   sum_valid;
  logic [5:0]                             sum_beam;
  logic [BEAM_CHANNELS-1:0][1:0][25:0]    sum_data;
  logic                                   write_valid;
  logic [5:0]                             write_beam;
  logic [BEAM_CHANNELS-1:0][31:0]         write_data;
  logic                                   saturated;
  logic [4:0]                             free_room;

  // resets

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_reg_sync_n)
  );

  // lane partitions, 0 and 3 at the arm ends

  lane_partition u_lane0 (
    .clk_rx           (clk_rx0),
    .rst_rx_n         (rst_rx0_n),
    .rx_code          (rx0_code),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_commit_index (cfg_commit_index),
    .cfg_commit_any   (cfg_commit_any),
    .seq_start        (seq_start),
    .seq_index        (seq_index),
    .seq_hold         (seq_hold),
    .seq_abort        (seq_abort),
    .seq_common       (seq_common),
    .seq_first        (seq_first),
    .seq_common_valid (seq_common_valid),
    .part_valid       (part_valid[0]),
    .part_beam        (part_beam[0]),
    .part_data        (part_data[0]),
    .stat_locked      (stat_locked[0]),
    .stat_first       (stat_first[0]),
    .stat_first_valid (stat_first_valid[0]),
    .stat_newest      (stat_newest[0]),
    .stat_newest_valid(stat_newest_valid[0]),
    .stat_due         (stat_due[0]),
    .stat_due_valid   (stat_due_valid[0]),
    .stat_event       (stat_event[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  lane_partition u_lane1 (
    .clk_rx           (clk_rx1),
    .rst_rx_n         (rst_rx1_n),
    .rx_code          (rx1_code),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_commit_index (cfg_commit_index),
    .cfg_commit_any   (cfg_commit_any),
    .seq_start        (seq_start),
    .seq_index        (seq_index),
    .seq_hold         (seq_hold),
    .seq_abort        (seq_abort),
    .seq_common       (seq_common),
    .seq_first        (seq_first),
    .seq_common_valid (seq_common_valid),
    .part_valid       (part_valid[1]),
    .part_beam        (part_beam[1]),
    .part_data        (part_data[1]),
    .stat_locked      (stat_locked[1]),
    .stat_first       (stat_first[1]),
    .stat_first_valid (stat_first_valid[1]),
    .stat_newest      (stat_newest[1]),
    .stat_newest_valid(stat_newest_valid[1]),
    .stat_due         (stat_due[1]),
    .stat_due_valid   (stat_due_valid[1]),
    .stat_event       (stat_event[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  lane_partition u_lane2 (
    .clk_rx           (clk_rx2),
    .rst_rx_n         (rst_rx2_n),
    .rx_code          (rx2_code),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_commit_index (cfg_commit_index),
    .cfg_commit_any   (cfg_commit_any),
    .seq_start        (seq_start),
    .seq_index        (seq_index),
    .seq_hold         (seq_hold),
    .seq_abort        (seq_abort),
    .seq_common       (seq_common),
    .seq_first        (seq_first),
    .seq_common_valid (seq_common_valid),
    .part_valid       (part_valid[2]),
    .part_beam        (part_beam[2]),
    .part_data        (part_data[2]),
    .stat_locked      (stat_locked[2]),
    .stat_first       (stat_first[2]),
    .stat_first_valid (stat_first_valid[2]),
    .stat_newest      (stat_newest[2]),
    .stat_newest_valid(stat_newest_valid[2]),
    .stat_due         (stat_due[2]),
    .stat_due_valid   (stat_due_valid[2]),
    .stat_event       (stat_event[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  lane_partition u_lane3 (
    .clk_rx           (clk_rx3),
    .rst_rx_n         (rst_rx3_n),
    .rx_code          (rx3_code),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_commit_index (cfg_commit_index),
    .cfg_commit_any   (cfg_commit_any),
    .seq_start        (seq_start),
    .seq_index        (seq_index),
    .seq_hold         (seq_hold),
    .seq_abort        (seq_abort),
    .seq_common       (seq_common),
    .seq_first        (seq_first),
    .seq_common_valid (seq_common_valid),
    .part_valid       (part_valid[3]),
    .part_beam        (part_beam[3]),
    .part_data        (part_data[3]),
    .stat_locked      (stat_locked[3]),
    .stat_first       (stat_first[3]),
    .stat_first_valid (stat_first_valid[3]),
    .stat_newest      (stat_newest[3]),
    .stat_newest_valid(stat_newest_valid[3]),
    .stat_due         (stat_due[3]),
    .stat_due_valid   (stat_due_valid[3]),
    .stat_event       (stat_event[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the flow stitches the top chains 16 to 19
  assign scan_out[19:16] = 4'b0000;

  // status input register, after the arm route

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      locked <= '0;
      first_valid <= '0;
      newest_valid <= '0;
      due_valid <= '0;
      lane_event <= '0;
    end else begin
      locked <= stat_locked;
      first_valid <= stat_first_valid;
      newest_valid <= stat_newest_valid;
      due_valid <= stat_due_valid;
      lane_event <= stat_event;
    end
  end

  always_ff @(posedge clk_core) begin
    first <= stat_first;
    newest <= stat_newest;
    due <= stat_due;
  end

  // register port

  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_sync_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  control_regs u_control_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .locked           (locked),
    .first            (first),
    .first_valid      (first_valid),
    .newest           (newest),
    .newest_valid     (newest_valid),
    .lane_event       (lane_event),
    .decided          (seq_common_valid),
    .common_start     (seq_common),
    .first_output     (seq_first),
    .newest_output    (output_index),
    .participated     (output_mask),
    .latest_due       (latest_due),
    .latest_due_valid (latest_due_valid),
    .late_event       (late_event),
    .overrun_event    (overrun_event),
    .saturation_event (saturated),
    .run              (run),
    .start_timeout    (start_timeout),
    .gain_start       (gain_start),
    .gain_slope       (gain_slope),
    .gain_max         (gain_max),
    .out_shift        (out_shift),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_commit       (cfg_commit),
    .cfg_commit_index (cfg_commit_index),
    .cfg_commit_any   (cfg_commit_any)
  );

  // sequencing

  beam_sequencer u_beam_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .run              (run),
    .start_timeout    (start_timeout),
    .locked           (locked),
    .first            (first),
    .first_valid      (first_valid),
    .newest           (newest),
    .newest_valid     (newest_valid),
    .due              (due),
    .due_valid        (due_valid),
    .free_room        (free_room),
    .write_last       (write_valid && write_beam == 6'd63),
    .seq_start        (seq_start),
    .seq_index        (seq_index),
    .seq_hold         (seq_hold),
    .seq_abort        (seq_abort),
    .seq_common       (seq_common),
    .seq_first        (seq_first),
    .seq_common_valid (seq_common_valid),
    .output_index     (output_index),
    .output_mask      (output_mask),
    .accepting        (accepting),
    .latest_due       (latest_due),
    .latest_due_valid (latest_due_valid),
    .late_event       (late_event),
    .overrun_event    (overrun_event)
  );

  // beams

  combiner u_combiner (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .part_valid (part_valid),
    .part_beam  (part_beam),
    .part_data  (part_data),
    .mask       (output_mask),
    .accepting  (accepting),
    .sum_valid  (sum_valid),
    .sum_beam   (sum_beam),
    .sum_data   (sum_data)
  );

  gain u_gain (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .ping_start   (ping_start),
    .output_start (seq_start),
    .gain_start   (gain_start),
    .gain_slope   (gain_slope),
    .gain_max     (gain_max),
    .out_shift    (out_shift),
    .accepting    (accepting),
    .sum_valid    (sum_valid),
    .sum_beam     (sum_beam),
    .sum_data     (sum_data),
    .write_valid  (write_valid),
    .write_beam   (write_beam),
    .write_data   (write_data),
    .saturated    (saturated)
  );

  beam_output u_beam_output (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .write_valid  (write_valid),
    .write_beam   (write_beam),
    .write_data   (write_data),
    .write_sample (output_index[7:0]),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_id      (beam_id),
    .beam_sample  (beam_sample),
    .beam_last    (beam_last),
    .free_room    (free_room)
  );

endmodule
