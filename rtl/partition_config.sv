module partition_config
  import atrato_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cfg_write,
  input  logic [8:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,
  input  logic                        cfg_commit,
  input  logic [13:0]                 cfg_commit_index,
  input  logic                        cfg_commit_any,

  input  logic                        commit_beams,
  input  logic                        filter_start,
  input  logic [13:0]                 filter_index,

  output logic [255:0]                taps,
  output logic [95:0]                 coefficients,
  output logic [2:0]                  xtalk_shift,

  output logic [4*13-1:0]             px,
  output logic [4*13-1:0]             py,
  output logic [16*13-1:0]            rx,
  output logic [16*13-1:0]            ry,
  output logic [16*BEAM_CHANNELS-1:0] ux0,
  output logic [16*BEAM_CHANNELS-1:0] uy0,
  output logic [16*BEAM_CHANNELS-1:0] dux,
  output logic [16*BEAM_CHANNELS-1:0] duy,
  output logic [16*BEAM_CHANNELS-1:0] doff
);

  // shadow registers
  logic [255:0]                shadow_taps;
  logic [95:0]                 shadow_coefficients;
  logic [2:0]                  shadow_shift;
  logic [4*13-1:0]             shadow_px;
  logic [4*13-1:0]             shadow_py;
  logic [16*13-1:0]            shadow_rx;
  logic [16*13-1:0]            shadow_ry;
  logic [16*BEAM_CHANNELS-1:0] shadow_ux0;
  logic [16*BEAM_CHANNELS-1:0] shadow_uy0;
  logic [16*BEAM_CHANNELS-1:0] shadow_dux;
  logic [16*BEAM_CHANNELS-1:0] shadow_duy;
  logic [16*BEAM_CHANNELS-1:0] shadow_doff;

  // each copy is clocked only in the cycles that load it
  logic shadow_clk;
  logic geometry_clk;
  logic filter_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_taps <= '0;
      shadow_coefficients <= '0;
      shadow_shift <= '0;
      shadow_px <= '0;
      shadow_py <= '0;
      shadow_rx <= '0;
      shadow_ry <= '0;
      shadow_ux0 <= '0;
      shadow_uy0 <= '0;
      shadow_dux <= '0;
      shadow_duy <= '0;
      shadow_doff <= '0;
    end else begin
      // constant part-selects only, so every tool reads the same field
      for (int word = 0; word < 8; word++) begin
        if (cfg_addr == 9'(word)) begin
          shadow_taps[32 * word +: 32] <= cfg_data;
        end
      end
      for (int coefficient = 0; coefficient < 6; coefficient++) begin
        if (cfg_addr == 9'(8 + coefficient)) begin
          shadow_coefficients[16 * coefficient +: 16] <= cfg_data[15:0];
        end
      end
      if (cfg_addr == 9'h00E) begin
        shadow_shift <= cfg_data[2:0];
      end
      for (int projector = 0; projector < 4; projector++) begin
        if (cfg_addr == 9'(16 + projector)) begin
          shadow_px[13 * projector +: 13] <= cfg_data[12:0];
          shadow_py[13 * projector +: 13] <= cfg_data[28:16];
        end
      end
      for (int channel = 0; channel < BEAM_CHANNELS; channel++) begin
        if (cfg_addr == 9'(32 + 4 * channel)) begin
          shadow_ux0[16 * channel +: 16] <= cfg_data[15:0];
          shadow_uy0[16 * channel +: 16] <= cfg_data[31:16];
        end
        if (cfg_addr == 9'(33 + 4 * channel)) begin
          shadow_dux[16 * channel +: 16] <= cfg_data[15:0];
          shadow_duy[16 * channel +: 16] <= cfg_data[31:16];
        end
        if (cfg_addr == 9'(34 + 4 * channel)) begin
          shadow_doff[16 * channel +: 16] <= cfg_data[15:0];
        end
      end
      for (int element = 0; element < 16; element++) begin
        if (cfg_addr == 9'(256 + element)) begin
          shadow_rx[13 * element +: 13] <= cfg_data[12:0];
          shadow_ry[13 * element +: 13] <= cfg_data[28:16];
        end
      end
    end
  end

  // beam geometry follows every output start
  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (commit_beams),
    .test_enable (scan_en),
    .gclk        (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      px <= '0;
      py <= '0;
      rx <= '0;
      ry <= '0;
      ux0 <= '0;
      uy0 <= '0;
      dux <= '0;
      duy <= '0;
      doff <= '0;
    end else begin
      px <= shadow_px;
      py <= shadow_py;
      rx <= shadow_rx;
      ry <= shadow_ry;
      ux0 <= shadow_ux0;
      uy0 <= shadow_uy0;
      dux <= shadow_dux;
      duy <= shadow_duy;
      doff <= shadow_doff;
    end
  end

  // taps and coefficients wait for the filter of the commit output
  logic [255:0] held_taps;
  logic [95:0]  held_coefficients;
  logic [2:0]   held_shift;
  logic         commit_pending;
  logic         commit_any;
  logic [13:0]  commit_index;
  logic         commit_in_window;
  logic         commit_load;
  logic         held_clk;

  // the held set takes the shadows once per commit, so later shadow writes
  // never reach a set that is still waiting for its filter run
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (cfg_commit),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_taps <= '0;
      held_coefficients <= '0;
      held_shift <= '0;
    end else begin
      held_taps <= shadow_taps;
      held_coefficients <= shadow_coefficients;
      held_shift <= shadow_shift;
    end
  end

  // cfg_commit_any alone marks the commit as complete, so a set still held
  // loads at the next run whatever its index. A new commit over a set that
  // was never loaded moves that set into the active copy at once.
  assign commit_in_window = 14'(filter_index - commit_index) < 14'h2000;
  assign commit_load = (filter_start && commit_pending && (commit_any || cfg_commit_any || commit_in_window))
                    || (cfg_commit && commit_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_any <= 1'b0;
      commit_index <= '0;
    end else if (cfg_commit) begin
      commit_pending <= 1'b1;
      commit_any <= cfg_commit_any;
      commit_index <= cfg_commit_index;
    end else if (commit_load) begin
      commit_pending <= 1'b0;
      commit_any <= 1'b0;
    end else if (cfg_commit_any && commit_pending) begin
      commit_any <= 1'b1;
    end
  end

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
      coefficients <= '0;
      xtalk_shift <= '0;
    end else begin
      taps <= held_taps;
      coefficients <= held_coefficients;
      xtalk_shift <= held_shift;
    end
  end

endmodule
