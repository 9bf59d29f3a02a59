diff --git a/rtl/rp_regs.sv b/rtl/rp_regs.sv
index b7427da..0c9cc75 100644
--- a/rtl/rp_regs.sv
+++ b/rtl/rp_regs.sv
@@ -25,10 +25,7 @@ module rp_regs #(
   input  logic        fifo_empty,
   input  logic        record_pulse,
   input  logic        drop_pulse,
-  // Counted only in the revision with the unmatched-name register
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        unmatched_pulse,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic        matrix_write,
   output logic [5:0]  matrix_row,
@@ -71,6 +68,8 @@ module rp_regs #(
   // Registers
   logic [31:0] record_count;
   logic [31:0] drop_count;
+  logic [15:0] unmatched_count;
+  logic        unmatched_clear;
   logic        staged_valid;
   logic        staged_select;
   logic [7:0]  staged_entry;
@@ -84,7 +83,7 @@ module rp_regs #(
   logic        address_record;
   logic        address_drop;
   logic        address_identity;
-  logic        address_reserved;
+  logic        address_unmatched;
   logic        address_matrix;
   logic        address_table;
   logic        staged_match;
@@ -161,13 +160,13 @@ module rp_regs #(
   assign address_record = command_address == 12'h003;
   assign address_drop = command_address == 12'h004;
   assign address_identity = command_address == 12'h005;
-  assign address_reserved = command_address == 12'h006;
+  assign address_unmatched = command_address == 12'h006;
   assign address_matrix = command_address[11:7] == 5'b00001;
   assign address_table = command_address[11:10] == 2'b01;
 
   assign schema_open = ~enable & parser_idle;
   assign out_words_bad = command_data > OUT_WORDS_LIMIT;
-  assign read_only = address_status | address_record | address_drop | address_identity | address_reserved;
+  assign read_only = address_status | address_record | address_drop | address_identity;
   assign staged_match = staged_valid & (staged_select == command_address[9]) & (staged_entry == command_address[8:1]);
 
   // Answer a matrix read one cycle late, after the matcher registers the row
@@ -202,6 +201,8 @@ module rp_regs #(
       end else if (address_identity && !command_write) begin
         simple_data = IDENTITY;
       end
+    end else if (address_unmatched) begin
+      simple_data = command_write ? 32'd0 : {16'd0, unmatched_count};
     end else if (address_out_words) begin
       simple_error = command_write & (~schema_open | out_words_bad);
       simple_data = command_write ? 32'd0 : {21'd0, out_words};
@@ -322,4 +323,18 @@ module rp_regs #(
     end
   end
 
+  // Count unmatched names, cleared by any write
+  // A clear in the cycle of an increment wins, and that increment is lost.
+  assign unmatched_clear = command_valid & command_write & address_unmatched;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      unmatched_count <= 16'd0;
+    end else if (unmatched_clear) begin
+      unmatched_count <= 16'd0;
+    end else if (unmatched_pulse && unmatched_count != 16'hFFFF) begin
+      unmatched_count <= unmatched_count + 16'd1;
+    end
+  end
+
 endmodule
