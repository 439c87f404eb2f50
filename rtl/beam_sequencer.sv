module beam_sequencer
  import atrato_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   run,
  input  logic [19:0]                            start_timeout,

  input  logic [PARTITIONS-1:0]                  locked,
  input  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] first,
  input  logic [PARTITIONS-1:0]                  first_valid,
  input  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] newest,
  input  logic [PARTITIONS-1:0]                  newest_valid,
  input  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] due,
  input  logic [PARTITIONS-1:0]                  due_valid,

  input  logic [4:0]                             free_room,
  input  logic                                   write_last,

  output logic                                   seq_start,
  output logic [OUTPUT_BITS-1:0]                 seq_index,
  output logic                                   seq_hold,
  output logic                                   seq_abort,
  output logic [SAMPLE_BITS-1:0]                 seq_common,
  output logic [OUTPUT_BITS-1:0]                 seq_first,
  output logic                                   seq_common_valid,

  output logic [OUTPUT_BITS-1:0]                 output_index,
  output logic [PARTITIONS-1:0]                  output_mask,
  output logic                                   accepting,
  output logic [OUTPUT_BITS-1:0]                 latest_due,
  output logic                                   latest_due_valid,
  output logic [PARTITIONS-1:0]                  late_event,
  output logic                                   overrun_event
);

  // Hold while the buffer lacks room for three beams. After a hold is raised
  // at most two beams can still arrive: the beam whose partial is on its way
  // and one that started at a boundary that sampled seq_hold before it
  // reached the partition. The third beam covers a partition latency of up
  // to one more beam.
  localparam int HOLD_ROOM = 3 * BEAM_CHANNELS;

  // After an abort the partitions stop at the next beam boundary, and their
  // last partial can follow one beam later. Beats are discarded for this long.
  localparam int DRAIN_CYCLES = 2 * BEAM_CYCLES + 16;

  localparam int HALF_OUTPUT = 1 << (OUTPUT_BITS - 1);

  typedef enum logic [2:0] {
    SEQ_COLLECT,
    SEQ_DECIDE,
    SEQ_PREPARE,
    SEQ_READY,
    SEQ_FORM,
    SEQ_DRAIN
  } seq_state_t;

  seq_state_t                      state;
  logic [19:0]                     timeout_count;
  logic [1:0]                      decide_step;
  logic [7:0]                      drain_count;
  logic                            trigger;

  logic [1:0][SAMPLE_BITS-1:0]     first_pair;
  logic [1:0]                      first_pair_valid;
  logic [SAMPLE_BITS-1:0]          latest_first;
  logic [1:0][OUTPUT_BITS-1:0]     due_pair;
  logic [1:0]                      due_pair_valid;

  logic [OUTPUT_BITS-1:0]          next_index;
  logic [OUTPUT_BITS-1:0]          start_output;
  logic [OUTPUT_BITS-1:0]          due_next;
  logic                            due_next_valid;
  logic [OUTPUT_BITS-1:0]          due_distance;

  logic [PARTITIONS-1:0]           at_next;
  logic [PARTITIONS-1:0]           after_next;
  logic [PARTITIONS-1:0]           due_overrun;
  logic                            any_after;
  logic                            ready_q;
  logic [PARTITIONS-1:0]           mask_q;
  logic [PARTITIONS-1:0]           late_q;
  logic                            overrun_q;
  logic                            go;

  logic [OUTPUT_BITS-1:0]          resume;
  logic                            resume_valid;
  logic [1:0]                      resume_lane;
  logic [OUTPUT_BITS-1:0]          resume_distance;
  logic [OUTPUT_BITS-1:0]          lane_distance;

  function automatic logic sample_at_or_after(input logic [SAMPLE_BITS-1:0] a, input logic [SAMPLE_BITS-1:0] b);
    logic [SAMPLE_BITS-1:0] distance;
    distance = a - b;
    return !distance[SAMPLE_BITS-1];
  endfunction

  function automatic logic output_at_or_after(input logic [OUTPUT_BITS-1:0] a, input logic [OUTPUT_BITS-1:0] b);
    logic [OUTPUT_BITS-1:0] distance;
    distance = a - b;
    return !distance[OUTPUT_BITS-1];
  endfunction

  // latest first and due index

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair_valid <= '0;
      due_pair_valid <= '0;
      latest_due_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        first_pair_valid[k] <= first_valid[2*k] || first_valid[2*k+1];
        due_pair_valid[k] <= due_valid[2*k] || due_valid[2*k+1];
      end
      latest_due_valid <= |due_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (first_valid[2*k] && (!first_valid[2*k+1] || sample_at_or_after(first[2*k], first[2*k+1]))) begin
        first_pair[k] <= first[2*k];
      end else begin
        first_pair[k] <= first[2*k+1];
      end
      if (due_valid[2*k] && (!due_valid[2*k+1] || output_at_or_after(due[2*k], due[2*k+1]))) begin
        due_pair[k] <= due[2*k];
      end else begin
        due_pair[k] <= due[2*k+1];
      end
    end
    if (first_pair_valid[0] && (!first_pair_valid[1] || sample_at_or_after(first_pair[0], first_pair[1]))) begin
      latest_first <= first_pair[0];
    end else begin
      latest_first <= first_pair[1];
    end
    if (due_pair_valid[0] && (!due_pair_valid[1] || output_at_or_after(due_pair[0], due_pair[1]))) begin
      latest_due <= due_pair[0];
    end else begin
      latest_due <= due_pair[1];
    end
  end

  // start and overrun conditions for the next output

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [OUTPUT_BITS-1:0] newest_distance;
      logic [OUTPUT_BITS-1:0] due_ahead;
      newest_distance = newest[p] - next_index;
      due_ahead = due[p] - next_index;
      at_next[p] = newest_valid[p] && !newest_distance[OUTPUT_BITS-1];
      after_next[p] = newest_valid[p] && (newest_distance != '0) && (newest_distance <= OUTPUT_BITS'(HALF_OUTPUT));
      due_overrun[p] = locked[p] && due_valid[p] && (due_ahead >= OUTPUT_BITS'(2)) && (due_ahead <= OUTPUT_BITS'(HALF_OUTPUT + 1));
    end
  end

  assign any_after = |(locked & after_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      mask_q <= '0;
      late_q <= '0;
      overrun_q <= 1'b0;
      seq_hold <= 1'b0;
    end else begin
      ready_q <= !(|(locked & ~at_next & ~{PARTITIONS{any_after}})) && (|(locked & at_next));
      mask_q <= locked & at_next;
      late_q <= locked & ~at_next & {PARTITIONS{any_after}};
      overrun_q <= |due_overrun;
      seq_hold <= (free_room < 5'(HOLD_ROOM));
    end
  end

  // start decision

  assign trigger = (&first_valid) || ((|first_valid) && (timeout_count >= start_timeout));
  assign go = (state == SEQ_READY) && ready_q && run && !seq_hold;

  assign due_distance = due_next - start_output;
  assign resume_distance = resume - next_index;
  assign resume_lane = 2'(drain_count - 8'd1);
  assign lane_distance = resume - newest[resume_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_COLLECT;
      timeout_count <= '0;
      decide_step <= '0;
      drain_count <= '0;
      start_output <= '0;
      due_next <= '0;
      due_next_valid <= 1'b0;
      seq_common <= '0;
      seq_first <= '0;
      seq_common_valid <= 1'b0;
      next_index <= '0;
      output_index <= '0;
      output_mask <= '0;
      accepting <= 1'b0;
      seq_start <= 1'b0;
      seq_index <= '0;
      seq_abort <= 1'b0;
      late_event <= '0;
      overrun_event <= 1'b0;
      resume <= '0;
      resume_valid <= 1'b0;
    end else begin
      seq_start <= 1'b0;
      seq_abort <= 1'b0;
      late_event <= '0;
      overrun_event <= 1'b0;

      case (state)
        SEQ_COLLECT: begin
          if (|first_valid) begin
            timeout_count <= timeout_count + 1'b1;
          end
          if (trigger) begin
            decide_step <= '0;
            state <= SEQ_DECIDE;
          end
        end

        // two cycles for the index trees, then m0 = max(ceil(s / 4), D + 1)
        SEQ_DECIDE: begin
          decide_step <= decide_step + 1'b1;
          if (decide_step == 2'd2) begin
            seq_common <= latest_first;
            start_output <= OUTPUT_BITS'((17'(latest_first) + 17'd3) >> 2);
            due_next <= latest_due + 1'b1;
            due_next_valid <= latest_due_valid;
          end
          if (decide_step == 2'd3) begin
            if (due_next_valid && !due_distance[OUTPUT_BITS-1]) begin
              seq_first <= due_next;
              next_index <= due_next;
            end else begin
              seq_first <= start_output;
              next_index <= start_output;
            end
            seq_common_valid <= 1'b1;
            state <= SEQ_PREPARE;
          end
        end

        // lets the condition registers follow next_index
        SEQ_PREPARE: begin
          state <= SEQ_READY;
        end

        SEQ_READY: begin
          if (go) begin
            seq_start <= 1'b1;
            seq_index <= next_index;
            output_index <= next_index;
            output_mask <= mask_q;
            late_event <= late_q;
            accepting <= 1'b1;
            state <= SEQ_FORM;
          end
        end

        SEQ_FORM: begin
          if (write_last) begin
            next_index <= next_index + 1'b1;
            accepting <= 1'b0;
            state <= SEQ_PREPARE;
          end else if (overrun_q) begin
            seq_abort <= 1'b1;
            overrun_event <= 1'b1;
            accepting <= 1'b0;
            resume_valid <= 1'b0;
            drain_count <= 8'(DRAIN_CYCLES);
            state <= SEQ_DRAIN;
          end
        end

        // oldest newest index of the lanes that took part, folded one lane
        // a cycle at the end of the drain
        SEQ_DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count != '0 && drain_count <= 8'd4) begin
            if (output_mask[resume_lane] && locked[resume_lane] && newest_valid[resume_lane]) begin
              if (!resume_valid || !lane_distance[OUTPUT_BITS-1]) begin
                resume <= newest[resume_lane];
              end
              resume_valid <= 1'b1;
            end
          end
          if (drain_count == '0) begin
            if (resume_valid && resume_distance != '0 && resume_distance <= OUTPUT_BITS'(HALF_OUTPUT)) begin
              next_index <= resume;
            end else begin
              next_index <= next_index + 1'b1;
            end
            state <= SEQ_PREPARE;
          end
        end

        default: begin
          state <= SEQ_COLLECT;
        end
      endcase
    end
  end

endmodule
