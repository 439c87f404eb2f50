module ve_store #(
  parameter int CHANNELS = atrato_pkg::BEAM_CHANNELS,
  // words per bank queue. A filter that runs during formation writes up to
  // 3, 6 or 10 words into one queue before it can drain at 1, 2 or 3 channels.
  parameter int BUFFER_DEPTH = (CHANNELS == 1) ? 4 : ((CHANNELS == 2) ? 8 : 12)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     vw_valid,
  input  logic [13:0]              vw_index,
  input  logic [4:0]               vw_word,
  input  logic [63:0]              vw_data,
  input  logic                     vw_first,
  input  logic                     vw_last,
  output logic                     write_overflow_event,
  output logic                     ve_complete,
  output logic [13:0]              ve_complete_index,

  input  logic [CHANNELS-1:0]      vr_valid,
  input  logic [CHANNELS-1:0]      vr_bank,
  input  logic [8*CHANNELS-1:0]    vr_addr,
  input  logic [CHANNELS-1:0]      vr_half,
  output logic [32*CHANNELS-1:0]   vr_data,

  input  logic [4*CHANNELS-1:0]    vt_slot,
  output logic [CHANNELS-1:0]      vt_valid,
  output logic [14*CHANNELS-1:0]   vt_index
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // bank requests of the channels
  logic [1:0]  bank_read;
  logic [7:0]  read_addr [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = 1'b0;
      read_addr[bank] = 8'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (vr_valid[c] && vr_bank[c] == bank[0]) begin
          bank_read[bank] = 1'b1;
          read_addr[bank] = read_addr[bank] | vr_addr[8*c +: 8];
        end
      end
    end
  end

  // write buffer, one queue per bank
  logic [63:0]             buffer_data [2][BUFFER_DEPTH];
  logic [7:0]              buffer_addr [2][BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [2];
  logic [POINTER_BITS-1:0] read_pointer [2];
  logic [COUNT_BITS-1:0]   count [2];
  logic [COUNT_BITS-1:0]   count_next [2];
  logic [1:0]              enqueue;
  logic [1:0]              dequeue;
  logic [1:0]              overflow;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      dequeue[bank] = (count[bank] != '0) && !bank_read[bank];
      enqueue[bank] = 1'b0;
      overflow[bank] = 1'b0;
      if (vw_valid && vw_word[4] == bank[0]) begin
        if (count[bank] == COUNT_BITS'(BUFFER_DEPTH) && !dequeue[bank]) begin
          overflow[bank] = 1'b1;
        end else begin
          enqueue[bank] = 1'b1;
        end
      end
      count_next[bank] = count[bank] + COUNT_BITS'(enqueue[bank]) - COUNT_BITS'(dequeue[bank]);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        count[bank] <= '0;
      end else begin
        if (enqueue[bank]) begin
          write_pointer[bank] <= (write_pointer[bank] == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : write_pointer[bank] + 1'b1;
        end
        if (dequeue[bank]) begin
          read_pointer[bank] <= (read_pointer[bank] == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : read_pointer[bank] + 1'b1;
        end
        count[bank] <= count_next[bank];
      end
    end

    // one clock gate per entry, so an entry is clocked only when it is written
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_data;
      logic [7:0]  entry_addr;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue[bank] && write_pointer[bank] == POINTER_BITS'(entry)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= vw_data;
        entry_addr <= {vw_index[3:0], vw_word[3:0]};
      end

      assign buffer_data[bank][entry] = entry_data;
      assign buffer_addr[bank][entry] = entry_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_overflow_event <= 1'b0;
    end else begin
      write_overflow_event <= |overflow;
    end
  end

  // banks
  logic [63:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] sram_addr;

    assign sram_addr = bank_read[bank] ? read_addr[bank] : buffer_addr[bank][read_pointer[bank]];

    sram_256x64 u_sram (
      .clk    (clk),
      .scan_en (scan_en),
      .enable (bank_read[bank] || dequeue[bank]),
      .write  (dequeue[bank]),
      .addr   (sram_addr),
      .wdata  (buffer_data[bank][read_pointer[bank]]),
      .wmask  ({64{1'b1}}),
      .rdata  (bank_data[bank])
    );
  end

  // read data back to the channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_return
    logic [1:0] bank_delay;
    logic [1:0] half_delay;
    logic [63:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_delay <= '0;
        half_delay <= '0;
      end else begin
        bank_delay <= {bank_delay[0], vr_bank[c]};
        half_delay <= {half_delay[0], vr_half[c]};
      end
    end

    assign word = bank_delay[1] ? bank_data[1] : bank_data[0];
    assign vr_data[32*c +: 32] = half_delay[1] ? word[63:32] : word[31:0];
  end

  // slot tags
  logic [15:0] tag_valid;
  logic [13:0] tag_index [16];

  // a tag is set only once every word of its output has left the buffer.
  // The two queues drain independently, so each counts the words that were
  // ahead of the last one.
  logic                  pending;
  logic [13:0]           pending_index;
  logic [COUNT_BITS-1:0] pending_words [2];
  logic                  words_lost;
  logic                  pending_done;

  assign pending_done = pending && pending_words[0] == '0 && pending_words[1] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_words[0] <= '0;
      pending_words[1] <= '0;
      words_lost <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pending_words[bank] != '0 && dequeue[bank]) begin
          pending_words[bank] <= pending_words[bank] - 1'b1;
        end
      end
      if (pending_done) begin
        pending <= 1'b0;
      end

      if (vw_valid && vw_first) begin
        words_lost <= 1'b0;
      end
      if (|overflow) begin
        words_lost <= 1'b1;
      end

      // an output that lost a word keeps its tag cleared
      if (vw_valid && vw_last) begin
        pending <= !(words_lost || (|overflow));
        pending_words[0] <= count_next[0];
        pending_words[1] <= count_next[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vw_valid && vw_last) begin
      pending_index <= vw_index;
    end
  end

  // the output is complete once its tag is set
  logic done_clk;

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (pending_done),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ve_complete <= 1'b0;
    end else begin
      ve_complete <= pending_done;
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      ve_complete_index <= '0;
    end else begin
      ve_complete_index <= pending_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      if (pending_done) begin
        tag_valid[pending_index[3:0]] <= 1'b1;
      end
      if (vw_valid && vw_first) begin
        tag_valid[vw_index[3:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge done_clk) begin
    tag_index[pending_index[3:0]] <= pending_index;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lookup
    assign vt_valid[c] = tag_valid[vt_slot[4*c +: 4]];
    assign vt_index[14*c +: 14] = tag_index[vt_slot[4*c +: 4]];
  end

  // the walk schedule keeps every bank to one reader per cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    logic [CHANNELS-1:0] readers;

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        readers[c] = vr_valid[c] && vr_bank[c] == bank[0];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (readers & (readers - 1'b1)) == '0);
  end

endmodule
