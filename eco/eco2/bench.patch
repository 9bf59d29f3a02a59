--- a/tb/knysna_rp_tb.sv
+++ b/tb/knysna_rp_tb.sv
@@ -147,11 +147,13 @@ module knysna_rp_tb;
   logic [47:0]  counter_mem [16];
   logic [31:0]  record_mem [RECORD_DEPTH];
   logic [31:0]  rate_mem [RECORD_DEPTH];
+  logic [31:0]  names_mem [RECORD_DEPTH];
   int beat_total;
   int expect_total;
   int record_total;
   bit have_rates;
   bit have_counters;
+  bit have_names;
 
   // Records of the case, when beats and summaries pair up one to one
   bit library_clean;
@@ -163,6 +165,7 @@ module knysna_rp_tb;
 
   // Core reset window, counted in clk edges
   longint clk_edges;
+  real clk_rise_ns;
   int core_low_edges;
   longint core_rise_edge;
   bit core_reset_seen;
@@ -254,6 +257,7 @@ module knysna_rp_tb;
   // Count clk edges around core resets
   always @(posedge clk) begin
     clk_edges++;
+    clk_rise_ns = $realtime;
     if (!rst_n) begin
       core_low_edges++;
       core_reset_seen = 1;
@@ -579,6 +583,13 @@ module knysna_rp_tb;
       $readmemh({folder, "rates.hex"}, rate_mem);
       have_rates = 1;
     end
+    have_names = 0;
+    fd = $fopen({folder, "names.hex"}, "r");
+    if (fd != 0) begin
+      $fclose(fd);
+      $readmemh({folder, "names.hex"}, names_mem);
+      have_names = 1;
+    end
 
     // Find the end markers
     beat_total = 0;
@@ -752,9 +763,20 @@ module knysna_rp_tb;
 
   // Compare the counters with the summaries taken
   task automatic check_counters_now();
+    logic [31:0] unmatched;
     expect_reg(REG_RECORD_COUNT, 32'(u_sink.records_taken), 32'hFFFF_FFFF);
     expect_reg(REG_DROP_COUNT, 32'(u_sink.dropped_taken), 32'hFFFF_FFFF);
     expect_reg(REG_STATUS, 32'b1011, 32'b1111);
+
+    // Bound UNMATCHED_COUNT by the summaries, exactly when none was dropped or saturated
+    read_reg(REG_UNMATCHED, unmatched);
+    if (u_sink.unmatched_exact && unmatched != u_sink.unmatched_taken) begin
+      error($sformatf("UNMATCHED_COUNT %0d, the summaries taken since the core reset give %0d", unmatched,
+                      u_sink.unmatched_taken));
+    end else if (unmatched < u_sink.unmatched_taken || unmatched > 32'hFFFF) begin
+      error($sformatf("UNMATCHED_COUNT %0d, outside %0d to 65535 from the summaries taken", unmatched,
+                      u_sink.unmatched_taken));
+    end
   endtask
 
   task automatic check_case_counters();
@@ -1025,6 +1047,7 @@ module knysna_rp_tb;
 
   `include "rp_register_tests.svh"
   `include "rp_reset_tests.svh"
+  `include "rp_unmatched_tests.svh"
   `include "rp_record_builder.svh"
   `include "rp_enable_tests.svh"
   `include "rp_clamp_tests.svh"
@@ -1117,7 +1140,7 @@ module knysna_rp_tb;
     case (test_name)
       "workload": watchdog_ns = 160000.0;
       "schema": watchdog_ns = 180000.0;
-      "regs": watchdog_ns = 120000.0;
+      "regs": watchdog_ns = 420000.0;
       default: watchdog_ns = 100000.0;
     endcase
     case (test_name)
@@ -1136,6 +1159,7 @@ module knysna_rp_tb;
       "regs": begin
         test_regs();
         test_enable();
+        test_unmatched();
       end
       "enable": test_enable();
       "clamp": begin
--- a/tb/rp_feature_checker.sv
+++ b/tb/rp_feature_checker.sv
@@ -27,6 +27,8 @@ module rp_feature_checker (
   longint words_taken;
   longint records_taken;
   longint dropped_taken;
+  longint unmatched_taken;
+  bit unmatched_exact;
   int next_record;
   entry_t expect_queue[$];
   logic [127:0] summary_log[$];
@@ -45,6 +47,8 @@ module rp_feature_checker (
     words_taken = 0;
     records_taken = 0;
     dropped_taken = 0;
+    unmatched_taken = 0;
+    unmatched_exact = 1;
     next_record = 0;
     feat_ready = 0;
   end
@@ -61,6 +65,8 @@ module rp_feature_checker (
     next_record = 0;
     records_taken = 0;
     dropped_taken = 0;
+    unmatched_taken = 0;
+    unmatched_exact = 1;
   endtask
 
   // Queue one expected word; summaries get the next record number
@@ -117,6 +123,12 @@ module rp_feature_checker (
           if (presented_word[0]) begin
             dropped_taken++;
           end
+
+          // Sum the unmatched names, which a dropped record does not report
+          unmatched_taken += presented_word[80:72];
+          if (presented_word[0] || presented_word[80:72] == 9'h1FF) begin
+            unmatched_exact = 0;
+          end
         end
       end
     end
--- a/tb/rp_register_tests.svh
+++ b/tb/rp_register_tests.svh
@@ -200,9 +200,9 @@
       write_refused(12'(unmapped[index]), $urandom);
     end
 
-    // Keep UNMATCHED_COUNT reserved
+    // Clear UNMATCHED_COUNT with any write
     expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
-    write_refused(REG_UNMATCHED, 32'hFFFF_FFFF);
+    write_reg(REG_UNMATCHED, 32'hFFFF_FFFF);
     expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
 
     // Refuse writes to read-only registers
@@ -313,6 +313,8 @@
     repeat (4) @(posedge clk);
     read_refused(REG_ID);
     read_refused(REG_HASH + 12'(2 * 17));
+    read_refused(REG_UNMATCHED);
+    write_refused(REG_UNMATCHED, 0);
     write_refused(REG_CONTROL, 1);
     write_refused(REG_MATRIX + 12'd9, 32'h0);
     write_refused(REG_HASH + 12'(2 * 30 + 1), 32'h2468_ACE0);
--- a/tb/rp_reset_tests.svh
+++ b/tb/rp_reset_tests.svh
@@ -65,6 +65,7 @@
     expect_reg(REG_OUT_WORDS, 1024, 32'hFFFF_FFFF);
     expect_reg(REG_RECORD_COUNT, 0, 32'hFFFF_FFFF);
     expect_reg(REG_DROP_COUNT, 0, 32'hFFFF_FFFF);
+    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
     case (fifo_state)
       0: expect_reg(REG_STATUS, 32'b1010, 32'b1111);
       1: expect_reg(REG_STATUS, 32'b0010, 32'b1111);
--- /dev/null
+++ b/tb/rp_unmatched_tests.svh
@@ -0,0 +1,313 @@
+// Unmatched-name count tests
+
+  // Saturation value and record roles in names.hex
+  localparam int UNMATCHED_LIMIT = 65535;
+  localparam int ROLE_COUNTED = 0;
+  localparam int ROLE_PROBE = 1;
+  localparam int ROLE_SATURATE = 2;
+
+  // Offsets swept against one transfer, and the reg_clk cycles before it
+  localparam int MEET_OFFSETS = 96;
+  localparam int MEET_LEAD_CYCLES = 12;
+  localparam real MEET_WINDOW_NS = 0.008;
+
+  int unmatched_expected;
+  real meet_phase_ns;
+
+  function automatic int record_role(input int record);
+    return int'(names_mem[record][31:28]);
+  endfunction
+
+  function automatic int record_names(input int record);
+    return int'(names_mem[record][27:0]);
+  endfunction
+
+  // Find the next record of a role
+  function automatic int find_role(input int role, input int after);
+    for (int record = after + 1; record < library_size; record++) begin
+      if (record_role(record) == role) begin
+        return record;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Send one record alone and check the count after its summary
+  task automatic send_counted(input int record);
+    push_record(record);
+    wait_streams(8 * longint'(record_names(record)) + 20000);
+    unmatched_expected += record_names(record);
+    if (unmatched_expected > UNMATCHED_LIMIT) begin
+      unmatched_expected = UNMATCHED_LIMIT;
+    end
+    expect_reg(REG_UNMATCHED, 32'(unmatched_expected), 32'hFFFF_FFFF);
+  endtask
+
+  // Clear the count with a write of any value
+  task automatic clear_unmatched(input logic [31:0] value);
+    write_reg(REG_UNMATCHED, value);
+    unmatched_expected = 0;
+    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
+  endtask
+
+  // Choose a reg_clk phase that keeps the transfer's edges clear of clk edges
+  // The sweep below relies on every trial crossing into clk at the same
+  // edge, so the request and the acknowledge must never race a clk edge.
+  task automatic choose_meet_phase();
+    real best;
+    real best_margin;
+    real phase;
+    real margin;
+    real position;
+    best = 0.5 * period_ns;
+    best_margin = 0.0;
+    for (int step = 1; step < 200; step++) begin
+      phase = step * period_ns / 200.0;
+      margin = period_ns;
+      for (int edge_index = MEET_LEAD_CYCLES; edge_index < MEET_LEAD_CYCLES + 8; edge_index++) begin
+        position = phase + MEET_WINDOW_NS / 2.0 + edge_index * REG_PERIOD_NS;
+        position = position - period_ns * $floor(position / period_ns);
+        if (position < margin) begin
+          margin = position;
+        end
+        if (period_ns - position < margin) begin
+          margin = period_ns - position;
+        end
+      end
+      if (margin > best_margin) begin
+        best_margin = margin;
+        best = phase;
+      end
+    end
+    $display("%t unmatched: transfers start %0.3f ns after a clk edge, %0.3f ns clear of every clk edge", $realtime,
+             best, best_margin - MEET_WINDOW_NS / 2.0);
+    if (best_margin < 2.0 * MEET_WINDOW_NS) begin
+      error("no reg_clk phase keeps the transfer clear of clk edges");
+    end
+    meet_phase_ns = best;
+  endtask
+
+  // Wait for a reg_clk edge at the chosen phase
+  task automatic wait_meet_phase();
+    real phase;
+    forever begin
+      @(posedge reg_clk);
+      phase = $realtime - clk_rise_ns;
+      if (phase >= meet_phase_ns && phase < meet_phase_ns + MEET_WINDOW_NS) begin
+        return;
+      end
+    end
+  endtask
+
+  // Offer the probe record at a clk offset from a transfer to UNMATCHED_COUNT
+  task automatic meet_trial(input int probe, input bit write, input int offset, output logic [31:0] rdata);
+    bit err;
+    bit answered;
+    wait_meet_phase();
+    fork
+      begin
+        repeat (MEET_LEAD_CYCLES) @(posedge reg_clk);
+        u_host.transfer(write, REG_UNMATCHED, 32'($urandom), 0, rdata, err, answered);
+        if (!answered || err) begin
+          error($sformatf("transfer to UNMATCHED_COUNT at offset %0d: answered %0d reg_err %0d", offset, answered,
+                          err));
+        end
+      end
+      begin
+        repeat (offset + 1) @(posedge clk);
+        #(period_ns / 16.0);
+        push_record(probe);
+      end
+    join
+    wait_streams(20000);
+  endtask
+
+  // Read UNMATCHED_COUNT as the probe's name is counted
+  task automatic read_trial(input int probe, input int offset, output bit old_value);
+    logic [31:0] rdata;
+    meet_trial(probe, 0, offset, rdata);
+    if (rdata != 0 && rdata != 1) begin
+      error($sformatf("read at offset %0d gave %0d, expected 0 or 1", offset, rdata));
+    end
+    old_value = rdata == 0;
+    expect_reg(REG_UNMATCHED, 1, 32'hFFFF_FFFF);
+    clear_unmatched(0);
+  endtask
+
+  // Clear UNMATCHED_COUNT as the probe's name is counted
+  task automatic clear_trial(input int probe, input int offset, output int count);
+    logic [31:0] rdata;
+    meet_trial(probe, 1, offset, rdata);
+    read_reg(REG_UNMATCHED, rdata);
+    count = int'(rdata);
+    clear_unmatched(0);
+  endtask
+
+  // Meet the probe's increment with a read and with a clear
+  // A read and a write cross into clk at the same edge. The first offset at
+  // which a read returns the old value therefore puts the read, and a clear,
+  // in the cycle of the increment.
+  task automatic meet_increment(input int probe);
+    int low;
+    int high;
+    int middle;
+    int count;
+    bit old_value;
+    choose_meet_phase();
+    clear_unmatched(0);
+
+    // Check both ends of the sweep
+    read_trial(probe, 0, old_value);
+    if (old_value) begin
+      error("a read at offset 0 missed the probe's name");
+      return;
+    end
+    read_trial(probe, MEET_OFFSETS, old_value);
+    if (!old_value) begin
+      error($sformatf("a read at offset %0d saw the probe's name", MEET_OFFSETS));
+      return;
+    end
+
+    // Search for the first offset at which the read returns the old value
+    low = 0;
+    high = MEET_OFFSETS;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_trial(probe, middle, old_value);
+      if (old_value) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+    $display("%t unmatched: a read meets the increment at offset %0d", $realtime, high);
+
+    // Repeat the read in the increment's cycle and the one after it
+    read_trial(probe, high, old_value);
+    if (!old_value) begin
+      error($sformatf("a read in the cycle of the increment (offset %0d) returned the new value", high));
+    end
+    read_trial(probe, high - 1, old_value);
+    if (old_value) begin
+      error($sformatf("a read after the increment (offset %0d) returned the old value", high - 1));
+    end
+
+    // Clear after, in and before the increment's cycle
+    clear_trial(probe, high - 1, count);
+    if (count != 0) begin
+      error($sformatf("a clear after the increment left %0d", count));
+    end
+    clear_trial(probe, high, count);
+    if (count != 0) begin
+      error($sformatf("a clear in the cycle of the increment left %0d, the clear must win", count));
+    end
+    clear_trial(probe, high + 1, count);
+    if (count != 1) begin
+      error($sformatf("a clear before the increment left %0d, expected 1", count));
+    end
+    $display("%t unmatched: clears after, in and before the increment leave 0, 0 and 1", $realtime);
+  endtask
+
+  // Count through saturation
+  task automatic saturate(input int probe);
+    int first;
+    int second;
+    first = find_role(ROLE_SATURATE, -1);
+    second = find_role(ROLE_SATURATE, first);
+    if (first < 0 || second < 0) begin
+      error("the case has no saturating records");
+      return;
+    end
+    clear_unmatched(32'hFFFF_FFFF);
+    $display("%t unmatched: %0d names in record %0d", $realtime, record_names(first), first);
+    send_counted(first);
+    if (unmatched_expected != UNMATCHED_LIMIT - 1) begin
+      error($sformatf("the first saturating record brings the count to %0d, not one below the limit",
+                      unmatched_expected));
+    end
+    send_counted(probe);
+    send_counted(probe);
+    $display("%t unmatched: %0d names more in record %0d", $realtime, record_names(second), second);
+    send_counted(second);
+    clear_unmatched(32'h0000_0000);
+    send_counted(probe);
+  endtask
+
+  // UNMATCHED_COUNT by record, clears, resets, meeting an increment and saturation
+  task automatic test_unmatched();
+    int probe;
+    int sent;
+
+    // Load the unmatched-name case with the parser disabled and idle
+    $display("%t unmatched: loading the unmatched-name case", $realtime);
+    write_reg(REG_CONTROL, 0);
+    wait_idle();
+    load_case("unmatched");
+    collect_schema_values();
+    if (!library_clean || !have_names) begin
+      error("the unmatched test needs a case with names.hex whose records pair with their summaries");
+      return;
+    end
+    probe = find_role(ROLE_PROBE, -1);
+    if (probe < 0) begin
+      error("the case has no probe record");
+      return;
+    end
+    u_sink.ready_percent = 100;
+    u_source.gap_percent = 0;
+    run_register_list(1);
+
+    // Clear what the register tests counted
+    clear_unmatched($urandom);
+
+    // Count each record's names alone
+    $display("%t unmatched: names of each record", $realtime);
+    sent = 0;
+    for (int record = 0; record < library_size; record++) begin
+      if (record_role(record) == ROLE_COUNTED) begin
+        send_counted(record);
+        sent++;
+      end
+    end
+    $display("%t unmatched: %0d records counted, %0d names", $realtime, sent, unmatched_expected);
+
+    // Clear with a write of any value
+    $display("%t unmatched: clear by write", $realtime);
+    clear_unmatched($urandom);
+    send_counted(0);
+    clear_unmatched(0);
+
+    // Keep the count through a register port reset
+    $display("%t unmatched: register port reset", $realtime);
+    send_counted(0);
+    front_reset_pulse(4);
+    wait_port_ready(20);
+    expect_reg(REG_UNMATCHED, 32'(unmatched_expected), 32'hFFFF_FFFF);
+
+    // Clear the count with a core reset
+    $display("%t unmatched: core reset", $realtime);
+    core_reset_pulse(4);
+    recover_core(0);
+    unmatched_expected = 0;
+    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
+
+    // Clear the count with both resets together
+    $display("%t unmatched: both resets", $realtime);
+    send_counted(0);
+    fork
+      core_reset_pulse(4);
+      front_reset_pulse(4);
+    join
+    wait_port_ready(40);
+    recover_core(0);
+    unmatched_expected = 0;
+    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
+
+    // Meet an increment with a read and with a clear
+    $display("%t unmatched: read and clear against an increment", $realtime);
+    meet_increment(probe);
+
+    // Count through saturation
+    $display("%t unmatched: saturation", $realtime);
+    saturate(probe);
+  endtask
