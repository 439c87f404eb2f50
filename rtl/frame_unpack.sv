module frame_unpack (
  input         clk,
  input         rst_n,
  input         fifo_valid,
  input  [8:0]  fifo_data,
  output        fifo_pop,
  input         fifo_peer_reset,
  input         lane_locked,
  output        hw_valid,
  output [3:0]  hw_element,
  output [15:0] hw_index,
  output [31:0] hw_data,
  input         hw_ready,
  output        tag_open,
  output [15:0] tag_open_index,
  output        tag_accept,
  output [15:0] tag_accept_index,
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
  logic        abandon;
  logic        in_frame;
  logic        byte_k;
  logic [7:0]  byte_data;
  logic        start_code;
  logic [15:0] index_q;
  logic [7:0]  check_q;
  logic [5:0]  byte_count;
  logic [23:0] sample_q;
  logic        hw_valid_q;
  logic [3:0]  hw_element_q;
  logic [31:0] hw_data_q;
  logic        tag_open_q;
  logic        accept_start;
  logic [2:0]  accept_stage;
  logic [15:0] accept_index_q;
  logic        check_error_q;
  logic [6:0]  empty_count;
  logic        underflow_q;
  logic        starved;

  // a pending sample write holds the byte stream, so index_q cannot change
  // under a write that raw_history has not taken yet
  assign pop = fifo_valid & (~hw_valid_q | hw_ready);
  assign abandon = fifo_peer_reset | ~lane_locked;
  assign in_frame = (state != HUNT);
  assign byte_k = fifo_data[8];
  assign byte_data = fifo_data[7:0];
  assign start_code = byte_k & (byte_data == 8'hFB);
  assign starved = in_frame & ~fifo_valid & (empty_count == 7'd64);

  // frame parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      byte_count <= '0;
      tag_open_q <= 1'b0;
      check_error_q <= 1'b0;
      accept_start <= 1'b0;
    end else begin
      tag_open_q <= 1'b0;
      check_error_q <= 1'b0;
      accept_start <= 1'b0;
      if (abandon || starved) begin
        state <= HUNT;
      end else if (pop) begin
        if (start_code) begin
          // a start of frame inside a frame loses the old frame and begins anew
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
              tag_open_q <= 1'b1;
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

  // index, check sum and sample assembly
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
          sample_q <= {sample_q[15:0], byte_data};
          check_q <= check_q ^ byte_data;
        end
        default: begin
        end
      endcase
    end
  end

  // sample write, one per element as its fourth byte arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_valid_q <= 1'b0;
    end else if (pop && !byte_k && !abandon && !starved && state == PAYLOAD && byte_count[1:0] == 2'd3) begin
      hw_valid_q <= 1'b1;
    end else if (hw_ready) begin
      hw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && state == PAYLOAD && byte_count[1:0] == 2'd3) begin
      hw_element_q <= byte_count[5:2];
      hw_data_q <= {sample_q, byte_data};
    end
  end

  // acceptance waits four cycles for a lane reset or loss of lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_stage <= '0;
    end else begin
      accept_stage <= {accept_stage[1:0], accept_start} & {3{~abandon}};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      accept_index_q <= index_q;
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

  assign fifo_pop = pop;
  assign hw_valid = hw_valid_q;
  assign hw_element = hw_element_q;
  assign hw_index = index_q;
  assign hw_data = hw_data_q;
  assign tag_open = tag_open_q;
  assign tag_open_index = index_q;
  assign tag_accept = accept_stage[2];
  assign tag_accept_index = accept_index_q;
  assign frame_accepted = accept_stage[2];
  assign frame_index = accept_index_q;
  assign check_error = check_error_q;
  assign underflow = underflow_q;

endmodule
