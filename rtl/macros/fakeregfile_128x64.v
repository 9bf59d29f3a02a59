// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer row;

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read on the read clock, hold otherwise
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
