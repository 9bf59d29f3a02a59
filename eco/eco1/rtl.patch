--- a/rtl/rp_tokenizer.sv
+++ b/rtl/rp_tokenizer.sv
@@ -235,6 +235,9 @@
   logic [7:0][23:0]       level_remaining;
   logic [7:0][3:0]        level_kind;
   logic [7:0]             level_upper_zero;
+  logic [7:0]             level_clamped;
+  logic                   cut_pending;
+  logic                   feature_truncated;
   logic                   value_pending;
   logic                   value_emit;
   logic                   wait_match;
@@ -253,7 +256,7 @@
 
   // Errors found one cycle late
   logic                   defer_parse;
-  logic                   defer_overrun;
+  logic                   defer_clamp;
   logic                   defer_depth;
   logic                   defer_duplicate;
   logic                   defer_varint;
@@ -271,7 +274,7 @@
   // Record results
   logic                   flag_varint;
   logic                   flag_depth;
-  logic                   flag_overrun;
+  logic                   flag_truncated;
   logic                   flag_parse;
   logic                   flag_duplicate;
   logic [23:0]            payload_length;
@@ -515,6 +518,7 @@
   logic [3:0]       top_kind;
   logic             top_zero;
   logic             top_short;
+  logic             top_clamped;
   logic [4:0]       limit;
   logic [15:0]      limit_mask;
   logic [3:0]   select_varint;
@@ -529,6 +533,7 @@
 
   // Find the innermost level
   assign level_top = level_valid & ~{1'b0, level_valid[7:1]};
+  assign top_clamped = |(level_top & level_clamped);
 
   // Precompute per-level compares
   for (genvar k = 0; k < 8; k++) begin : g_level
@@ -660,7 +665,8 @@
   assign length_value = select_length;
   assign length_big = select_length_big;
 
-  // Check for an overrun
+  // Find the parent's remainder after the header
+  // It is never negative, because a header that crosses its level's end does not push.
   assign parent_low = {1'b0, top_remaining[4:0]} - {2'b00, select_header};
   assign parent_after = {parent_low[5] ? top_upper_less : top_remaining[23:5], parent_low[4:0]};
 
@@ -677,6 +683,7 @@
   logic       fixed_cross;
   logic       header_varint_error;
   logic       header_parse_error;
+  logic       header_cross;
   logic [4:0] header_step;
 
   // A tag that meets the innermost end is a parse error, as in the model.
@@ -707,6 +714,12 @@
                             | (field_good & wire_length & follow_cross)
                             | (field_good & (wire_fixed64 | wire_fixed32) & fixed_cross);
 
+  // Find a header that crosses the innermost end
+  // An overlong tag stays a VARINT error, since its first five bytes lie inside.
+  assign header_cross = (tag_cross & ~tag_overlong)
+                      | (field_good & (wire_varint | wire_length) & follow_cross)
+                      | (field_good & (wire_fixed64 | wire_fixed32) & fixed_cross);
+
   // Size the header step at every position
   // The step needs no limit, so it is found for all 32 positions from registers
   // and the cursor selects a finished result, which keeps the wire-type decode
@@ -736,6 +749,8 @@
   logic              group_fits;
   logic [4:0]        packed_step;
   logic              packed_error;
+  logic              packed_malformed;
+  logic              packed_cross;
   logic              long_varint;
   logic [16:0][3:0]  aligned_count;
   logic [2:0]        group_size;
@@ -747,15 +762,19 @@
   assign aligned_last_end = select_last_end;
   assign packed_step = group_fits ? select_group_end : (top_short ? limit : aligned_last_end);
 
-  // Require a varint end at the run's end
+  // Require a varint end at the run's end, except at a clamped end
   assign limit_terminator = aligned_terminators[4'(limit - 5'd1)];
-  assign packed_error = ~top_zero & (tag_missing | (top_short & ~limit_terminator));
+  assign packed_malformed = tag_missing & ~tag_cross;
+  assign packed_cross = top_short & ~limit_terminator & ~top_clamped;
+  assign packed_error = ~top_zero & (packed_malformed | packed_cross);
 
   // Flag an overlong varint
+  // Ten continuing bytes that end at the step's last byte count too, since at a
+  // clamped end no crossing error catches them.
   always_comb begin
     long_varint = 1'b0;
-    for (int j = 0; j < 6; j++) begin
-      long_varint = long_varint | (~|aligned_terminators[j +: 10] & (packed_step > 5'(j + 10)));
+    for (int j = 0; j < 7; j++) begin
+      long_varint = long_varint | (~|aligned_terminators[j +: 10] & (packed_step >= 5'(j + 10)));
     end
   end
 
@@ -785,11 +804,11 @@
   assign op_value = value_pending;
   assign op_packed = ~value_pending & (top_kind == KIND_RUN_INT);
   assign op_run = ~value_pending & ~kind_message & (top_kind != KIND_RUN_INT);
-  assign op_header = ~value_pending & kind_message & ~top_zero;
+  assign op_header = ~value_pending & ~cut_pending & kind_message & ~top_zero;
 
   // Choose the step
   assign step = ({5{op_value}} & 5'd4)
-              | ({5{op_run}} & limit)
+              | ({5{op_run | cut_pending}} & limit)
               | ({5{op_packed}} & packed_step)
               | ({5{op_header}} & header_step);
 
@@ -867,6 +886,7 @@
   logic       op_varint_error;
   logic       op_parse_error;
   logic       walk_error;
+  logic       header_cut;
   logic       op_go;
   logic [7:0] level_hit;
   logic [7:0] popped;
@@ -886,18 +906,25 @@
 
   assign out_free = ~tok_valid | tok_ready;
   assign length_stop = (closed_count != 2'd0) & closed_length_error[0];
-  assign defer_any = defer_parse | defer_overrun | defer_depth | defer_duplicate | defer_varint;
+  assign defer_any = defer_parse | defer_depth | defer_duplicate | defer_varint;
 
   // Walk one operation
-  assign walk_ready = (mode == MODE_WALK) & ~defer_any & ~length_stop & decode_done[cursor[4]] & ~wait_match & ~end_pending & out_free;
+  // A clamp holds the walk as a late error does, but only for its own cycle.
+  assign walk_ready = (mode == MODE_WALK) & ~defer_any & ~defer_clamp & ~length_stop & decode_done[cursor[4]] & ~wait_match & ~end_pending & out_free;
   assign op_varint_error = (op_header & header_varint_error) | (op_packed & packed_error);
   assign op_parse_error = op_header & header_parse_error;
-  assign walk_error = walk_ready & (op_varint_error | op_parse_error);
+
+  // Cut a header that crosses a clamped end
+  // Every error of such a header is a crossing, so the cut replaces the error outright.
+  // The header's operation does not go, and the next one skips to the end.
+  assign header_cut = op_header & header_cross & top_clamped;
+  assign walk_error = walk_ready & (op_varint_error | op_parse_error) & ~header_cut;
   assign op_go = walk_ready & ~op_varint_error & ~op_parse_error;
 
   // Pop every level that ends at the new position. No operation takes more than the
   // innermost level holds and no level holds more than its parent, so these levels are
-  // always the innermost ones. A push that overruns its parent blocks the next operation.
+  // always the innermost ones. A push that overruns its parent blocks the next operation,
+  // and the pushed level takes its parent's end in that cycle.
   for (genvar k = 0; k < 8; k++) begin : g_pop
     assign level_hit[k] = level_valid[k] & level_upper_zero[k] & (level_remaining[k][4:0] == step);
   end
@@ -1103,6 +1130,35 @@
           level_upper_zero[k] <= level_less_zero[k];
         end
       end
+    end else if (defer_clamp) begin
+      // Clamp the pushed level to its parent's end
+      // The walk holds in this cycle, so the pushed level is still the innermost one.
+      for (int k = 0; k < 8; k++) begin
+        if (level_top[k]) begin
+          level_remaining[k] <= check_parent;
+          level_upper_zero[k] <= (check_parent[23:5] == 19'd0);
+        end
+      end
+    end
+  end
+
+  // Mark clamped levels
+  always_ff @(posedge clk) begin
+    if (record_start) begin
+      level_clamped <= 8'd0;
+    end else if (op_go) begin
+      level_clamped <= level_clamped & ~push_here;
+    end else if (defer_clamp) begin
+      level_clamped <= level_clamped | level_top;
+    end
+  end
+
+  // Hold a cut until its skip
+  always_ff @(posedge clk) begin
+    if (core_reset | record_start | op_go) begin
+      cut_pending <= 1'b0;
+    end else if (walk_ready & header_cut) begin
+      cut_pending <= 1'b1;
     end
   end
 
@@ -1275,9 +1331,12 @@
     end
   end
 
+  // Hold the key's length, clamped a cycle after its push
   always_ff @(posedge clk) begin
     if (op_go & push & push_key) begin
       key_total <= length_value;
+    end else if (defer_clamp & (top_kind == KIND_KEY)) begin
+      key_total <= check_parent;
     end
   end
 
@@ -1306,24 +1365,38 @@
 
   // Finish the push checks
   // The overrun compare runs in the cycle after the push, from registers, and its
-  // results reach the walk in the same cycle as the other late errors.
+  // results reach the walk in the same cycle as the other late errors. A clamp
+  // holds the walk for that cycle while the pushed level takes its parent's end,
+  // and it does not drop the record.
   assign check_overrun = check_big | greater(check_length, check_parent);
-  assign defer_overrun = check_push & check_overrun;
-  assign defer_depth = check_push & ~check_overrun & check_deep;
-  assign defer_duplicate = check_duplicate & ~check_overrun & ~check_deep;
+  assign defer_clamp = check_push & check_overrun & ~check_deep;
+  assign defer_depth = check_push & check_deep;
+  assign defer_duplicate = check_duplicate & ~check_deep;
+
+  // Mark the Feature that holds a clamp
+  // Each value field clears the mark. Every clamp between a value field and its
+  // END token then lies in that Feature or is the Feature itself, because the walk
+  // waits at a Feature's end until the END token is sent.
+  always_ff @(posedge clk) begin
+    if (core_reset | record_start | (op_go & push & feature_header)) begin
+      feature_truncated <= 1'b0;
+    end else if (defer_clamp) begin
+      feature_truncated <= 1'b1;
+    end
+  end
 
   // Collect the walk's flags
   always_ff @(posedge clk) begin
     if (core_reset | record_start) begin
       flag_varint <= 1'b0;
       flag_depth <= 1'b0;
-      flag_overrun <= 1'b0;
+      flag_truncated <= 1'b0;
       flag_parse <= 1'b0;
       flag_duplicate <= 1'b0;
     end else begin
       flag_varint <= flag_varint | (walk_error & op_varint_error) | defer_varint;
       flag_depth <= flag_depth | defer_depth;
-      flag_overrun <= flag_overrun | defer_overrun;
+      flag_truncated <= flag_truncated | defer_clamp;
       flag_parse <= flag_parse | (walk_error & op_parse_error) | defer_parse;
       flag_duplicate <= flag_duplicate | defer_duplicate;
     end
@@ -1411,7 +1484,7 @@
   assign record_flags[4] = beat_flag;
   assign record_flags[5] = flag_varint & walk_kept;
   assign record_flags[6] = flag_depth & walk_kept;
-  assign record_flags[7] = flag_overrun & walk_kept;
+  assign record_flags[7] = 1'b0;
   assign record_flags[8] = flag_parse & walk_kept;
   assign record_flags[9] = flag_duplicate & walk_kept;
   assign record_flags[0] = |record_flags[9:1];
@@ -1426,7 +1499,9 @@
                     11'd0,
                     reported_length,
                     12'd0,
-                    6'd0,
+                    3'd0,
+                    flag_truncated & walk_kept,
+                    2'd0,
                     record_flags};
 
   // Register the outputs
@@ -1439,6 +1514,8 @@
   logic [2:0]       token_count;
   logic [LANES*4-1:0] token_start;
 
+  // A clamped run can end in fewer bytes than one value or varint. Its last token
+  // then has a count of 0 and writes nothing.
   assign emit_begin = op_header & list_begin;
   assign emit_float = (op_value & value_emit) | (op_run & (top_kind == KIND_RUN_FLOAT) & ~top_zero);
   assign emit_varint = (op_header & unpacked_int) | (op_packed & ~top_zero);
@@ -1452,6 +1529,7 @@
     token_start = '0;
     if (end_issue) begin
       token_op = OP_END;
+      token_count = {2'd0, feature_truncated};
     end else if (record_issue) begin
       token_op = OP_RECORD;
     end else if (emit_float) begin
--- a/rtl/rp_scatter.sv
+++ b/rtl/rp_scatter.sv
@@ -197,7 +197,7 @@
   logic                  b_tail;
   logic [9:0]            b_offset;
   logic                  b_count_keep;
-  logic [12:0]           b_count_value;
+  logic [13:0]           b_count_value;
   logic [DATA_WIDTH-1:0] b_data;
 
   always_ff @(posedge clk) begin
@@ -222,7 +222,8 @@
       b_tail <= start_slot != 2'd0;
       b_offset <= slot_offset;
       b_count_keep <= slot_count_keep;
-      b_count_value <= {slot_overflow, element};
+      // An END operation carries its Feature's TRUNCATED bit in bit 0 of its count.
+      b_count_value <= {val_count[0], slot_overflow, element};
     end
   end
 
@@ -310,7 +311,7 @@
   logic       pend_group;
   logic [1:0] pend_bank;
   logic [7:0] pend_row;
-  logic [12:0] pend_value;
+  logic [13:0] pend_value;
   logic [127:0] count_word;
   logic [3:0] tail_flush;
   logic [3:0] count_load;
@@ -318,8 +319,8 @@
   assign count_clash = b_tail & (b_offset[1:0] == bank_base);
   assign count_now = b_end & b_count_keep & ~count_clash;
   assign count_defer = b_end & b_count_keep & count_clash;
-  assign count_word = pend_valid ? {114'd0, pend_value[12], 1'b1, pend_value[11:0]}
-                                 : {114'd0, b_count_value[12], 1'b1, b_count_value[11:0]};
+  assign count_word = pend_valid ? {113'd0, pend_value[13:12], 1'b1, pend_value[11:0]}
+                                 : {113'd0, b_count_value[13:12], 1'b1, b_count_value[11:0]};
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
