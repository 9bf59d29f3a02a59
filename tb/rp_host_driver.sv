// Register port host and monitor

module rp_host_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // Drive half a nanosecond after each reg_clk edge and check a quarter after it.
  localparam real DRIVE_NS = 0.5;
  localparam real CHECK_NS = 0.25;
  localparam int ACK_TIMEOUT = 1000;

  int errors;
  bit check_enable;
  bit outstanding;
  bit transfer_write;
  bit previous_ack;
  int low_edges;
  longint edges;
  bit raise_now;
  bit request_pending = 0;
  bit request_done = 0;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  int request_drop;
  logic [31:0] result_rdata;
  bit result_err;
  bit result_answered;

  initial begin
    errors = 0;
    check_enable = 0;
    outstanding = 0;
    transfer_write = 0;
    previous_ack = 0;
    low_edges = 0;
    edges = 0;
    raise_now = 0;
    request_pending = 0;
    request_done = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR %t host: %s", $realtime, text);
  endtask

  // Count edges and reset edges
  always @(posedge reg_clk) begin
    edges++;
    if (!reg_rst_n) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end
  end

  // Move to the drive point of the next cycle
  task automatic step();
    @(posedge reg_clk);
    #(DRIVE_NS);
  endtask

  // Put random values on the idle request fields
  task automatic scramble();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // Run the requested transfer; answered is 0 when reg_rst_n ended it
  task automatic run_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input int drop_delay, output logic [31:0] rdata, output bit err,
                              output bit answered);
    int waited;
    rdata = 0;
    err = 0;
    answered = 0;

    // Raise the request, at once when asked for
    if (raise_now) begin
      raise_now = 0;
    end else begin
      step();
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    transfer_write = write;
    reg_req = 1;
    outstanding = 1;
    waited = 0;

    // Wait for the acknowledge or abandon on a port reset
    forever begin
      step();
      if (!reg_rst_n) begin
        reg_req = 0;
        outstanding = 0;
        scramble();
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        err = reg_err;
        answered = 1;
        outstanding = 0;
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        error($sformatf("no reg_ack for a transfer to 0x%03h, write %0d", addr, write));
        reg_req = 0;
        outstanding = 0;
        return;
      end
    end

    // Drop the request after the chosen delay
    scramble();
    repeat (drop_delay) begin
      step();
      scramble();
    end
    reg_req = 0;
  endtask

  // Hand a transfer to the port process and wait for its result
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input int drop_delay, output logic [31:0] rdata, output bit err,
                          output bit answered);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_drop = drop_delay;
    request_done = 0;
    request_pending = 1;
    wait (request_done);
    rdata = result_rdata;
    err = result_err;
    answered = result_answered;
  endtask

  // Run transfers one at a time
  always begin
    wait (request_pending);
    request_pending = 0;
    run_transfer(request_write, request_addr, request_wdata, request_drop, result_rdata, result_err, result_answered);
    request_done = 1;
  end

  // Raise a request while the port is in reset and leave it high
  task automatic raise_in_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    transfer_write = write;
    reg_req = 1;
    outstanding = 1;
  endtask

  // Wait for the acknowledge of a request raised by raise_in_reset
  task automatic finish_raised(input int drop_delay, output logic [31:0] rdata, output bit err,
                               output bit answered);
    int waited;
    rdata = 0;
    err = 0;
    answered = 0;
    waited = 0;
    forever begin
      step();
      if (reg_ack) begin
        rdata = reg_rdata;
        err = reg_err;
        answered = 1;
        outstanding = 0;
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        error($sformatf("no reg_ack for the request raised in reset (0x%03h)", reg_addr));
        reg_req = 0;
        outstanding = 0;
        return;
      end
    end
    scramble();
    repeat (drop_delay) begin
      step();
    end
    reg_req = 0;
  endtask

  // Check the port in every reg_clk cycle
  always begin
    @(posedge reg_clk);
    #(CHECK_NS);
    if (check_enable) begin
      if (reg_ack && previous_ack) begin
        error("reg_ack high for more than one cycle");
      end
      if (reg_ack && !reg_rst_n && low_edges >= 3) begin
        error("reg_ack while the port is held in reset");
      end else if (reg_ack && !outstanding && !(!reg_rst_n && low_edges <= 2)) begin
        error("reg_ack without an open transfer");
      end
      if (reg_ack && (transfer_write || reg_err) && reg_rdata != 32'h0) begin
        error($sformatf("reg_rdata 0x%08h not zero on a %s", reg_rdata, reg_err ? "reg_err" : "write"));
      end
    end
    previous_ack = reg_ack;
  end

endmodule
