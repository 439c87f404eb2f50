package atrato_pkg;

  // beam channels per partition, legal 1 to 3
  localparam int BEAM_CHANNELS = 1;

  localparam int PART_WIDTH = 48 * BEAM_CHANNELS;
  localparam int PARTITIONS = 4;
  localparam int ELEMENTS = 16;
  localparam int CODES = 4;
  localparam int VES = 64;
  localparam int BEAMS = 64;
  localparam int TAPS = 64;

  localparam int SAMPLE_BITS = 16;
  localparam int OUTPUT_BITS = 14;

  // cycles of one beam walk, idle cycles included
  localparam int BEAM_CYCLES = (BEAM_CHANNELS == 3) ? 100 : 68;

  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 20;

endpackage
