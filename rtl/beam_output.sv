module beam_output
  import atrato_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               write_valid,
  input  logic [5:0]                         write_beam,
  input  logic [BEAM_CHANNELS-1:0][31:0]     write_data,
  input  logic [7:0]                         write_sample,

  output logic                               beam_valid,
  input  logic                               beam_ready,
  output logic [31:0]                        beam_data,
  output logic [7:0]                         beam_id,
  output logic [7:0]                         beam_sample,
  output logic                               beam_last,

  output logic [4:0]                         free_room
);

  // the output register counts as one of the 16 words
  localparam int DEPTH = 16;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  id;
    logic [7:0]  sample;
    logic        last;
  } word_t;

  word_t        store [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   stored;
  logic [4:0]   written;
  logic         load;
  word_t        head;

  assign written = write_valid ? 5'(BEAM_CHANNELS) : 5'd0;
  assign load = (stored != '0) && (!beam_valid || beam_ready);
  assign head = store[read_pointer];
  assign free_room = 5'(DEPTH) - stored - 5'(beam_valid);

  // all channels of a beam in one cycle
  always_ff @(posedge clk) begin
    if (write_valid) begin
      for (int c = 0; c < BEAM_CHANNELS; c++) begin
        store[4'(write_pointer + 4'(c))] <= '{
          data:   write_data[c],
          id:     {2'(c), write_beam},
          sample: write_sample,
          last:   (c == BEAM_CHANNELS - 1) && (write_beam == 6'd63)
        };
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(written);
      read_pointer <= read_pointer + 4'(load);
      stored <= stored + written - 5'(load);
    end
  end

  // output register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_data <= '0;
      beam_id <= '0;
      beam_sample <= '0;
      beam_last <= 1'b0;
    end else if (load) begin
      beam_valid <= 1'b1;
      beam_data <= head.data;
      beam_id <= head.id;
      beam_sample <= head.sample;
      beam_last <= head.last;
    end else if (beam_ready) begin
      beam_valid <= 1'b0;
    end
  end

endmodule
