module control_regs
  import atrato_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   access_valid,
  input  logic                                   access_write,
  input  logic [11:0]                            access_addr,
  input  logic [31:0]                            access_wdata,
  output logic [31:0]                            access_rdata,

  input  logic [PARTITIONS-1:0]                  locked,
  input  logic [PARTITIONS-1:0][SAMPLE_BITS-1:0] first,
  input  logic [PARTITIONS-1:0]                  first_valid,
  input  logic [PARTITIONS-1:0][OUTPUT_BITS-1:0] newest,
  input  logic [PARTITIONS-1:0]                  newest_valid,
  input  logic [PARTITIONS-1:0][4:0]             lane_event,

  input  logic                                   decided,
  input  logic [SAMPLE_BITS-1:0]                 common_start,
  input  logic [OUTPUT_BITS-1:0]                 first_output,
  input  logic [OUTPUT_BITS-1:0]                 newest_output,
  input  logic [PARTITIONS-1:0]                  participated,
  input  logic [OUTPUT_BITS-1:0]                 latest_due,
  input  logic                                   latest_due_valid,
  input  logic [PARTITIONS-1:0]                  late_event,
  input  logic                                   overrun_event,
  input  logic                                   saturation_event,

  output logic                                   run,
  output logic [19:0]                            start_timeout,
  output logic [15:0]                            gain_start,
  output logic [15:0]                            gain_slope,
  output logic [15:0]                            gain_max,
  output logic [3:0]                             out_shift,

  output logic [PARTITIONS-1:0]                  cfg_write,
  output logic [8:0]                             cfg_addr,
  output logic [31:0]                            cfg_data,
  output logic                                   cfg_commit,
  output logic [OUTPUT_BITS-1:0]                 cfg_commit_index,
  output logic                                   cfg_commit_any
);

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h001;
  localparam logic [11:0] ADDR_STATUS        = 12'h002;
  localparam logic [11:0] ADDR_FLAGS         = 12'h003;
  localparam logic [11:0] ADDR_START_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_START         = 12'h005;
  localparam logic [11:0] ADDR_OUTPUT        = 12'h006;
  localparam logic [11:0] ADDR_GAIN_START    = 12'h008;
  localparam logic [11:0] ADDR_GAIN_SLOPE    = 12'h009;
  localparam logic [11:0] ADDR_GAIN_MAX      = 12'h00A;
  localparam logic [11:0] ADDR_OUT_SHIFT     = 12'h00B;
  localparam logic [11:0] ADDR_COMMIT        = 12'h00C;

  localparam logic [31:0] ID_VALUE = 32'h4246_0000 + 32'(BEAM_CHANNELS);
  localparam int FLAG_BITS = 27;

  logic                  write;
  logic                  partition_space;
  logic                  filter_space;
  logic                  element_space;
  logic                  commit_space;
  logic                  commit_write;
  logic                  commit_pending;
  logic                  commit_indexed;
  logic                  commit_complete;
  logic                  dropped;
  logic [PARTITIONS-1:0] lane_current;
  logic [FLAG_BITS-1:0]  flags;
  logic [FLAG_BITS-1:0]  flag_set;
  logic [FLAG_BITS-1:0]  flag_clear;

  // address decode

  assign write = access_valid && access_write;
  assign partition_space = (access_addr[11:8] == 4'h1);
  assign filter_space = partition_space && (access_addr[7:4] == 4'h0) && (access_addr[3:0] != 4'hF);
  assign element_space = (access_addr[11:6] == 6'b0010_00);
  assign commit_space = (access_addr == ADDR_COMMIT);
  assign commit_write = write && commit_space && !commit_pending;
  assign dropped = write && (filter_space || commit_space) && commit_pending;

  // plain registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      start_timeout <= 20'd16800;
      gain_start <= 16'd256;
      gain_slope <= 16'd0;
      gain_max <= 16'hFFFF;
      out_shift <= 4'd0;
    end else if (write) begin
      case (access_addr)
        ADDR_CONTROL: run <= access_wdata[0];
        ADDR_START_TIMEOUT: start_timeout <= access_wdata[19:0];
        ADDR_GAIN_START: gain_start <= access_wdata[15:0];
        ADDR_GAIN_SLOPE: gain_slope <= access_wdata[15:0];
        ADDR_GAIN_MAX: gain_max <= access_wdata[15:0];
        ADDR_OUT_SHIFT: out_shift <= access_wdata[3:0];
        default: ;
      endcase
    end
  end

  // sticky flags

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      flag_set[p] = lane_event[p][0];
      flag_set[4 + p] = lane_event[p][1];
      flag_set[8 + p] = lane_event[p][2];
      flag_set[12 + p] = lane_event[p][3];
      flag_set[16 + p] = late_event[p];
      flag_set[20 + p] = lane_event[p][4];
    end
    flag_set[24] = overrun_event;
    flag_set[25] = saturation_event;
    flag_set[26] = dropped;
  end

  assign flag_clear = (write && access_addr == ADDR_FLAGS) ? access_wdata[FLAG_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // commit of taps and coefficients

  // a commit before any due index has no index, and every partition takes it
  // at its first filter run
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [OUTPUT_BITS-1:0] distance;
      distance = newest[p] - cfg_commit_index;
      lane_current[p] = !locked[p] || (newest_valid[p] && (!commit_indexed || !distance[OUTPUT_BITS-1]));
    end
  end

  assign commit_complete = &lane_current;

  // cfg_commit_any alone tells the partitions that the commit completed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_indexed <= 1'b0;
      cfg_commit <= 1'b0;
      cfg_commit_index <= '0;
      cfg_commit_any <= 1'b0;
    end else begin
      cfg_commit <= commit_write;
      cfg_commit_any <= (commit_write && !latest_due_valid) || (commit_pending && commit_complete);
      if (commit_write) begin
        cfg_commit_index <= latest_due + 1'b1;
        commit_indexed <= latest_due_valid;
        commit_pending <= 1'b1;
      end else if (commit_complete) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // configuration forwarded to the partitions

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_write[p] <= write && ((partition_space && !dropped) || (element_space && access_addr[5:4] == 2'(p)));
      end
      if (element_space) begin
        cfg_addr <= {5'b10000, access_addr[3:0]};
      end else begin
        cfg_addr <= {1'b0, access_addr[7:0]};
      end
      cfg_data <= access_wdata;
    end
  end

  // read

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata[0] = run;
      ADDR_STATUS: access_rdata[9:0] = {participated, commit_pending, decided, locked};
      ADDR_FLAGS: access_rdata[FLAG_BITS-1:0] = flags;
      ADDR_START_TIMEOUT: access_rdata[19:0] = start_timeout;
      ADDR_START: access_rdata[29:0] = {first_output, common_start};
      ADDR_OUTPUT: access_rdata[13:0] = newest_output;
      ADDR_GAIN_START: access_rdata[15:0] = gain_start;
      ADDR_GAIN_SLOPE: access_rdata[15:0] = gain_slope;
      ADDR_GAIN_MAX: access_rdata[15:0] = gain_max;
      ADDR_OUT_SHIFT: access_rdata[3:0] = out_shift;
      12'h010, 12'h011, 12'h012, 12'h013: begin
        access_rdata[30:0] = {newest[access_addr[1:0]], first_valid[access_addr[1:0]], first[access_addr[1:0]]};
      end
      default: ;
    endcase
  end

endmodule
