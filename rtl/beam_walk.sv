module beam_walk #(
  parameter int CHANNELS = atrato_pkg::BEAM_CHANNELS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [13:0]            start_index,
  input  logic                   hold,
  input  logic                   abort,

  output logic                   walk_active,
  output logic [13:0]            walk_index,
  output logic [5:0]             walk_beam,
  output logic                   commit,
  output logic                   beam_boundary,
  output logic                   beam_start,
  output logic                   beam_end,

  output logic [CHANNELS-1:0]    ve_valid,
  output logic [6*CHANNELS-1:0]  ve_number,
  output logic [CHANNELS-1:0]    ve_first,
  output logic [CHANNELS-1:0]    ve_last
);

  localparam int PHASES = (CHANNELS == 3) ? 3 : 2;
  localparam int READ_CYCLES = 32 * PHASES;
  localparam int LAST_CYCLE = READ_CYCLES + 3;

  // bank read by a channel in a phase, bit 1 set when the channel reads
  function automatic logic [1:0] schedule(input int channel, input int phase);
    if (CHANNELS == 3) begin
      case (channel * 3 + phase)
        0: return 2'b10;
        1: return 2'b11;
        3: return 2'b11;
        5: return 2'b10;
        7: return 2'b10;
        8: return 2'b11;
        default: return 2'b00;
      endcase
    end
    if (phase < 2) begin
      return {1'b1, 1'(channel ^ phase)};
    end
    return 2'b00;
  endfunction

  function automatic int first_phase(input int channel);
    for (int phase = PHASES - 1; phase >= 0; phase--) begin
      if (schedule(channel, phase) != 2'b00) begin
        first_phase = phase;
      end
    end
  endfunction

  function automatic int last_phase(input int channel);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (schedule(channel, phase) != 2'b00) begin
        last_phase = phase;
      end
    end
  endfunction

  // beam sequence
  logic        running;
  logic [6:0]  cycle;
  logic        abort_pending;
  logic        start_pending;
  logic [13:0] pending_index;
  logic        finish;
  logic        launch;
  logic        restart;

  assign beam_boundary = walk_active && (!running || cycle == 7'(LAST_CYCLE));
  assign finish = beam_boundary && (abort || abort_pending || (running && walk_beam == 6'd63));
  assign launch = beam_boundary && !finish && !hold;
  assign restart = (!walk_active || finish) && (start || start_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_index <= '0;
      walk_beam <= '0;
      commit <= 1'b0;
      running <= 1'b0;
      cycle <= '0;
      abort_pending <= 1'b0;
      start_pending <= 1'b0;
      pending_index <= '0;
    end else begin
      commit <= 1'b0;

      if (restart) begin
        walk_active <= 1'b1;
        walk_index <= start ? start_index : pending_index;
        walk_beam <= '0;
        commit <= 1'b1;
        running <= 1'b0;
        abort_pending <= 1'b0;
        start_pending <= 1'b0;
      end else if (finish) begin
        walk_active <= 1'b0;
        running <= 1'b0;
        abort_pending <= 1'b0;
      end else if (beam_boundary) begin
        running <= launch;
        cycle <= '0;
        if (running) begin
          walk_beam <= walk_beam + 1'b1;
        end
      end else if (running) begin
        cycle <= cycle + 1'b1;
      end

      // a start during a walk waits for its end
      if (walk_active && !finish && abort) begin
        abort_pending <= 1'b1;
      end
      if (walk_active && !finish && start) begin
        start_pending <= 1'b1;
        pending_index <= start_index;
      end
    end
  end

  // VE schedule
  logic [1:0] phase;
  logic [4:0] offset;
  logic       reading;

  assign phase = cycle[6:5];
  assign offset = cycle[4:0];
  assign reading = running && cycle < 7'(READ_CYCLES);
  assign beam_start = running && cycle == 7'd0;
  assign beam_end = running && cycle == 7'(READ_CYCLES - 1);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0] slot;

    always_comb begin
      slot = 2'b00;
      for (int p = 0; p < PHASES; p++) begin
        if (phase == 2'(p)) begin
          slot = schedule(c, p);
        end
      end
    end

    assign ve_valid[c] = reading && slot[1];
    assign ve_number[6*c +: 6] = {slot[0], offset};
    assign ve_first[c] = ve_valid[c] && phase == 2'(first_phase(c)) && offset == 5'd0;
    assign ve_last[c] = ve_valid[c] && phase == 2'(last_phase(c)) && offset == 5'd31;
  end

endmodule
