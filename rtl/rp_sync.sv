// Two-flop synchronizer

module rp_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  // Sample the foreign level twice
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_first <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
