// Register port front

module rp_regs_front (
  input  logic        reg_clk,
  input  logic        front_reset,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        request_level,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic request_previous;
  logic request_held;
  logic request_rising;
  logic request_waiting;
  logic acknowledge_seen;
  logic core_caught;
  logic core_caught_first;
  logic core_in_reset;
  logic start;
  logic refuse;
  logic finish;

  // Catch a core reset of any length
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_caught <= 1'b1;
    end else begin
      core_caught <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    core_caught_first <= core_caught;
    core_in_reset <= core_caught_first;
  end

  // Synchronize the core's acknowledge
  // The synchronizer resets to one, so a level left high by the core is seen low before a new transfer.
  rp_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .reset    (front_reset),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // Detect a rising request
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= reg_req;
    end
  end

  assign request_rising = reg_req & ~request_previous;
  assign request_waiting = request_rising | request_held;

  // Decide the transfer's path
  assign start = ~request_level & request_waiting & ~acknowledge_seen & ~core_in_reset;
  assign refuse = ~request_level & request_waiting & ~acknowledge_seen & core_in_reset;
  assign finish = request_level & (core_in_reset | acknowledge_seen);

  // Hold a request until the handshake is back at zero
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      request_held <= 1'b0;
    end else begin
      request_held <= request_waiting & ~start & ~refuse;
    end
  end

  // Raise the request level
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
    end
  end

  // Hold the transfer for the core
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // Answer the host for one cycle
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= refuse | finish;
      reg_err <= refuse | (finish & (core_in_reset | response_error));
      reg_rdata <= (finish & ~core_in_reset & ~response_error) ? response_data : 32'd0;
    end
  end

endmodule
