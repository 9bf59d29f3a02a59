// Wire-format tokenizer

module rp_tokenizer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               enable,

  // Beat stream
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [127:0]       beat_data,
  input  logic               beat_start,
  input  logic               beat_end,
  input  logic [3:0]         beat_last,
  input  logic               beat_bad,

  // Framing result
  input  logic               frame_valid,
  input  logic [3:0]         frame_flags,
  output logic               frame_ack,

  // Key stream
  output logic               key_valid,
  output logic               key_first,
  output logic               key_last,
  output logic [127:0]       key_data,
  output logic [4:0]         key_count,
  output logic [23:0]        key_length,

  // Match result
  input  logic               match_valid,
  input  logic               match_hit,
  input  logic [7:0]         match_index,
  input  logic [63:0]        match_desc,

  // Token stream
  output logic               tok_valid,
  input  logic               tok_ready,
  output logic [2:0]         tok_op,
  output logic [127:0]       tok_data,
  output logic [2:0]         tok_count,
  output logic [LANES*4-1:0] tok_start,
  output logic [63:0]        tok_desc,
  output logic [7:0]         tok_index,
  output logic [127:0]       tok_summary,

  // Status
  output logic               tokenizer_idle,
  output logic               record_waiting,
  output logic               kind_mismatch_pulse
);

  // Token operations
  localparam logic [2:0] OP_BEGIN  = 3'd0;
  localparam logic [2:0] OP_FLOAT  = 3'd1;
  localparam logic [2:0] OP_VARINT = 3'd2;
  localparam logic [2:0] OP_END    = 3'd3;
  localparam logic [2:0] OP_RECORD = 3'd4;

  // Level kinds, messages first
  localparam logic [3:0] KIND_PAYLOAD    = 4'd0;
  localparam logic [3:0] KIND_FEATURES   = 4'd1;
  localparam logic [3:0] KIND_ENTRY      = 4'd2;
  localparam logic [3:0] KIND_FEATURE    = 4'd3;
  localparam logic [3:0] KIND_LIST_FLOAT = 4'd4;
  localparam logic [3:0] KIND_LIST_INT   = 4'd5;
  localparam logic [3:0] KIND_KEY        = 4'd6;
  localparam logic [3:0] KIND_SKIP       = 4'd7;
  localparam logic [3:0] KIND_RUN_FLOAT  = 4'd8;
  localparam logic [3:0] KIND_RUN_INT    = 4'd9;

  // Walk modes
  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_WALK   = 2'd1;
  localparam logic [1:0] MODE_DRAIN  = 2'd2;
  localparam logic [1:0] MODE_FINISH = 2'd3;

  // Feature states
  localparam logic [1:0] STATE_NONE     = 2'd0;
  localparam logic [1:0] STATE_MATCH    = 2'd1;
  localparam logic [1:0] STATE_MISMATCH = 2'd2;

  // Mark the bytes that have a terminator below them
  function automatic logic [15:0] terminator_below(input logic [15:0] bits);
    for (int j = 0; j < 16; j++) begin
      terminator_below[j] = |(bits & 16'((17'd1 << j) - 17'd1));
    end
  endfunction

  // Find where LANES varints end
  // Each round drops the lowest terminator, so the lowest one left is the
  // LANES-th. OR trees keep the cone shallow, where a count of terminators
  // compared at every byte came out 29 cells deep.
  function automatic logic [4:0] group_end(input logic [15:0] bits);
    logic [15:0] rest;
    logic [15:0] lowest;
    rest = bits;
    for (int round = 1; round < LANES; round++) begin
      rest = rest & terminator_below(rest);
    end
    lowest = rest & ~terminator_below(rest);
    group_end = 5'd0;
    for (int j = 0; j < 16; j++) begin
      group_end = group_end | ({5{lowest[j]}} & 5'(j + 1));
    end
  endfunction

  // Count terminators in 16 bytes
  function automatic logic [16:0][3:0] prefix_count_short(input logic [15:0] bits);
    logic [3:0][2:0] quad;
    logic [3:0][3:0] base;
    for (int g = 0; g < 4; g++) begin
      quad[g] = 3'(bits[4 * g]) + 3'(bits[4 * g + 1]) + 3'(bits[4 * g + 2]) + 3'(bits[4 * g + 3]);
    end
    base[0] = 4'd0;
    base[1] = 4'(quad[0]);
    base[2] = 4'(quad[0]) + 4'(quad[1]);
    base[3] = base[2] + 4'(quad[2]);
    for (int g = 0; g < 4; g++) begin
      prefix_count_short[4 * g] = base[g];
      prefix_count_short[4 * g + 1] = base[g] + 4'(bits[4 * g]);
      prefix_count_short[4 * g + 2] = base[g] + 4'(bits[4 * g]) + 4'(bits[4 * g + 1]);
      prefix_count_short[4 * g + 3] = base[g] + 4'(bits[4 * g]) + 4'(bits[4 * g + 1]) + 4'(bits[4 * g + 2]);
    end
    prefix_count_short[16] = base[3] + 4'(quad[3]);
  endfunction

  // Find a varint's length
  function automatic logic [3:0] first_length(input logic [9:0] terminators);
    logic [9:0] below;
    first_length = 4'd0;
    for (int j = 0; j < 10; j++) begin
      below = terminators & 10'((11'd1 << j) - 11'd1);
      first_length = first_length | ({4{terminators[j] & ~|below}} & 4'(j + 1));
    end
  endfunction

  // Find the last terminator
  function automatic logic [4:0] last_end(input logic [15:0] bits);
    logic [15:0] above;
    last_end = 5'd0;
    for (int j = 0; j < 16; j++) begin
      above = bits & ~16'((17'd2 << j) - 17'd1);
      last_end = last_end | ({5{bits[j] & ~|above}} & 5'(j + 1));
    end
  endfunction

  // Read a length varint
  function automatic logic [24:0] length_read(input logic [79:0] bytes);
    logic [9:0] keep;
    logic       big;
    keep[0] = 1'b1;
    for (int i = 1; i < 10; i++) begin
      keep[i] = keep[i - 1] & bytes[8 * i - 1];
    end
    big = keep[3] & (|bytes[30:27]);
    for (int i = 4; i < 10; i++) begin
      big = big | (keep[i] & (|bytes[8 * i +: 7]));
    end
    length_read = {big,
                   bytes[26:24] & {3{keep[3]}},
                   bytes[22:16] & {7{keep[2]}},
                   bytes[14:8] & {7{keep[1]}},
                   bytes[6:0]};
  endfunction

  // Compare 24 bits as a tree
  function automatic logic greater(input logic [23:0] left, input logic [23:0] right);
    logic [31:0] above;
    logic [31:0] same;
    above = {8'd0, left & ~right};
    same = {8'hFF, ~(left ^ right)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        above[i] = above[i + width] | (same[i + width] & above[i]);
        same[i] = same[i + width] & same[i];
      end
    end
    greater = above[0];
  endfunction

  // Find a lane's start
  function automatic logic [3:0] start_edge(input logic [14:0] hits);
    logic [15:0] padded;
    padded = {hits, 1'b0};
    start_edge = 4'd0;
    for (int j = 0; j < 15; j++) begin
      start_edge = start_edge | ({4{padded[j + 1] & ~padded[j]}} & 4'(j + 1));
    end
  endfunction

  // Window of three beats
  logic [2:0][127:0]      window_data;
  logic [1:0]             window_count;
  logic [2:0]             window_start;
  logic [2:0]             window_end;

  // Decode per position, slots 0 and 1
  logic [1:0]             decode_done;
  logic [1:0][15:0][3:0]  position_varint;
  logic [1:0][15:0][3:0]  position_header;
  logic [1:0][15:0]       position_length_bad;
  logic [1:0][15:0]       position_high_zero;
  logic [1:0][15:0][4:0]  position_group_end;
  logic [1:0][15:0][4:0]  position_last_end;
  logic [1:0][15:0][23:0] position_length;
  logic [1:0][15:0]       position_length_big;

  // Record being taken
  logic                   input_open;
  logic [20:0]            input_beats;
  logic                   input_beats_over;
  logic [24:0]            input_target;
  logic                   input_big;
  logic [21:0]            input_cycles;
  logic                   input_bad;

  // Records awaiting their RECORD token
  logic [1:0]             closed_count;
  logic [1:0]             closed_length_error;
  logic [1:0]             closed_bad;
  logic [1:0]             closed_short;
  logic [1:0][21:0]       closed_cycles;

  // Walk state
  logic [1:0]             mode;
  logic [4:0]             cursor;
  logic [4:0]             cursor_data;
  logic [4:0]             cursor_terminator;
  logic [31:0]            cursor_select;
  logic [31:0]            cursor_select_length;
  logic [7:0]             level_valid;
  logic [7:0][23:0]       level_remaining;
  logic [7:0][3:0]        level_kind;
  logic [7:0]             level_upper_zero;
  logic                   value_pending;
  logic                   value_emit;
  logic                   wait_match;
  logic                   key_seen;
  logic                   match_hit_held;
  logic [7:0]             match_index_held;
  logic [63:0]            match_desc_held;
  logic                   duplicate_held;
  logic [255:0]           seen;
  logic                   seen_set;
  logic [1:0]             feature_state;
  logic                   key_first_pending;
  logic [23:0]            key_total;
  logic                   end_pending;
  logic                   run_active;

  // Errors found one cycle late
  logic                   defer_parse;
  logic                   defer_overrun;
  logic                   defer_depth;
  logic                   defer_duplicate;
  logic                   defer_varint;
  logic                   defer_any;

  // Push checks finished a cycle late
  logic                   check_push;
  logic                   check_duplicate;
  logic                   check_deep;
  logic                   check_big;
  logic [23:0]            check_length;
  logic [23:0]            check_parent;
  logic                   check_overrun;

  // Record results
  logic                   flag_varint;
  logic                   flag_depth;
  logic                   flag_overrun;
  logic                   flag_parse;
  logic                   flag_duplicate;
  logic [23:0]            payload_length;
  logic                   payload_big;
  logic [8:0]             matched_count;
  logic [8:0]             unmatched_count;
  logic [21:0]            value_cycles;
  logic                   matched_step;
  logic                   unmatched_step;
  logic                   value_step;

  // Shared token and key word
  logic [127:0]           out_data;

  // Take beats into the window
  logic        window_room;
  logic [1:0]  count_after_shift;
  logic        beat_cut;
  logic [1:0]  beat_closes;
  logic        beat_fire;
  logic        beat_write;
  logic [24:0] start_target;
  logic        start_big;
  logic [24:0] beat_position;
  logic [24:0] end_target;
  logic        end_mismatch;
  logic [21:0] end_cycles;
  logic        end_bad;
  logic        end_short;
  logic        push_cut;
  logic        push_end;
  logic [21:0] cycles_next;

  // Accept a beat when there is room
  assign window_room = (count_after_shift != 2'd3);
  assign beat_cut = beat_start & input_open;
  assign beat_closes = {1'b0, beat_end} + {1'b0, beat_cut};
  assign beat_ready = ~core_reset & window_room & (beat_closes <= 2'd2 - closed_count) & (~beat_start | input_open | enable);
  assign beat_fire = beat_valid & beat_ready;
  assign beat_write = beat_fire & (beat_start | input_open);

  // Check the record's extent
  assign start_target = {1'b0, beat_data[23:0]} + 25'd15;
  assign start_big = |beat_data[63:24];
  assign beat_position = {beat_start ? 21'd0 : input_beats, beat_last};
  assign end_target = beat_start ? start_target : input_target;
  assign end_mismatch = (beat_position != end_target) | (beat_start ? start_big : (input_big | input_beats_over));
  assign cycles_next = (input_cycles == 22'h3FFFFF) ? input_cycles : input_cycles + 22'd1;
  assign end_cycles = beat_start ? 22'd1 : cycles_next;
  assign end_bad = beat_bad | (~beat_start & input_bad);
  assign end_short = beat_start & (beat_last < 4'd7);
  assign push_cut = beat_write & beat_cut;
  assign push_end = beat_write & beat_end;

  // Track the open record
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_open <= 1'b0;
    end else if (beat_write) begin
      input_open <= ~beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write & beat_start) begin
      input_beats <= 21'd1;
      input_beats_over <= 1'b0;
      input_target <= start_target;
      input_big <= start_big;
      input_bad <= beat_bad;
    end else if (beat_write) begin
      input_beats <= input_beats + 21'd1;
      input_beats_over <= input_beats_over | (&input_beats);
      input_bad <= input_bad | beat_bad;
    end
  end

  // Count record cycles
  always_ff @(posedge clk) begin
    if (beat_write & beat_start) begin
      input_cycles <= 22'd1;
    end else begin
      input_cycles <= cycles_next;
    end
  end

  // Queue closed records
  logic             record_issue;
  logic [1:0]       closed_count_next;
  logic [1:0]       closed_length_error_next;
  logic [1:0]       closed_bad_next;
  logic [1:0]       closed_short_next;
  logic [1:0][21:0] closed_cycles_next;

  always_comb begin
    closed_count_next = closed_count;
    closed_length_error_next = closed_length_error;
    closed_bad_next = closed_bad;
    closed_short_next = closed_short;
    closed_cycles_next = closed_cycles;

    // Retire the head
    if (record_issue) begin
      closed_count_next = closed_count - 2'd1;
      closed_length_error_next[0] = closed_length_error[1];
      closed_bad_next[0] = closed_bad[1];
      closed_short_next[0] = closed_short[1];
      closed_cycles_next[0] = closed_cycles[1];
    end

    // Append a cut record
    if (push_cut) begin
      closed_length_error_next[closed_count_next[0]] = 1'b1;
      closed_bad_next[closed_count_next[0]] = input_bad;
      closed_short_next[closed_count_next[0]] = 1'b0;
      closed_cycles_next[closed_count_next[0]] = input_cycles;
      closed_count_next = closed_count_next + 2'd1;
    end

    // Append an ended record
    if (push_end) begin
      closed_length_error_next[closed_count_next[0]] = end_mismatch;
      closed_bad_next[closed_count_next[0]] = end_bad;
      closed_short_next[closed_count_next[0]] = end_short;
      closed_cycles_next[closed_count_next[0]] = end_cycles;
      closed_count_next = closed_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      closed_count <= 2'd0;
    end else begin
      closed_count <= closed_count_next;
    end
  end

  always_ff @(posedge clk) begin
    closed_length_error <= closed_length_error_next;
    closed_bad <= closed_bad_next;
    closed_short <= closed_short_next;
    closed_cycles <= closed_cycles_next;
  end

  // Decode the newest slot
  logic [1:0]        tail_slot;
  logic [15:0]       tail_terminators;
  logic [31:0]       decode_terminators;
  logic [19:1]       decode_zero;
  logic [20:0][3:0]  scan_length;
  logic [15:0][3:0]  follow_length;
  logic [15:0][3:0]  new_header;
  logic [15:0]       new_length_bad;
  logic [15:0]       new_high_zero;
  logic [15:0][4:0]  new_group_end;
  logic [15:0][4:0]  new_last_end;
  logic [255:0]      decode_bytes;
  logic [20:0][24:0] length_at;
  logic [15:0][23:0] new_length;
  logic [15:0]       new_length_big;

  // Pair it with the incoming beat
  // The tail's terminators come from a register loaded with each beat, as the slot
  // select would slow the varint decode. The newest beat is always the tail.
  assign tail_slot = window_count - 2'd1;
  for (genvar i = 0; i < 16; i++) begin : g_terminator
    assign decode_terminators[i] = tail_terminators[i];
    assign decode_terminators[i + 16] = ~beat_data[8 * i + 7];
  end

  // Find zero field bits
  for (genvar i = 1; i < 16; i++) begin : g_zero_tail
    assign decode_zero[i] = (window_data[tail_slot][8 * i +: 7] == 7'd0);
  end

  for (genvar i = 16; i < 20; i++) begin : g_zero_beat
    assign decode_zero[i] = (beat_data[8 * (i - 16) +: 7] == 7'd0);
  end

  // Find varint lengths
  for (genvar p = 0; p < 21; p++) begin : g_scan
    assign scan_length[p] = first_length(decode_terminators[p +: 10]);
  end

  // Add the varint behind a tag
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      follow_length[p] = 4'd0;
      for (int k = 1; k < 6; k++) begin
        if (scan_length[p] == 4'(k)) begin
          follow_length[p] = scan_length[p + k];
        end
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_header
    assign new_header[p] = scan_length[p] + follow_length[p];
    assign new_length_bad[p] = (follow_length[p] == 4'd0);
    assign new_high_zero[p] = ((scan_length[p] <= 4'd1) | decode_zero[p + 1])
                            & ((scan_length[p] <= 4'd2) | decode_zero[p + 2])
                            & ((scan_length[p] <= 4'd3) | decode_zero[p + 3])
                            & ((scan_length[p] <= 4'd4) | decode_zero[p + 4]);
  end

  // Read the length behind each tag
  // The length is decoded here so that a push reads it from a register at the cursor.
  assign decode_bytes = {beat_data, window_data[tail_slot]};

  for (genvar q = 0; q < 21; q++) begin : g_length_at
    assign length_at[q] = length_read(decode_bytes[8 * q +: 80]);
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      new_length[p] = 24'd0;
      new_length_big[p] = 1'b0;
      for (int k = 1; k < 6; k++) begin
        if (scan_length[p] == 4'(k)) begin
          new_length[p] = length_at[p + k][23:0];
          new_length_big[p] = length_at[p + k][24];
        end
      end
    end
  end

  // Find where LANES varints end
  for (genvar p = 0; p < 16; p++) begin : g_group
    assign new_group_end[p] = group_end(decode_terminators[p +: 16]);
    assign new_last_end[p] = last_end(decode_terminators[p +: 16]);
  end

  // Read the stack top
  logic [7:0]       level_top;
  logic [7:0]       level_upper_one;
  logic [7:0]       level_short;
  logic [7:0][18:0] level_upper_less;
  logic [7:0][4:0]  level_limit;
  logic [18:0]      top_upper_less;
  logic [23:0]      top_remaining;
  logic [3:0]       top_kind;
  logic             top_zero;
  logic             top_short;
  logic [4:0]       limit;
  logic [15:0]      limit_mask;
  logic [3:0]   select_varint;
  logic [3:0]   select_header;
  logic         select_length_bad;
  logic         select_high_zero;
  logic [4:0]   select_group_end;
  logic [4:0]   select_last_end;
  logic [23:0]  select_length;
  logic         select_length_big;
  logic [7:0]   tag_byte;

  // Find the innermost level
  assign level_top = level_valid & ~{1'b0, level_valid[7:1]};

  // Precompute per-level compares
  for (genvar k = 0; k < 8; k++) begin : g_level
    assign level_upper_one[k] = (level_remaining[k][23:5] == 19'd1);
    assign level_short[k] = level_upper_zero[k] & (level_remaining[k][4:0] <= 5'd16);
    assign level_limit[k] = level_short[k] ? level_remaining[k][4:0] : 5'd16;
    assign level_upper_less[k] = level_remaining[k][23:5] - 19'd1;
  end

  always_comb begin
    top_remaining = 24'd0;
    top_kind = 4'd0;
    limit = 5'd0;
    top_short = 1'b0;
    top_upper_less = 19'd0;
    for (int k = 0; k < 8; k++) begin
      top_remaining = top_remaining | ({24{level_top[k]}} & level_remaining[k]);
      top_kind = top_kind | ({4{level_top[k]}} & level_kind[k]);
      limit = limit | ({5{level_top[k]}} & level_limit[k]);
      top_short = top_short | (level_top[k] & level_short[k]);
      top_upper_less = top_upper_less | ({19{level_top[k]}} & level_upper_less[k]);
    end
  end

  // Limit a run
  assign top_zero = (limit == 5'd0);

  for (genvar j = 0; j < 16; j++) begin : g_limit
    assign limit_mask[j] = (5'(j) < limit);
  end

  // Select the decode at the cursor
  // The one-hot cursor copies keep the select's fanout off the binary cursor, and
  // the length has a copy of its own.
  always_comb begin
    select_varint = 4'd0;
    select_header = 4'd0;
    select_length_bad = 1'b0;
    select_high_zero = 1'b0;
    select_group_end = 5'd0;
    select_last_end = 5'd0;
    select_length = 24'd0;
    select_length_big = 1'b0;
    tag_byte = 8'd0;
    for (int p = 0; p < 32; p++) begin
      select_varint = select_varint | ({4{cursor_select[p]}} & position_varint[p / 16][p % 16]);
      select_header = select_header | ({4{cursor_select[p]}} & position_header[p / 16][p % 16]);
      select_length_bad = select_length_bad | (cursor_select[p] & position_length_bad[p / 16][p % 16]);
      select_high_zero = select_high_zero | (cursor_select[p] & position_high_zero[p / 16][p % 16]);
      select_group_end = select_group_end | ({5{cursor_select[p]}} & position_group_end[p / 16][p % 16]);
      select_last_end = select_last_end | ({5{cursor_select[p]}} & position_last_end[p / 16][p % 16]);
      select_length = select_length | ({24{cursor_select_length[p]}} & position_length[p / 16][p % 16]);
      select_length_big = select_length_big | (cursor_select_length[p] & position_length_big[p / 16][p % 16]);
      tag_byte = tag_byte | ({8{cursor_select[p]}} & window_data[p / 16][8 * (p % 16) +: 8]);
    end
  end

  // Align 16 bytes at the cursor
  logic [247:0] align_slot;
  logic [183:0] align_eight;
  logic [151:0] align_four;
  logic [135:0] align_two;
  logic [127:0] aligned;
  logic [15:0]  aligned_terminators;
  logic [127:0] byte_mask;

  // Shift by the largest step first, so the low cursor bits drive the narrowest stages.
  // The data shifter has its own cursor copy, as its fanout would slow the walk.
  assign align_slot = cursor_data[4] ? {window_data[2][119:0], window_data[1]} : {window_data[1][119:0], window_data[0]};
  assign align_eight = cursor_data[3] ? align_slot[247:64] : align_slot[183:0];
  assign align_four = cursor_data[2] ? align_eight[183:32] : align_eight[151:0];
  assign align_two = cursor_data[1] ? align_four[151:16] : align_four[135:0];
  assign aligned = cursor_data[0] ? align_two[135:8] : align_two[127:0];

  for (genvar j = 0; j < 16; j++) begin : g_byte_mask
    assign byte_mask[8 * j +: 8] = {8{limit_mask[j]}};
  end

  // Align the terminators apart from the data
  logic [2:0][15:0] window_terminators;
  logic [30:0]      terminator_slot;
  logic [22:0]      terminator_eight;
  logic [18:0]      terminator_four;
  logic [16:0]      terminator_two;

  for (genvar k = 0; k < 3; k++) begin : g_window_terminator
    for (genvar j = 0; j < 16; j++) begin : g_byte
      assign window_terminators[k][j] = ~window_data[k][8 * j + 7];
    end
  end

  assign terminator_slot = cursor_terminator[4] ? {window_terminators[2][14:0], window_terminators[1]} : {window_terminators[1][14:0], window_terminators[0]};
  assign terminator_eight = cursor_terminator[3] ? terminator_slot[30:8] : terminator_slot[22:0];
  assign terminator_four = cursor_terminator[2] ? terminator_eight[22:4] : terminator_eight[18:0];
  assign terminator_two = cursor_terminator[1] ? terminator_four[18:2] : terminator_four[16:0];
  assign aligned_terminators = cursor_terminator[0] ? terminator_two[16:1] : terminator_two[15:0];

  // Decode the tag and length
  logic [2:0]   wire_type;
  logic [3:0]   field_low;
  logic         field_zero;
  logic         field_one;
  logic         field_two;
  logic         field_three;
  logic         wire_varint;
  logic         wire_fixed64;
  logic         wire_length;
  logic         wire_fixed32;
  logic         wire_bad;
  logic [23:0]  length_value;
  logic         length_big;
  logic [5:0]   parent_low;
  logic [23:0]  parent_after;

  // Classify the tag byte
  assign wire_type = tag_byte[2:0];
  assign field_low = tag_byte[6:3];
  assign field_zero = select_high_zero & (field_low == 4'd0);
  assign field_one = select_high_zero & (field_low == 4'd1);
  assign field_two = select_high_zero & (field_low == 4'd2);
  assign field_three = select_high_zero & (field_low == 4'd3);
  assign wire_varint = (wire_type == 3'd0);
  assign wire_fixed64 = (wire_type == 3'd1);
  assign wire_length = (wire_type == 3'd2);
  assign wire_fixed32 = (wire_type == 3'd5);
  assign wire_bad = ~wire_varint & ~wire_fixed64 & ~wire_length & ~wire_fixed32;

  // Take the length decoded for the cursor
  assign length_value = select_length;
  assign length_big = select_length_big;

  // Check for an overrun
  assign parent_low = {1'b0, top_remaining[4:0]} - {2'b00, select_header};
  assign parent_after = {parent_low[5] ? top_upper_less : top_remaining[23:5], parent_low[4:0]};

  // Check the field header
  logic       tag_missing;
  logic       tag_cross;
  logic       tag_long;
  logic       tag_overlong;
  logic       tag_good;
  logic       field_good;
  logic [4:0] follow_need;
  logic       follow_cross;
  logic [4:0] fixed_need;
  logic       fixed_cross;
  logic       header_varint_error;
  logic       header_parse_error;
  logic [4:0] header_step;

  // A tag that meets the innermost end is a parse error, as in the model.
  assign tag_missing = (select_varint == 4'd0);
  assign tag_cross = tag_missing ? (limit < 5'd10) : ({1'b0, select_varint} > limit);

  // Tags of six bytes or more are treated as malformed varints.
  assign tag_long = ~tag_missing & (select_varint > 4'd5);

  // Flag a tag whose first five bytes continue
  // This is a VARINT error whenever those five bytes lie inside the level, even
  // when the rest of the tag crosses the level's end.
  assign tag_overlong = (tag_missing | tag_long) & (limit >= 5'd5);
  assign tag_good = ~tag_cross & ~tag_missing & ~tag_long;
  assign field_good = tag_good & ~wire_bad & ~field_zero;

  // Check the value behind the tag
  assign follow_need = select_length_bad ? {1'b0, select_varint} + 5'd10 : {1'b0, select_header};
  assign follow_cross = (follow_need > limit);
  assign fixed_need = {1'b0, select_varint} + (wire_fixed64 ? 5'd8 : 5'd4);
  assign fixed_cross = (fixed_need > limit);

  assign header_varint_error = tag_overlong
                             | (field_good & wire_varint & (select_length_bad | follow_cross))
                             | (field_good & wire_length & select_length_bad & ~follow_cross);
  assign header_parse_error = (tag_cross & ~tag_overlong)
                            | (tag_good & (wire_bad | field_zero))
                            | (field_good & wire_length & follow_cross)
                            | (field_good & (wire_fixed64 | wire_fixed32) & fixed_cross);

  // Size the header step at every position
  // The step needs no limit, so it is found for all 32 positions from registers
  // and the cursor selects a finished result, which keeps the wire-type decode
  // out of the walk loop ahead of the stack subtract.
  logic [31:0][4:0] position_header_step;

  for (genvar p = 0; p < 32; p++) begin : g_header_step
    logic [2:0] wire_here;
    logic [3:0] varint_here;

    assign wire_here = window_data[p / 16][8 * (p % 16) +: 3];
    assign varint_here = position_varint[p / 16][p % 16];
    assign position_header_step[p] = ((wire_here == 3'd0) | (wire_here == 3'd2)) ? {1'b0, position_header[p / 16][p % 16]}
                                   : ((wire_here == 3'd1) ? {1'b0, varint_here} + 5'd8 : {1'b0, varint_here});
  end

  always_comb begin
    header_step = 5'd0;
    for (int p = 0; p < 32; p++) begin
      header_step = header_step | ({5{cursor_select_length[p]}} & position_header_step[p]);
    end
  end

  // Size the packed varint group
  logic              limit_terminator;
  logic [4:0]        aligned_last_end;
  logic              group_fits;
  logic [4:0]        packed_step;
  logic              packed_error;
  logic              long_varint;
  logic [16:0][3:0]  aligned_count;
  logic [2:0]        group_size;
  logic [2:0]        packed_count;
  logic [LANES*4-1:0] group_starts;

  // Size the group
  assign group_fits = (select_group_end != 5'd0) & (select_group_end <= limit);
  assign aligned_last_end = select_last_end;
  assign packed_step = group_fits ? select_group_end : (top_short ? limit : aligned_last_end);

  // Require a varint end at the run's end
  assign limit_terminator = aligned_terminators[4'(limit - 5'd1)];
  assign packed_error = ~top_zero & (tag_missing | (top_short & ~limit_terminator));

  // Flag an overlong varint
  always_comb begin
    long_varint = 1'b0;
    for (int j = 0; j < 6; j++) begin
      long_varint = long_varint | (~|aligned_terminators[j +: 10] & (packed_step > 5'(j + 10)));
    end
  end

  // Find lane starts
  assign aligned_count = prefix_count_short(aligned_terminators);
  assign group_size = aligned_count[limit][2:0];
  assign packed_count = group_fits ? 3'(LANES) : group_size;

  assign group_starts[3:0] = 4'd0;
  for (genvar lane = 1; lane < LANES; lane++) begin : g_start
    logic [14:0] start_hit;
    for (genvar j = 0; j < 15; j++) begin : g_start_hit
      assign start_hit[j] = (aligned_count[j + 1] == 4'(lane));
    end
    assign group_starts[4 * lane +: 4] = start_edge(start_hit);
  end

  // Choose this cycle's operation
  logic       kind_message;
  logic       op_value;
  logic       op_packed;
  logic       op_run;
  logic       op_header;
  logic [4:0] step;

  assign kind_message = (top_kind <= KIND_LIST_INT);
  assign op_value = value_pending;
  assign op_packed = ~value_pending & (top_kind == KIND_RUN_INT);
  assign op_run = ~value_pending & ~kind_message & (top_kind != KIND_RUN_INT);
  assign op_header = ~value_pending & kind_message & ~top_zero;

  // Choose the step
  assign step = ({5{op_value}} & 5'd4)
              | ({5{op_run}} & limit)
              | ({5{op_packed}} & packed_step)
              | ({5{op_header}} & header_step);

  // Interpret the field
  logic       in_payload;
  logic       in_features;
  logic       in_entry;
  logic       in_feature;
  logic       in_list_float;
  logic       in_list_int;
  logic       push;
  logic       push_features;
  logic       push_entry;
  logic       push_key;
  logic       feature_header;
  logic       list_header;
  logic       packed_float;
  logic       unpacked_float;
  logic       packed_int;
  logic       unpacked_int;
  logic       list_same;
  logic       list_begin;
  logic       list_mismatch;
  logic       list_walk;
  logic [3:0] push_kind;

  assign in_payload = (top_kind == KIND_PAYLOAD);
  assign in_features = (top_kind == KIND_FEATURES);
  assign in_entry = (top_kind == KIND_ENTRY);
  assign in_feature = (top_kind == KIND_FEATURE);
  assign in_list_float = (top_kind == KIND_LIST_FLOAT);
  assign in_list_int = (top_kind == KIND_LIST_INT);

  // Classify fields
  assign push = op_header & wire_length;
  assign push_features = in_payload & field_one & wire_length;
  assign push_entry = in_features & field_one & wire_length;
  assign push_key = in_entry & field_one & wire_length;
  assign feature_header = in_entry & field_two & wire_length;
  assign list_header = op_header & in_feature & (field_one | field_two | field_three) & wire_length;
  assign packed_float = in_list_float & field_one & wire_length;
  assign unpacked_float = in_list_float & field_one & wire_fixed32;
  assign packed_int = in_list_int & field_one & wire_length;
  assign unpacked_int = in_list_int & field_one & wire_varint;

  // Decide the Feature's list kind
  assign list_same = (field_two & ~match_desc_held[1]) | (field_three & match_desc_held[1]);
  assign list_begin = list_header & (feature_state == STATE_NONE) & list_same;
  assign list_mismatch = list_header & (feature_state == STATE_NONE) & ~list_same;
  assign list_walk = list_header & (feature_state != STATE_MISMATCH) & list_same;

  always_comb begin
    push_kind = KIND_SKIP;
    if (push_features) begin
      push_kind = KIND_FEATURES;
    end else if (push_entry) begin
      push_kind = KIND_ENTRY;
    end else if (push_key) begin
      push_kind = KIND_KEY;
    end else if (feature_header & key_seen & match_hit_held) begin
      push_kind = KIND_FEATURE;
    end else if (list_walk) begin
      push_kind = field_two ? KIND_LIST_FLOAT : KIND_LIST_INT;
    end else if (packed_float) begin
      push_kind = KIND_RUN_FLOAT;
    end else if (packed_int) begin
      push_kind = KIND_RUN_INT;
    end
  end

  // Decide, check and pop
  logic       out_free;
  logic       length_stop;
  logic       walk_ready;
  logic       op_varint_error;
  logic       op_parse_error;
  logic       walk_error;
  logic       op_go;
  logic [7:0] level_hit;
  logic [7:0] popped;
  logic [7:0][23:0] level_less;
  logic [7:0]       level_less_zero;
  logic [7:0] push_here;
  logic       feature_end;
  logic       payload_end;
  logic       run_end;
  logic [4:0] cursor_sum;
  logic       walk_shift;
  logic       drain_shift;
  logic       drain_done;
  logic       window_shift;
  logic       record_start;
  logic       end_issue;

  assign out_free = ~tok_valid | tok_ready;
  assign length_stop = (closed_count != 2'd0) & closed_length_error[0];
  assign defer_any = defer_parse | defer_overrun | defer_depth | defer_duplicate | defer_varint;

  // Walk one operation
  assign walk_ready = (mode == MODE_WALK) & ~defer_any & ~length_stop & decode_done[cursor[4]] & ~wait_match & ~end_pending & out_free;
  assign op_varint_error = (op_header & header_varint_error) | (op_packed & packed_error);
  assign op_parse_error = op_header & header_parse_error;
  assign walk_error = walk_ready & (op_varint_error | op_parse_error);
  assign op_go = walk_ready & ~op_varint_error & ~op_parse_error;

  // Pop every level that ends at the new position. No operation takes more than the
  // innermost level holds and no level holds more than its parent, so these levels are
  // always the innermost ones. A push that overruns its parent blocks the next operation.
  for (genvar k = 0; k < 8; k++) begin : g_pop
    assign level_hit[k] = level_valid[k] & level_upper_zero[k] & (level_remaining[k][4:0] == step);
  end

  assign popped = level_hit & {8{~push}};

  // Subtract the step
  for (genvar k = 0; k < 8; k++) begin : g_less
    logic [5:0] low_less;
    assign low_less = {1'b0, level_remaining[k][4:0]} - {1'b0, step};
    assign level_less[k] = {low_less[5] ? level_upper_less[k] : level_remaining[k][23:5], low_less[4:0]};
    assign level_less_zero[k] = low_less[5] ? level_upper_one[k] : level_upper_zero[k];
  end
  assign push_here = {level_top[6:0], 1'b0} & {8{push}};
  assign feature_end = popped[3] & (level_kind[3] == KIND_FEATURE) & (feature_state == STATE_MATCH);
  assign payload_end = popped[0];
  assign run_end = |(popped & level_top);

  // Advance the cursor within slots 0 and 1. Move the window past slot 0 in the cycle
  // after the cursor leaves it, so the shift comes from a register and not from the loop.
  assign cursor_sum = {1'b0, cursor[3:0]} + step;
  assign walk_shift = (mode == MODE_WALK) & cursor[4];
  assign drain_shift = (mode == MODE_DRAIN) & (window_count != 2'd0) & ~window_start[0];
  assign drain_done = (mode == MODE_DRAIN) & (closed_count != 2'd0) & ((window_count == 2'd0) | window_start[0]);
  assign window_shift = walk_shift | drain_shift;

  // Start, close and end tokens
  assign record_waiting = (mode == MODE_IDLE) & (window_count != 2'd0) & window_start[0];
  assign record_start = record_waiting & enable;
  assign record_issue = (mode == MODE_FINISH) & frame_valid & ~end_pending & ~wait_match & ~unmatched_step & out_free;
  assign end_issue = end_pending & out_free;
  assign frame_ack = record_issue;

  // Update the window
  logic [2:0] write_here;
  logic [1:0] slot_load_beat;
  logic [2:0] slot_enable;
  logic [3:0] end_padded;
  logic       tail_done;
  logic       decode_write;
  logic       load_low;
  logic       write_low;
  logic       write_high;

  assign count_after_shift = window_count - {1'b0, window_shift};

  for (genvar k = 0; k < 3; k++) begin : g_write
    assign write_here[k] = beat_write & (count_after_shift == 2'(k));
  end

  // Choose each slot's data without the shift, so the shift only reaches enables.
  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign slot_enable[k] = window_shift | (beat_write & (window_count == 2'(k)));
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot_load
    assign slot_load_beat[k] = beat_write & ((window_count == 2'(k)) | (window_count == 2'(k + 1)));
  end

  always_ff @(posedge clk) begin
    if (slot_enable[0]) begin
      window_data[0] <= slot_load_beat[0] ? beat_data : window_data[1];
    end
    if (slot_enable[1]) begin
      window_data[1] <= slot_load_beat[1] ? beat_data : window_data[2];
    end
    if (slot_enable[2]) begin
      window_data[2] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_count <= 2'd0;
      window_start <= 3'd0;
      window_end <= 3'd0;
    end else begin
      window_count <= count_after_shift + {1'b0, beat_write};
      for (int k = 0; k < 3; k++) begin
        if (write_here[k]) begin
          window_start[k] <= beat_start;
          window_end[k] <= beat_end;
        end else if (window_shift) begin
          window_start[k] <= (k < 2) ? window_start[(k + 1) % 3] : 1'b0;
          window_end[k] <= (k < 2) ? window_end[(k + 1) % 3] : 1'b0;
        end
      end

      // Mark the record started
      if (record_start) begin
        window_start[0] <= 1'b0;
      end
    end
  end

  // Keep the newest beat's terminators
  always_ff @(posedge clk) begin
    if (beat_write) begin
      for (int i = 0; i < 16; i++) begin
        tail_terminators[i] <= ~beat_data[8 * i + 7];
      end
    end
  end

  // Decode the newest slot
  assign end_padded = {1'b0, window_end};
  assign tail_done = (tail_slot == 2'd0) ? decode_done[0] : ((tail_slot == 2'd1) & decode_done[1]);
  assign decode_write = (window_count != 2'd0) & ~tail_done & (beat_write | end_padded[tail_slot]);
  // Choose slot 0's decode without the shift, so the shift only reaches enables.
  assign load_low = decode_write & ~tail_slot[1];
  assign write_low = (decode_write & (tail_slot == 2'd0) & ~window_shift) | window_shift;
  assign write_high = decode_write & (((tail_slot == 2'd1) & ~window_shift) | ((tail_slot == 2'd2) & window_shift));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_done <= 2'd0;
    end else begin
      decode_done[0] <= (decode_write & (window_shift ? (tail_slot == 2'd1) : (tail_slot == 2'd0))) | (window_shift ? decode_done[1] : decode_done[0]);
      decode_done[1] <= write_high | (~window_shift & decode_done[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_low) begin
      position_varint[0] <= load_low ? scan_length[15:0] : position_varint[1];
      position_header[0] <= load_low ? new_header : position_header[1];
      position_length_bad[0] <= load_low ? new_length_bad : position_length_bad[1];
      position_high_zero[0] <= load_low ? new_high_zero : position_high_zero[1];
      position_group_end[0] <= load_low ? new_group_end : position_group_end[1];
      position_last_end[0] <= load_low ? new_last_end : position_last_end[1];
      position_length[0] <= load_low ? new_length : position_length[1];
      position_length_big[0] <= load_low ? new_length_big : position_length_big[1];
    end
    if (write_high) begin
      position_varint[1] <= scan_length[15:0];
      position_header[1] <= new_header;
      position_length_bad[1] <= new_length_bad;
      position_high_zero[1] <= new_high_zero;
      position_group_end[1] <= new_group_end;
      position_last_end[1] <= new_last_end;
      position_length[1] <= new_length;
      position_length_big[1] <= new_length_big;
    end
  end

  // Update the walk
  // Step through the modes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode <= MODE_IDLE;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (record_start) begin
            mode <= (|window_data[0][63:24]) ? MODE_DRAIN : MODE_WALK;
          end
        end
        MODE_WALK: begin
          if (defer_any | length_stop | walk_error | (op_go & payload_end)) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (drain_done) begin
            mode <= MODE_FINISH;
          end
        end
        MODE_FINISH: begin
          if (record_issue) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  // Open the payload level
  always_ff @(posedge clk) begin
    if (core_reset) begin
      level_valid <= 8'd0;
    end else if (record_start) begin
      level_valid <= 8'd1;
    end else if (op_go) begin
      level_valid <= (level_valid & ~popped) | push_here;
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      level_remaining[0] <= window_data[0][23:0];
      level_upper_zero[0] <= (window_data[0][23:5] == 19'd0);
      level_kind[0] <= KIND_PAYLOAD;
      payload_length <= window_data[0][23:0];
      payload_big <= |window_data[0][63:24];
    end else if (op_go) begin
      for (int k = 0; k < 8; k++) begin
        if (push_here[k]) begin
          level_remaining[k] <= length_value;
          level_upper_zero[k] <= (length_value[23:5] == 19'd0);
          level_kind[k] <= push_kind;
        end else begin
          level_remaining[k] <= level_less[k];
          level_upper_zero[k] <= level_less_zero[k];
        end
      end
    end
  end

  // Move the cursor
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cursor <= 5'd0;
      cursor_select <= 32'd0;
    end else if (record_start) begin
      cursor <= 5'd12;
      cursor_select <= 32'd1 << 12;
    end else if (op_go) begin
      cursor <= cursor_sum;
      cursor_select <= 32'd1 << cursor_sum;
    end else if (walk_shift) begin
      cursor <= {1'b0, cursor[3:0]};
      cursor_select <= {16'd0, cursor_select[31:16]};
    end
  end

  // Copy the cursor for the shifters
  // Synthesis merges equal flop bits, so each copy differs from the cursor in its
  // reset. The copies are read only while walking, which starts at record_start.
  always_ff @(posedge clk) begin
    if (record_start) begin
      cursor_data <= 5'd12;
    end else if (op_go) begin
      cursor_data <= cursor_sum;
    end else if (walk_shift) begin
      cursor_data <= {1'b0, cursor[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      cursor_select_length <= 32'd1 << 12;
    end else if (op_go) begin
      cursor_select_length <= 32'd1 << cursor_sum;
    end else if (walk_shift) begin
      cursor_select_length <= {16'd0, cursor_select_length[31:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cursor_terminator <= 5'd31;
    end else if (record_start) begin
      cursor_terminator <= 5'd12;
    end else if (op_go) begin
      cursor_terminator <= cursor_sum;
    end else if (walk_shift) begin
      cursor_terminator <= {1'b0, cursor[3:0]};
    end
  end

  // Remember a pending fixed32
  always_ff @(posedge clk) begin
    if (core_reset) begin
      value_pending <= 1'b0;
    end else if (record_start) begin
      value_pending <= 1'b0;
    end else if (op_go) begin
      value_pending <= op_header & wire_fixed32;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      value_emit <= 1'b0;
    end else if (op_go & op_header) begin
      value_emit <= unpacked_float;
    end
  end

  // Wait for the matcher
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_match <= 1'b0;
    end else if (match_valid) begin
      wait_match <= 1'b0;
    end else if (op_go & op_run & (top_kind == KIND_KEY) & top_short) begin
      wait_match <= 1'b1;
    end
  end

  // Hold the key's result
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_seen <= 1'b0;
    end else if (match_valid) begin
      key_seen <= 1'b1;
    end else if (record_start | (op_go & push & push_entry)) begin
      key_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      match_hit_held <= 1'b0;
    end else if (match_valid) begin
      match_hit_held <= match_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      match_index_held <= match_index;
      match_desc_held <= match_desc;
    end
  end

  // Track duplicate starts
  always_ff @(posedge clk) begin
    if (core_reset | record_start) begin
      duplicate_held <= 1'b0;
    end else if (match_valid) begin
      duplicate_held <= seen[match_index];
    end else if (op_go & list_begin) begin
      duplicate_held <= 1'b1;
    end
  end

  // Set the seen bit a cycle after BEGIN, which is safe because the next key's result comes several cycles later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seen_set <= 1'b0;
    end else begin
      seen_set <= op_go & list_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | record_start) begin
      seen <= 256'd0;
    end else if (seen_set) begin
      seen[match_index_held] <= 1'b1;
    end
  end

  // Track the Feature's list kind
  always_ff @(posedge clk) begin
    if (core_reset | (op_go & push & feature_header)) begin
      feature_state <= STATE_NONE;
    end else if (op_go & list_begin) begin
      feature_state <= STATE_MATCH;
    end else if (op_go & list_mismatch) begin
      feature_state <= STATE_MISMATCH;
    end
  end

  // Close a walked Feature
  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_pending <= 1'b0;
    end else if (op_go & feature_end) begin
      end_pending <= 1'b1;
    end else if (end_issue) begin
      end_pending <= 1'b0;
    end
  end

  // Note a key's first chunk
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_first_pending <= 1'b0;
    end else if (op_go & push & push_key) begin
      key_first_pending <= 1'b1;
    end else if (op_go & op_run & (top_kind == KIND_KEY)) begin
      key_first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_go & push & push_key) begin
      key_total <= length_value;
    end
  end

  // Register late errors in check order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      defer_parse <= 1'b0;
      check_push <= 1'b0;
      check_duplicate <= 1'b0;
      defer_varint <= 1'b0;
    end else begin
      defer_parse <= op_go & op_header & ((feature_header & ~key_seen) | (packed_float & (length_value[1:0] != 2'd0)));
      check_push <= op_go & push & ~(feature_header & ~key_seen) & ~(packed_float & (length_value[1:0] != 2'd0));
      check_duplicate <= op_go & list_begin & duplicate_held;
      defer_varint <= op_go & op_packed & long_varint;
    end
  end

  // Hold the push's length against its parent
  always_ff @(posedge clk) begin
    check_deep <= level_valid[7];
    check_big <= length_big;
    check_length <= length_value;
    check_parent <= parent_after;
  end

  // Finish the push checks
  // The overrun compare runs in the cycle after the push, from registers, and its
  // results reach the walk in the same cycle as the other late errors.
  assign check_overrun = check_big | greater(check_length, check_parent);
  assign defer_overrun = check_push & check_overrun;
  assign defer_depth = check_push & ~check_overrun & check_deep;
  assign defer_duplicate = check_duplicate & ~check_overrun & ~check_deep;

  // Collect the walk's flags
  always_ff @(posedge clk) begin
    if (core_reset | record_start) begin
      flag_varint <= 1'b0;
      flag_depth <= 1'b0;
      flag_overrun <= 1'b0;
      flag_parse <= 1'b0;
      flag_duplicate <= 1'b0;
    end else begin
      flag_varint <= flag_varint | (walk_error & op_varint_error) | defer_varint;
      flag_depth <= flag_depth | defer_depth;
      flag_overrun <= flag_overrun | defer_overrun;
      flag_parse <= flag_parse | (walk_error & op_parse_error) | defer_parse;
      flag_duplicate <= flag_duplicate | defer_duplicate;
    end
  end

  // Count features and cycles
  logic matched_now;
  logic unmatched_now;
  logic run_chunk;
  logic unpacked_value;
  logic value_cycle;

  assign matched_now = op_go & list_begin;
  assign unmatched_now = (op_go & list_mismatch) | (match_valid & ~match_hit);
  assign run_chunk = op_go & ((op_run & (top_kind == KIND_RUN_FLOAT) & ~top_zero) | (op_packed & ~top_zero));
  assign unpacked_value = op_go & ((op_header & unpacked_int) | (op_value & value_emit));
  assign value_cycle = (mode == MODE_WALK) & (run_active | run_chunk | unpacked_value);

  // Add counts a cycle late
  always_ff @(posedge clk) begin
    if (core_reset) begin
      matched_step <= 1'b0;
      unmatched_step <= 1'b0;
      value_step <= 1'b0;
    end else begin
      matched_step <= matched_now;
      unmatched_step <= unmatched_now;
      value_step <= value_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | record_start) begin
      matched_count <= 9'd0;
      unmatched_count <= 9'd0;
      value_cycles <= 22'd0;
    end else begin
      if (matched_step & ~&matched_count) begin
        matched_count <= matched_count + 9'd1;
      end
      if (unmatched_step & ~&unmatched_count) begin
        unmatched_count <= unmatched_count + 9'd1;
      end
      if (value_step & ~&value_cycles) begin
        value_cycles <= value_cycles + 22'd1;
      end
    end
  end

  // Count run cycles
  always_ff @(posedge clk) begin
    if (core_reset | (mode != MODE_WALK)) begin
      run_active <= 1'b0;
    end else if (run_chunk) begin
      run_active <= ~run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      kind_mismatch_pulse <= 1'b0;
    end else begin
      kind_mismatch_pulse <= op_go & list_mismatch;
    end
  end

  // Build the summary
  logic         beat_flag;
  logic         length_flag;
  logic         framing_flag;
  logic         walk_kept;
  logic [9:0]   record_flags;
  logic         record_dropped;
  logic [23:0]  reported_length;
  logic [127:0] summary;

  // Report BEAT alone, else the framing flags, else the walk's flag
  assign beat_flag = frame_flags[3] | closed_bad[0];
  assign length_flag = frame_flags[2] | closed_length_error[0];
  assign framing_flag = frame_flags[0] | length_flag | frame_flags[1];
  assign walk_kept = ~beat_flag & ~framing_flag;
  assign record_flags[1] = frame_flags[0] & ~beat_flag;
  assign record_flags[2] = frame_flags[1] & ~length_flag & ~beat_flag;
  assign record_flags[3] = length_flag & ~beat_flag;
  assign record_flags[4] = beat_flag;
  assign record_flags[5] = flag_varint & walk_kept;
  assign record_flags[6] = flag_depth & walk_kept;
  assign record_flags[7] = flag_overrun & walk_kept;
  assign record_flags[8] = flag_parse & walk_kept;
  assign record_flags[9] = flag_duplicate & walk_kept;
  assign record_flags[0] = |record_flags[9:1];
  assign record_dropped = record_flags[0];
  assign reported_length = (payload_big | closed_short[0]) ? 24'd0 : payload_length;

  assign summary = {3'd0,
                    value_cycles,
                    closed_cycles[0],
                    record_dropped ? 9'd0 : unmatched_count,
                    record_dropped ? 9'd0 : matched_count,
                    11'd0,
                    reported_length,
                    12'd0,
                    6'd0,
                    record_flags};

  // Register the outputs
  logic             emit_begin;
  logic             emit_float;
  logic             emit_varint;
  logic             emit_key;
  logic             token_now;
  logic [2:0]       token_op;
  logic [2:0]       token_count;
  logic [LANES*4-1:0] token_start;

  assign emit_begin = op_header & list_begin;
  assign emit_float = (op_value & value_emit) | (op_run & (top_kind == KIND_RUN_FLOAT) & ~top_zero);
  assign emit_varint = (op_header & unpacked_int) | (op_packed & ~top_zero);
  assign emit_key = op_run & (top_kind == KIND_KEY);
  assign token_now = end_issue | record_issue | (op_go & (emit_begin | emit_float | emit_varint));

  // Build the token
  always_comb begin
    token_op = OP_BEGIN;
    token_count = 3'd0;
    token_start = '0;
    if (end_issue) begin
      token_op = OP_END;
    end else if (record_issue) begin
      token_op = OP_RECORD;
    end else if (emit_float) begin
      token_op = OP_FLOAT;
      token_count = op_value ? 3'd1 : limit[4:2];
    end else if (emit_varint) begin
      token_op = OP_VARINT;
      token_count = op_packed ? packed_count : 3'd1;
      token_start = op_packed ? group_starts : {{(LANES * 4 - 4){1'b0}}, select_varint};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tok_valid <= 1'b0;
    end else if (out_free) begin
      tok_valid <= token_now;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tok_op <= OP_BEGIN;
      tok_count <= 3'd0;
    end else if (out_free & token_now) begin
      tok_op <= token_op;
      tok_count <= token_count;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & token_now) begin
      tok_start <= token_start;
    end
  end

  // Load the output word
  always_ff @(posedge clk) begin
    if (record_issue) begin
      out_data <= summary;
    end else if (op_go) begin
      out_data <= aligned & byte_mask;
    end
  end

  // Pass the held result
  // It stays until the next key, which cannot start before the output register empties.
  assign tok_desc = match_desc_held;
  assign tok_index = match_index_held;

  // Send key chunks to the matcher
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= op_go & emit_key;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_first <= 1'b0;
      key_last <= 1'b0;
      key_count <= 5'd0;
    end else if (op_go & emit_key) begin
      key_first <= key_first_pending;
      key_last <= top_short;
      key_count <= limit;
    end
  end

  assign key_data = out_data;
  assign key_length = key_total;
  assign tok_data = out_data;
  assign tok_summary = out_data;

  // Report idle with the window empty, or holding a record that waits for the enable
  assign tokenizer_idle = (mode == MODE_IDLE) & ~tok_valid
                        & (((window_count == 2'd0) & ~input_open & (closed_count == 2'd0)) | (record_waiting & ~enable));

endmodule
