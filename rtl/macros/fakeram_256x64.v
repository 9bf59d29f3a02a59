// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer row;

  // Write the addressed row, read its old contents
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {64{1'bx}};
        end
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
