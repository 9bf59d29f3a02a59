// Value decoders

module rp_decode #(
  parameter int LANES = 4
) (
  input  logic                                          clk,
  input  logic                                          core_reset,

  // Token stream
  input  logic                                          tok_valid,
  output logic                                          tok_ready,
  input  logic [2:0]                                    tok_op,
  input  logic [127:0]                                  tok_data,
  input  logic [2:0]                                    tok_count,
  input  logic [LANES*4-1:0]                            tok_start,
  input  logic [63:0]                                   tok_desc,
  input  logic [7:0]                                    tok_index,
  input  logic [127:0]                                  tok_summary,

  // Value stream
  output logic                                          val_valid,
  input  logic                                          val_ready,
  output logic [2:0]                                    val_op,
  output logic [((64*LANES > 128) ? 64*LANES : 128)-1:0] val_data,
  output logic [2:0]                                    val_count,
  output logic [63:0]                                   val_desc,
  output logic [7:0]                                    val_index,
  output logic [127:0]                                  val_summary,

  // Status
  output logic                                          decode_empty
);

  localparam int WIDTH = (64 * LANES > 128) ? 64 * LANES : 128;

  localparam logic [2:0] OP_VARINT = 3'd2;
  localparam logic [2:0] OP_RECORD = 3'd4;

  logic [LANES*64-1:0] lane_values;
  logic [WIDTH-1:0]    next_data;
  logic                take;

  // Decode one varint a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rp_varint_lane u_lane (
      .data  (tok_data),
      .start (tok_start[4 * lane +: 4]),
      .value (lane_values[64 * lane +: 64])
    );
  end

  // Choose the output word by operation
  always_comb begin
    next_data = '0;
    case (tok_op)
      OP_VARINT: next_data[LANES*64-1:0] = lane_values;
      OP_RECORD: next_data[127:0] = tok_summary;
      default:   next_data[127:0] = tok_data;
    endcase
  end

  // Hold one operation
  assign tok_ready = ~val_valid | val_ready;
  assign take = tok_valid & tok_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      val_valid <= 1'b0;
    end else if (tok_ready) begin
      val_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      val_op <= tok_op;
      val_data <= next_data;
      val_count <= tok_count;
      val_desc <= tok_desc;
      val_index <= tok_index;
    end
  end

  // Share the summary with the data word
  assign val_summary = val_data[127:0];
  assign decode_empty = ~val_valid;

endmodule
