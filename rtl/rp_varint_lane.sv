// Varint decode lane

module rp_varint_lane (
  input  logic [127:0] data,
  input  logic [3:0]   start,
  output logic [63:0]  value
);

  logic [207:0] padded;
  logic [79:0]  bytes_at_start;
  logic [8:0]   continuation;
  logic [9:0]   keep;

  // Align the varint to byte 0
  assign padded = {80'd0, data};
  assign bytes_at_start = padded[{1'b0, start, 3'b000} +: 80];

  // Keep bytes up to the first clear continuation bit
  for (genvar i = 0; i < 9; i++) begin : g_continuation
    assign continuation[i] = bytes_at_start[8 * i + 7];
  end

  assign keep[0] = 1'b1;
  for (genvar i = 1; i < 10; i++) begin : g_keep
    assign keep[i] = &continuation[i - 1:0];
  end

  // Assemble seven bits a byte; the tenth byte gives bit 63 only
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      value[7 * i +: 7] = bytes_at_start[8 * i +: 7] & {7{keep[i]}};
    end
    value[63] = bytes_at_start[72] & keep[9];
  end

endmodule
