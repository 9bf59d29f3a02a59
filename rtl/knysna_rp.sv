// Knysna-RP record parser

module knysna_rp #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic         rec_start,
  input  logic         rec_end,
  input  logic [15:0]  rec_byte_en,

  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [127:0] feat_data,
  output logic         feat_summary,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int VALUE_WIDTH = (64 * LANES > 128) ? 64 * LANES : 128;

  // Stitched by the flow after placement
  assign scan_out = '0;

  // Synchronize the resets
  logic core_reset;
  logic front_reset;

  rp_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  rp_reset_sync u_front_reset_sync (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (front_reset)
  );

  // Beat stream
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_start;
  logic         beat_end;
  logic [3:0]   beat_last;
  logic         beat_bad;

  // Framing result
  logic         frame_valid;
  logic [3:0]   frame_flags;
  logic         frame_ack;

  // Key stream and match result
  logic         key_valid;
  logic         key_first;
  logic         key_last;
  logic [127:0] key_data;
  logic [4:0]   key_count;
  logic [23:0]  key_length;
  logic         match_valid;
  logic         match_hit;
  logic [7:0]   match_index;
  logic [63:0]  match_desc;
  logic         unmatched_pulse;
  logic         kind_mismatch_pulse;

  // Token stream
  logic                 tok_valid;
  logic                 tok_ready;
  logic [2:0]           tok_op;
  logic [127:0]         tok_data;
  logic [2:0]           tok_count;
  logic [LANES*4-1:0]   tok_start;
  logic [63:0]          tok_desc;
  logic [7:0]           tok_index;
  logic [127:0]         tok_summary;

  // Value stream
  logic                   val_valid;
  logic                   val_ready;
  logic [2:0]             val_op;
  logic [VALUE_WIDTH-1:0] val_data;
  logic [2:0]             val_count;
  logic [63:0]            val_desc;
  logic [7:0]             val_index;
  logic [127:0]           val_summary;

  // Schema load
  logic         matrix_write;
  logic [5:0]   matrix_row;
  logic         matrix_half;
  logic [31:0]  matrix_wdata;
  logic [31:0]  matrix_rdata;
  logic         table_req;
  logic         table_write;
  logic         table_select;
  logic [7:0]   table_index;
  logic [63:0]  table_wdata;
  logic         table_done;
  logic [63:0]  table_rdata;

  // Control and status
  logic         enable;
  logic [10:0]  out_words;
  logic         fifo_empty;
  logic         ingress_empty;
  logic         tokenizer_idle;
  logic         record_waiting;
  logic         decode_empty;
  logic         fill_idle;
  logic         sweep_busy;
  logic         record_pulse;
  logic         drop_pulse;
  logic         parser_idle;
  logic         unmatched_any;

  assign parser_idle = tokenizer_idle & decode_empty & fill_idle;

  // Count a waiting record as buffered
  // A record held for ENABLE can sit wholly in the tokenizer's window, which the
  // ingress FIFO does not see.
  assign fifo_empty = ingress_empty & ~record_waiting;
  assign unmatched_any = unmatched_pulse | kind_mismatch_pulse;

  rp_ingress u_ingress (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .sweep_busy  (sweep_busy),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_start   (rec_start),
    .rec_end     (rec_end),
    .rec_byte_en (rec_byte_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_start  (beat_start),
    .beat_end    (beat_end),
    .beat_last   (beat_last),
    .beat_bad    (beat_bad),
    .fifo_empty  (ingress_empty)
  );

  rp_framing u_framing (
    .clk         (clk),
    .core_reset  (core_reset),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_start  (beat_start),
    .beat_end    (beat_end),
    .beat_last   (beat_last),
    .beat_bad    (beat_bad),
    .frame_valid (frame_valid),
    .frame_flags (frame_flags),
    .frame_ack   (frame_ack)
  );

  rp_tokenizer #(
    .LANES (LANES)
  ) u_tokenizer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .enable              (enable),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_start          (beat_start),
    .beat_end            (beat_end),
    .beat_last           (beat_last),
    .beat_bad            (beat_bad),
    .frame_valid         (frame_valid),
    .frame_flags         (frame_flags),
    .frame_ack           (frame_ack),
    .key_valid           (key_valid),
    .key_first           (key_first),
    .key_last            (key_last),
    .key_data            (key_data),
    .key_count           (key_count),
    .key_length          (key_length),
    .match_valid         (match_valid),
    .match_hit           (match_hit),
    .match_index         (match_index),
    .match_desc          (match_desc),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_op              (tok_op),
    .tok_data            (tok_data),
    .tok_count           (tok_count),
    .tok_start           (tok_start),
    .tok_desc            (tok_desc),
    .tok_index           (tok_index),
    .tok_summary         (tok_summary),
    .tokenizer_idle      (tokenizer_idle),
    .record_waiting      (record_waiting),
    .kind_mismatch_pulse (kind_mismatch_pulse)
  );

  rp_matcher u_matcher (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key_first       (key_first),
    .key_last        (key_last),
    .key_data        (key_data),
    .key_count       (key_count),
    .key_length      (key_length),
    .match_valid     (match_valid),
    .match_hit       (match_hit),
    .match_index     (match_index),
    .match_desc      (match_desc),
    .unmatched_pulse (unmatched_pulse),
    .matrix_write    (matrix_write),
    .matrix_row      (matrix_row),
    .matrix_half     (matrix_half),
    .matrix_wdata    (matrix_wdata),
    .matrix_rdata    (matrix_rdata),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  rp_decode #(
    .LANES (LANES)
  ) u_decode (
    .clk          (clk),
    .core_reset   (core_reset),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_op       (tok_op),
    .tok_data     (tok_data),
    .tok_count    (tok_count),
    .tok_start    (tok_start),
    .tok_desc     (tok_desc),
    .tok_index    (tok_index),
    .tok_summary  (tok_summary),
    .val_valid    (val_valid),
    .val_ready    (val_ready),
    .val_op       (val_op),
    .val_data     (val_data),
    .val_count    (val_count),
    .val_desc     (val_desc),
    .val_index    (val_index),
    .val_summary  (val_summary),
    .decode_empty (decode_empty)
  );

  rp_scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .val_valid    (val_valid),
    .val_ready    (val_ready),
    .val_op       (val_op),
    .val_data     (val_data),
    .val_count    (val_count),
    .val_desc     (val_desc),
    .val_index    (val_index),
    .val_summary  (val_summary),
    .out_words    (out_words),
    .feat_valid   (feat_valid),
    .feat_ready   (feat_ready),
    .feat_data    (feat_data),
    .feat_summary (feat_summary),
    .sweep_busy   (sweep_busy),
    .fill_idle    (fill_idle),
    .record_pulse (record_pulse),
    .drop_pulse   (drop_pulse)
  );

  rp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .core_reset      (core_reset),
    .reg_clk         (reg_clk),
    .front_reset     (front_reset),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .enable          (enable),
    .out_words       (out_words),
    .parser_idle     (parser_idle),
    .sweep_busy      (sweep_busy),
    .fifo_empty      (fifo_empty),
    .record_pulse    (record_pulse),
    .drop_pulse      (drop_pulse),
    .unmatched_pulse (unmatched_any),
    .matrix_write    (matrix_write),
    .matrix_row      (matrix_row),
    .matrix_half     (matrix_half),
    .matrix_wdata    (matrix_wdata),
    .matrix_rdata    (matrix_rdata),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

endmodule
