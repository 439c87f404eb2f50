module reg_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_TIMEOUT = 400;

  int errors = 0;
  int accesses = 0;
  int abandoned = 0;

  // one access at a time, served in the order the callers arrived
  int next_ticket = 0;
  int serving = 0;

  bit ack_seen = 0;
  logic ack_last = 0;
  logic reset_last = 0;
  logic req_last = 0;
  realtime edge_time = -1.0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void fail(input string text);
    $display("%t ERROR register port: %s", $realtime, text);
    errors++;
  endfunction

  // done stays 0 when rst_reg_n abandons the request
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int ticket;
    int cycles;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket)
      @(posedge clk_reg);

    done = 0;
    rdata = '0;
    if ($realtime != edge_time)
      @(posedge clk_reg);
    while (!rst_reg_n || reg_ack)
      @(posedge clk_reg);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    ack_seen = 0;

    cycles = 0;
    while (rst_reg_n && !reg_ack && cycles < ACK_TIMEOUT) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (rst_reg_n && reg_ack) begin
      rdata = reg_rdata;

      // a slow host keeps reg_req up a little longer, and reg_ack must wait
      repeat ($urandom % 3)
        if (rst_reg_n)
          @(posedge clk_reg);
      if (rst_reg_n && reg_rdata !== rdata && !write)
        fail($sformatf("reg_rdata changed while reg_ack was high, address 0x%03h", addr));
      #1;
      reg_req = 0;
      cycles = 0;
      while (rst_reg_n && reg_ack && cycles < ACK_TIMEOUT) begin
        @(posedge clk_reg);
        cycles++;
      end
      if (reg_ack && rst_reg_n)
        fail($sformatf("reg_ack stuck high after request to 0x%03h", addr));
      done = 1;
    end else if (rst_reg_n) begin
      fail($sformatf("no reg_ack within %0d cycles for 0x%03h", ACK_TIMEOUT, addr));
    end else begin
      abandoned++;
    end
    #1;
    reg_req = 0;
    accesses++;
    serving++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1, addr, data, unused, done);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    access(0, addr, '0, data, done);
  endtask

  // The host abandons its request while rst_reg_n is low, as the logic of
  // its own domain would.
  always @(negedge rst_reg_n)
    #1 reg_req = 0;

  // handshake rules seen at every edge
  always @(posedge clk_reg) begin
    edge_time = $realtime;
    // A reset that is already low at power-up gives the asynchronous clear no
    // edge, so the port is cleared by the first clock edge inside reset and
    // is judged from the second.
    if (!rst_reg_n && reset_last && reg_ack)
      fail("reg_ack high during rst_reg_n");
    reset_last = !rst_reg_n;
    if (rst_reg_n) begin
      if (reg_ack && !ack_last && !req_last)
        fail("reg_ack rose without a request");
      if (reg_ack && !ack_last && req_last && ack_seen)
        fail($sformatf("second reg_ack for one request to 0x%03h", reg_addr));
      if (!reg_ack && ack_last && req_last)
        fail($sformatf("reg_ack fell while reg_req was high, address 0x%03h", reg_addr));
      if (reg_ack && !ack_last)
        ack_seen = 1;
      if ($isunknown({reg_ack, reg_rdata}))
        fail("unknown value on reg_ack or reg_rdata");
    end
    ack_last = reg_ack;
    req_last = reg_req;
  end

endmodule
