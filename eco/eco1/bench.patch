--- a/tb/knysna_rp_tb.sv
+++ b/tb/knysna_rp_tb.sv
@@ -39,7 +39,10 @@
 
   // Summary fields
   localparam int FLAG_DROPPED = 0;
+  localparam int FLAG_OVERRUN = 7;
   localparam int FLAG_ABORTED = 10;
+  localparam int FLAG_TRUNCATED = 12;
+  localparam int COUNT_TRUNCATED = 14;
 
   logic         clk;
   logic         rst_n;
@@ -531,12 +534,26 @@
     expect_reg(REG_STATUS, 32'b1010, 32'hFFFF_FFFF);
   endtask
 
+  // Find the cases beside this file
+  // A revision's copy of the sources also runs from the project's root, so the
+  // folder is taken from the path this file was compiled from.
+  function automatic string case_root();
+    string source;
+    string tail;
+    source = `__FILE__;
+    tail = "tb/knysna_rp_tb.sv";
+    if (source.len() > tail.len() && source.substr(source.len() - tail.len(), source.len() - 1) == tail) begin
+      return {source.substr(0, source.len() - tail.len() - 1), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   // Load the case files
   task automatic load_case(input string name);
     int fd;
     string folder;
     string pairing;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root(), name, "/"};
     case_name = name;
     fd = $fopen({folder, "regs.hex"}, "r");
     if (fd == 0) begin
@@ -977,6 +994,8 @@
       begin
         if (test_name == "mixed") begin
           run_case(50, 30);
+        end else if (test_name == "clamp") begin
+          run_case(60, 20);
         end else begin
           run_case(100, 0);
         end
@@ -999,12 +1018,94 @@
     if (test_name == "int64") begin
       int64_figure();
     end
+    if (test_name == "errors" || test_name == "clamp") begin
+      truncation_figures();
+    end
   endtask
 
   `include "rp_register_tests.svh"
   `include "rp_reset_tests.svh"
   `include "rp_record_builder.svh"
   `include "rp_enable_tests.svh"
+  `include "rp_clamp_tests.svh"
+
+  // Truncation on the feature stream
+  bit count_slot [1024];
+  bit slots_known;
+  int image_index;
+  int marked_in_record;
+  int truncated_kept;
+  int truncated_dropped;
+  int marked_count_words;
+
+  initial begin
+    slots_known = 0;
+    image_index = 0;
+    marked_in_record = 0;
+    truncated_kept = 0;
+    truncated_dropped = 0;
+    marked_count_words = 0;
+  end
+
+  // Mark the count word of every valid descriptor
+  task automatic collect_count_slots();
+    logic [31:0] low;
+    foreach (count_slot[word]) begin
+      count_slot[word] = 0;
+    end
+    for (int entry = 0; entry < 256; entry++) begin
+      if (schema_value.exists(int'(REG_DESC) + 2 * entry)) begin
+        low = schema_value[int'(REG_DESC) + 2 * entry];
+        if (low[0]) begin
+          count_slot[low[11:2]] = 1;
+        end
+      end
+    end
+    slots_known = 1;
+  endtask
+
+  // Check every summary's flags, and the count words of whole cases
+  // These rules come from the interface guide alone. No word counts before reset.
+  always @(posedge clk) begin
+    if (checks_on && feat_valid && feat_ready) begin
+      if (!feat_summary) begin
+        if (slots_known && image_index < 1024 && count_slot[image_index] && feat_data[COUNT_TRUNCATED]) begin
+          marked_in_record++;
+        end
+        image_index++;
+      end else begin
+        if (feat_data[FLAG_OVERRUN]) begin
+          error($sformatf("summary 0x%h sets OVERRUN, which the clamp replaces", feat_data[15:0]));
+        end
+        if (feat_data[FLAG_TRUNCATED] && feat_data[4:1] != 4'd0) begin
+          error($sformatf("summary 0x%h sets TRUNCATED beside a framing flag", feat_data[15:0]));
+        end
+        if (marked_in_record != 0 && !feat_data[FLAG_TRUNCATED]) begin
+          error($sformatf("record %0d: %0d count words TRUNCATED and its summary 0x%h not", feat_data[27:16],
+                          marked_in_record, feat_data[15:0]));
+        end
+        if (feat_data[FLAG_TRUNCATED] && !feat_data[FLAG_ABORTED]) begin
+          if (feat_data[FLAG_DROPPED]) begin
+            truncated_dropped++;
+          end else begin
+            truncated_kept++;
+          end
+        end
+        marked_count_words += marked_in_record;
+        marked_in_record = 0;
+        image_index = 0;
+      end
+    end
+  end
+
+  // Report the truncated records and require the clamp case to reach each kind
+  task automatic truncation_figures();
+    $display("%t %s: TRUNCATED in %0d kept and %0d dropped records, %0d count words TRUNCATED", $realtime,
+             test_name, truncated_kept, truncated_dropped, marked_count_words);
+    if (test_name == "clamp" && (truncated_kept == 0 || truncated_dropped == 0 || marked_count_words == 0)) begin
+      error("the clamp case did not reach a kept, a dropped and a count word truncation");
+    end
+  endtask
 
   // Run the chosen test
   initial begin
@@ -1020,13 +1121,16 @@
       default: watchdog_ns = 100000.0;
     endcase
     case (test_name)
-      "workload", "int64", "schema", "mixed", "errors", "offsets": load_case(test_name);
+      "workload", "int64", "schema", "mixed", "errors", "offsets", "clamp": load_case(test_name);
       "regs": load_case("offsets");
       "enable": $display("%t bench: the enable test builds its own records", $realtime);
       "core_reset", "front_reset", "both_resets": load_case(case_for(test_name));
       default: error({"unknown test ", test_name});
     endcase
     collect_schema_values();
+    if (test_name == "errors" || test_name == "clamp") begin
+      collect_count_slots();
+    end
     start_up();
     case (test_name)
       "regs": begin
@@ -1034,6 +1138,10 @@
         test_enable();
       end
       "enable": test_enable();
+      "clamp": begin
+        test_case();
+        test_clamped_varints();
+      end
       "core_reset": test_core_reset();
       "front_reset": test_front_reset();
       "both_resets": test_both_resets();
--- a/tb/rp_register_tests.svh
+++ b/tb/rp_register_tests.svh
@@ -45,7 +45,7 @@
   // Pick a case, its own when the model wrote one
   function automatic string case_for(input string name);
     int fd;
-    fd = $fopen({"tests/cases/", name, "/regs.hex"}, "r");
+    fd = $fopen({case_root(), name, "/regs.hex"}, "r");
     if (fd != 0) begin
       $fclose(fd);
       return name;
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=regs",
       "+test=core_reset",
       "+test=front_reset",
-      "+test=both_resets +seed=3"
+      "+test=both_resets +seed=3",
+      "+test=clamp"
     ]
   },
   "spec": "doc/spec.rst",
--- /dev/null
+++ b/tb/rp_clamp_tests.svh
@@ -0,0 +1,105 @@
+// Clamped run tests
+
+  // Flags of a clamped run ending in a long varint
+  localparam logic [15:0] LONG_VARINT_FLAGS = 16'h1021;
+
+  // Slot of the int64 feature
+  localparam int INT64_OFFSET = 0;
+  localparam int INT64_CAPACITY = 8;
+
+  // Build a clamped int64 entry
+  // The packed run's length of 60 overruns its Int64List, so the run is
+  // clamped to the short varints and the ten bytes of 0x80 behind them.
+  function automatic byte_string_t clamped_int64_entry(input string name, input int varints);
+    byte_string_t list;
+    byte_string_t entry;
+    list.push_back(8'h0A);
+    list.push_back(8'h3C);
+    for (int index = 0; index < varints; index++) begin
+      list.push_back(8'(5 + index));
+    end
+    repeat (10) begin
+      list.push_back(8'h80);
+    end
+    entry = length_field(1, text_bytes(name));
+    append_bytes(entry, length_field(2, length_field(3, list)));
+    return entry;
+  endfunction
+
+  // Build an int64 entry whose list is clamped to continuing bytes
+  // The Int64List's length of 200 overruns its Feature, so the list is
+  // clamped to the bytes of 0x80 that remain, all of them continuing bytes of one tag.
+  function automatic byte_string_t clamped_tag_entry(input string name, input int continuing);
+    byte_string_t feature;
+    byte_string_t entry;
+    feature.push_back(8'h1A);
+    feature.push_back(8'hC8);
+    feature.push_back(8'h01);
+    repeat (continuing) begin
+      feature.push_back(8'h80);
+    end
+    entry = length_field(1, text_bytes(name));
+    append_bytes(entry, length_field(2, feature));
+    return entry;
+  endfunction
+
+  // Long varints at a clamped end
+  task automatic test_clamped_varints();
+    int varint_counts [3] = '{1, 2, 3};
+    byte_string_t entries [$];
+    byte_string_t prefix;
+    byte_string_t payload;
+    byte_string_t record;
+    schema_feature_t feature;
+    schema_feature_t schema [$];
+    string short_varints;
+
+    // Load the int64 feature
+    $display("%t clamp: loading the int64 feature", $realtime);
+    u_sink.ready_percent = 100;
+    u_source.gap_percent = 0;
+    write_reg(REG_CONTROL, 0);
+    wait_idle();
+    feature.name = "in";
+    feature.int64 = 1;
+    feature.offset = INT64_OFFSET;
+    feature.capacity = INT64_CAPACITY;
+    schema.push_back(feature);
+    load_schema(schema, 1);
+    write_reg(REG_CONTROL, 1);
+
+    // Send one record for each count of short varints
+    // The ten bytes follow one, two or three short varints, so with two lanes
+    // they start in either lane of a step.
+    foreach (varint_counts[index]) begin
+      entries.delete();
+      entries.push_back(clamped_int64_entry("in", varint_counts[index]));
+      payload = example_payload(prefix, entries);
+      record = framed_record(payload);
+      short_varints = $sformatf("%0d short varints", varint_counts[index]);
+      if (varint_counts[index] == 1) begin
+        short_varints = "1 short varint";
+      end
+      $display("%t clamp: ten continuing bytes at the clamped end after %s", $realtime, short_varints);
+      expect_dropped(LONG_VARINT_FLAGS, payload.size());
+      push_built_record(record);
+      wait_streams(20000);
+    end
+
+    // Send one record for each length of a tag that meets the clamped end
+    // A tag of five or more bytes drops the record with VARINT, and no word of
+    // the image comes out.
+    for (int continuing = 5; continuing <= 9; continuing++) begin
+      entries.delete();
+      entries.push_back(clamped_tag_entry("in", continuing));
+      payload = example_payload(prefix, entries);
+      record = framed_record(payload);
+      $display("%t clamp: tag of %0d continuing bytes at the clamped end", $realtime, continuing);
+      expect_dropped(LONG_VARINT_FLAGS, payload.size());
+      push_built_record(record);
+      wait_streams(20000);
+    end
+
+    // Compare the counters
+    check_counters();
+  endtask
