// Reset synchronizer

module rp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic release_first;
  logic release_second;
  logic retime_first;
  logic retime_second;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Retime into plain flops
  always_ff @(posedge clk) begin
    retime_first <= ~release_second;
    retime_second <= retime_first;
  end

  assign reset = retime_second;

endmodule
