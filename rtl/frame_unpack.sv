module frame_unpack (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         fifo_valid,
  input  [8:0]  fifo_data,
  output        fifo_pop,
  input         fifo_peer_reset,
  input         lane_locked,
  output        hw_valid,
  output [2:0]  hw_pair,
  output [15:0] hw_index,
  output [63:0] hw_data,
  input         hw_ready,
  output        tag_open,
  output        tag_accept,
  output        frame_accepted,
  output [15:0] frame_index,
  output        check_error,
  output        underflow
);

  typedef enum logic [2:0] {
    HUNT,
    INDEX_HIGH,
    INDEX_LOW,
    PAYLOAD,
    CHECK
  } state_t;

  state_t      state;
  logic        pop;
  logic        hold;
  logic        abandon;
  logic        in_frame;
  logic        byte_k;
  logic [7:0]  byte_data;
  logic        start_code;
  logic        payload_byte;
  logic [15:0] index_q;
  logic [7:0]  check_q;
  logic [5:0]  byte_count;
  logic        accept_start;
  logic [2:0]  accept_stage;
  logic        writing;
  logic [2:0]  write_pair;
  logic        write_done;
  logic        check_error_q;
  logic [6:0]  empty_count;
  logic        underflow_q;
  logic        starved;
  logic [31:0] frame_word [16];

  // the byte stream waits from the check byte until the frame buffer is
  // written out, so neither the buffer nor index_q changes under the write-out
  assign hold = accept_start | (|accept_stage) | writing;
  assign pop = fifo_valid & ~hold;
  assign abandon = fifo_peer_reset | ~lane_locked;
  assign in_frame = (state != HUNT);
  assign byte_k = fifo_data[8];
  assign byte_data = fifo_data[7:0];
  assign start_code = byte_k & (byte_data == 8'hFB);
  assign payload_byte = pop & ~byte_k & (state == PAYLOAD);
  assign starved = in_frame & ~fifo_valid & (empty_count == 7'd64);

  // frame parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      byte_count <= '0;
      check_error_q <= 1'b0;
      accept_start <= 1'b0;
    end else begin
      check_error_q <= 1'b0;
      accept_start <= 1'b0;
      if (abandon || starved) begin
        state <= HUNT;
      end else if (pop) begin
        if (start_code) begin
          // a start of frame inside a frame loses the old frame and begins
          // anew; nothing of the old frame has been written
          state <= INDEX_HIGH;
        end else if (byte_k) begin
          state <= HUNT;
        end else begin
          case (state)
            INDEX_HIGH: begin
              state <= INDEX_LOW;
            end
            INDEX_LOW: begin
              state <= PAYLOAD;
              byte_count <= '0;
            end
            PAYLOAD: begin
              byte_count <= byte_count + 6'd1;
              if (byte_count == 6'd63) begin
                state <= CHECK;
              end
            end
            CHECK: begin
              state <= HUNT;
              if (byte_data == check_q) begin
                accept_start <= 1'b1;
              end else begin
                check_error_q <= 1'b1;
              end
            end
            default: begin
              state <= HUNT;
            end
          endcase
        end
      end
    end
  end

  // index and check sum
  always_ff @(posedge clk) begin
    if (pop && !byte_k) begin
      case (state)
        INDEX_HIGH: begin
          index_q[15:8] <= byte_data;
          check_q <= byte_data;
        end
        INDEX_LOW: begin
          index_q[7:0] <= byte_data;
          check_q <= check_q ^ byte_data;
        end
        PAYLOAD: begin
          check_q <= check_q ^ byte_data;
        end
        default: begin
        end
      endcase
    end
  end

  // frame buffer, one gated word per element, filled a byte at a time
  for (genvar element = 0; element < 16; element++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_byte && byte_count[5:2] == 4'(element)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {word[23:0], byte_data};
    end

    assign frame_word[element] = word;
  end

  // acceptance waits four cycles for a lane reset or loss of lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_stage <= '0;
    end else begin
      accept_stage <= {accept_stage[1:0], accept_start} & {3{~abandon}};
    end
  end

  // write-out of an accepted frame, elements e and e+8 in one cycle
  // The frame was complete before the wait ended, so a lane reset or loss of
  // lock from here on no longer loses it and the write-out runs to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_pair <= '0;
      write_done <= 1'b0;
    end else begin
      write_done <= 1'b0;
      if (accept_stage[2]) begin
        writing <= 1'b1;
        write_pair <= '0;
      end else if (writing && hw_ready) begin
        write_pair <= write_pair + 3'd1;
        if (write_pair == 3'd7) begin
          writing <= 1'b0;
          write_done <= 1'b1;
        end
      end
    end
  end

  // underflow, more than 64 empty cycles inside a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_count <= '0;
      underflow_q <= 1'b0;
    end else begin
      underflow_q <= starved & ~abandon;
      if (!in_frame || fifo_valid || starved) begin
        empty_count <= '0;
      end else begin
        empty_count <= empty_count + 7'd1;
      end
    end
  end

  // the slot is emptied as the write-out begins and tagged after its last write
  assign fifo_pop = pop;
  assign hw_valid = writing;
  assign hw_pair = write_pair;
  assign hw_index = index_q;
  assign hw_data = {frame_word[{1'b1, write_pair}], frame_word[{1'b0, write_pair}]};
  assign tag_open = accept_stage[2];
  assign tag_accept = write_done;
  assign frame_accepted = write_done;
  assign frame_index = index_q;
  assign check_error = check_error_q;
  assign underflow = underflow_q;

endmodule
