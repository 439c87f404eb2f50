module elastic_buffer (
  input        wr_clk,
  input        wr_rst_n,
  input        wr_raw_rst_n,
  input        wr_valid,
  input  [8:0] wr_data,
  input        rd_clk,
  input        rd_rst_n,
  input        rd_raw_rst_n,
  output       rd_valid,
  output [8:0] rd_data,
  input        rd_pop,
  output       rd_peer_reset,
  output       overflow_event
);

  logic [8:0] entries [16];

  logic       wr_peer_run;
  logic [4:0] wr_binary;
  logic [4:0] wr_binary_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_synced;
  logic       wr_full;
  logic       wr_accept;
  logic       wr_drop;
  logic       drop_pending;
  logic       overflow_toggle;
  logic       wr_peer_run_delayed;
  logic       wr_active;

  logic       rd_peer_run;
  logic       wr_active_synced;
  logic       rd_resume_armed;
  logic       rd_enable;
  logic       rd_enable_delayed;
  logic [4:0] rd_binary;
  logic [4:0] rd_binary_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_synced;
  logic [4:0] wr_gray_seen;
  logic       rd_available;
  logic       rd_load;
  logic       out_valid;
  logic [8:0] out_data;
  logic       toggle_synced;
  logic       toggle_seen;
  logic       event_pending;
  logic       overflow_event_q;

  // lane side: read side reset seen in clk_rx
  sync_2ff u_wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_raw_rst_n),
    .q     (wr_peer_run)
  );

  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // lane side: write pointer
  assign wr_full = (wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});
  assign wr_accept = wr_peer_run & wr_valid & ~wr_full;
  assign wr_drop = wr_peer_run & wr_valid & wr_full;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (!wr_peer_run) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      entries[wr_binary[3:0]] <= wr_data;
    end
  end

  // lane side: overflow
  // a read side reset clears the read pointer at once, and its synchronized
  // copy can tear a cycle before wr_peer_run falls, so a drop flips the
  // toggle only if the read side is still running a cycle later
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_pending <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      drop_pending <= wr_drop;
      if (drop_pending && wr_peer_run) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // wr_active falls a cycle after the pointer is cleared for a read side
  // reset, and the read side waits for that before it resumes
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_peer_run_delayed <= 1'b0;
      wr_active <= 1'b0;
    end else begin
      wr_peer_run_delayed <= wr_peer_run;
      wr_active <= wr_peer_run_delayed;
    end
  end

  // core side: lane side reset seen in clk_core
  sync_2ff u_rd_peer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_raw_rst_n),
    .q     (rd_peer_run)
  );

  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_active_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_active),
    .q     (wr_active_synced)
  );

  sync_2ff u_toggle_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (toggle_synced)
  );

  // after its own reset this side waits for wr_active to fall, because the
  // lane side can see the reset up to four lane periods late, which is
  // longer than the shortest core reset
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_resume_armed <= 1'b0;
    end else if (!wr_active_synced) begin
      rd_resume_armed <= 1'b1;
    end
  end

  assign rd_enable = rd_peer_run & rd_resume_armed;

  // the write pointer is used a cycle after the synchronizer, so a pointer
  // torn by a lane side reset is never used before rd_peer_run falls
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
      rd_enable_delayed <= 1'b0;
    end else begin
      wr_gray_seen <= wr_gray_synced;
      rd_enable_delayed <= rd_enable;
    end
  end

  // core side: read pointer and output register
  assign rd_available = rd_enable & (wr_gray_seen != rd_gray);
  assign rd_load = rd_available & (~out_valid | rd_pop);
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      out_valid <= 1'b0;
    end else if (!rd_enable) begin
      rd_binary <= '0;
      rd_gray <= '0;
      out_valid <= 1'b0;
    end else if (rd_load) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      out_valid <= 1'b1;
    end else if (rd_pop) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      out_data <= entries[rd_binary[3:0]];
    end
  end

  // core side: overflow event
  // a lane side reset clears the toggle, so changes are ignored in the cycle
  // after transfers resume and dropped if transfers stop a cycle later
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      toggle_seen <= 1'b0;
      event_pending <= 1'b0;
      overflow_event_q <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      event_pending <= (toggle_synced ^ toggle_seen) & rd_enable_delayed;
      overflow_event_q <= event_pending & rd_enable;
    end
  end

  assign rd_valid = out_valid;
  assign rd_data = out_data;
  assign rd_peer_reset = ~rd_enable;
  assign overflow_event = overflow_event_q;

endmodule
