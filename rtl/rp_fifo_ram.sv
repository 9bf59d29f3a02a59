// Ingress FIFO half

module rp_fifo_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write;
  logic macro_read;

  // Hold the macro still during scan shift
  assign macro_write = write_enable & ~scan_en;
  assign macro_read = read_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
