module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_DONE
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  reg_state_t  reg_state;
  core_state_t core_state;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_alive;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic        accept_request;
  logic        accept_acknowledge;

  // clk_reg side

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // an acknowledge counts only while the core is seen out of reset, so a
  // runt acknowledge cut short by a core reset is either taken with the read
  // data that the core had already registered or ignored and repeated
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (rst_core_n),
    .q     (core_alive)
  );

  assign accept_request = (reg_state == REG_IDLE) && reg_req && !acknowledge_sync && core_alive;
  assign accept_acknowledge = (reg_state == REG_WAIT) && acknowledge_sync && core_alive;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_state <= REG_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (accept_request) begin
            request <= 1'b1;
            reg_state <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (accept_acknowledge) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_state <= REG_DONE;
          end
        end
        REG_DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          request <= 1'b0;
          reg_ack <= 1'b0;
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // request fields, kept through a clk_reg reset so that the core never
  // captures a half-changed address
  always_ff @(posedge clk_reg) begin
    if (accept_request) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if (accept_acknowledge) begin
      reg_rdata <= read_data;
    end
  end

  // clk_core side

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACK;
        end
        CORE_ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          acknowledge <= 1'b0;
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_sync) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  assign access_valid = (core_state == CORE_ACCESS);

  // no reset, so that a core reset cannot clear data that the clk_reg side
  // is about to capture
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_ACCESS) begin
      read_data <= access_rdata;
    end
  end

endmodule
