`timescale 1ns/1ps

module scan_tb;

  `include "scan_setup.svh"

  localparam realtime HALF_PERIOD = 20ns;

  function automatic logic [31:0] advance(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // 25 MHz shift clocks, each on its own phase
  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    initial begin
      test_clock[k] = 1'b0;
      #(3ns * k + HALF_PERIOD);
      forever begin
        test_clock[k] = ~test_clock[k];
        #HALF_PERIOD;
      end
    end
  end

  logic [CHAINS-1:0] finished;

  // Every chain takes its pattern on the falling edge of its own clock and
  // is read there, half a period after the flops moved.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam int BITS = LENGTH[c] + MARGIN;
    logic [31:0] source = 32'h1357_9bdf ^ (32'h9e37_79b9 * (c + 1));
    logic [31:0] expected = 32'h1357_9bdf ^ (32'h9e37_79b9 * (c + 1));
    int cycle = 0;
    int mismatches = 0;
    int first = -1;

    initial begin
      chain_in[c] = 1'b0;
      finished[c] = !CHECKED[c];
    end

    always @(negedge test_clock[CLOCK_OF[c]]) begin
      if (CHECKED[c] && !finished[c]) begin
        if (cycle >= LENGTH[c]) begin
          if (chain_out[c] !== (expected[0] ^ INVERTED[c])) begin
            if (first < 0) begin
              first = cycle - LENGTH[c];
            end
            mismatches++;
          end
          expected = advance(expected);
        end
        chain_in[c] <= source[0];
        source = advance(source);
        cycle++;
        if (cycle == LENGTH[c] + BITS) begin
          $display("CHAIN %0d bits %0d mismatches %0d first %0d", c, BITS, mismatches, first);
          finished[c] = 1'b1;
        end
      end
    end
  end

  initial begin
    wait (&finished);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
