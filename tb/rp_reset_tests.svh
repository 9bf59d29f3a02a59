// Reset tests

  bit first_access_done;
  bit background_done;

  // Pull rst_n low between two clk edges for a number of cycles
  task automatic core_reset_pulse(input int cycles);
    real fraction;
    fraction = 0.3 + 0.5 * $urandom_range(1000) / 1000.0;
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  // Pull reg_rst_n low between two reg_clk edges for a number of cycles
  task automatic front_reset_pulse(input int cycles);
    real fraction;
    fraction = 0.3 + 0.5 * $urandom_range(1000) / 1000.0;
    @(posedge reg_clk);
    #(fraction * REG_PERIOD_NS);
    reg_rst_n = 0;
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1;
  endtask

  // Keep the rest of a cut record on the record stream and expect it when it is whole
  task automatic cut_record_stream();
    logic [151:0] held;
    int keep;
    if (!rec_valid) begin
      u_source.beat_queue.delete();
      return;
    end
    held = u_source.beat_queue[0];
    keep = 0;
    while (keep < u_source.beat_queue.size() && !u_source.beat_queue[keep][146]) begin
      keep++;
    end
    while (u_source.beat_queue.size() > keep + 1) begin
      void'(u_source.beat_queue.pop_back());
    end
    if (held[147]) begin
      for (int record = 0; record < library_size; record++) begin
        if (beat_mem[record_first_beat[record]] == held) begin
          push_record_expect(record);
          $display("%t %s: record %0d offered at the reset is sent again whole", $realtime, test_name, record);
          return;
        end
      end
      error("the held start beat is not the start of a case record");
    end else begin
      $display("%t %s: %0d beats of the cut record follow the reset", $realtime, test_name,
               u_source.beat_queue.size());
    end
  endtask

  // Bring the core back after a reset; fifo_state 0 empty, 1 holding beats, 2 either
  task automatic recover_core_now(input int fifo_state);
    wait_port_ready(40);
    check_status_in_sweep();
    wait_sweep_done();
    expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF);
    expect_reg(REG_OUT_WORDS, 1024, 32'hFFFF_FFFF);
    expect_reg(REG_RECORD_COUNT, 0, 32'hFFFF_FFFF);
    expect_reg(REG_DROP_COUNT, 0, 32'hFFFF_FFFF);
    case (fifo_state)
      0: expect_reg(REG_STATUS, 32'b1010, 32'b1111);
      1: expect_reg(REG_STATUS, 32'b0010, 32'b1111);
      default: expect_reg(REG_STATUS, 32'b0010, 32'b0111);
    endcase
    check_schema_kept(6);
    run_register_list_now(0);
  endtask

  // Choose a record rich in image words and one that lacks some of them
  task automatic choose_stale_pair(output int rich, output int lean);
    int best;
    int score;
    int limit;
    int words_rich;
    int words_lean;
    best = -1;
    rich = 0;
    lean = 0;
    limit = library_size < 120 ? library_size : 120;
    for (int candidate = 0; candidate < limit; candidate++) begin
      words_lean = record_summary_word[candidate] - record_first_word[candidate];
      if (words_lean == 0 || expect_mem[record_summary_word[candidate]][FLAG_DROPPED]) begin
        continue;
      end
      for (int other = 0; other < limit; other++) begin
        words_rich = record_summary_word[other] - record_first_word[other];
        if (other == candidate || words_rich == 0 || expect_mem[record_summary_word[other]][FLAG_DROPPED]) begin
          continue;
        end
        score = 0;
        for (int word = 0; word < words_lean && word < words_rich; word++) begin
          if (expect_mem[record_first_word[candidate] + word][127:0] == '0
              && expect_mem[record_first_word[other] + word][127:0] != '0) begin
            score++;
          end
        end
        if (score > best) begin
          best = score;
          rich = other;
          lean = candidate;
        end
      end
    end
    $display("%t %s: record %0d leaves %0d words stale for record %0d", $realtime, test_name, rich, best, lean);
    if (best <= 0) begin
      error("no pair of records shows stale image words");
    end
  endtask

  // Check the first register access after a core reset ends
  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    bit err;
    bit answered;
    @(posedge rst_n);
    u_host.raise_now = 1;
    u_host.transfer(0, REG_ID, 0, 0, rdata, err, answered);
    if (!answered || !err) begin
      error($sformatf("access in the first reg_clk cycle after a core reset: answered %0d reg_err %0d", answered,
                      err));
    end
    first_access_done = 1;
  endtask

  // Reset the core in mid-traffic and check the cut, the sweep and the records after it
  task automatic reset_in_traffic(input bit on_feature_stream, input int rich, input int lean);
    longint words_base;
    longint beats_base;
    int group_words;
    int record_beats;
    int waited;
    int cycles;
    bit found;

    // Fill both groups with the rich record
    u_sink.ready_percent = on_feature_stream ? 60 : 100;
    u_source.gap_percent = 0;
    group_words = record_summary_word[rich] - record_first_word[rich] + 1;
    words_base = u_sink.words_taken;
    beats_base = u_source.beats_taken;
    record_beats = record_last_beat[rich] - record_first_beat[rich] + 1;
    for (int copy = 0; copy < 6; copy++) begin
      push_record(rich);
    end
    push_record($urandom_range(library_size - 1));

    // Wait for a stalled word inside the second rich image, or a beat inside the third rich record
    found = 0;
    for (waited = 0; waited < 20000 && !found; waited++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      if (on_feature_stream) begin
        found = u_sink.words_taken > words_base + group_words && u_sink.words_taken < words_base + 2 * group_words - 2
                && feat_valid && !feat_ready;
      end else begin
        found = u_source.beats_taken > beats_base + 2 * record_beats && rec_valid && !rec_start;
      end
    end
    if (!found) begin
      error("no transfer in flight to reset");
    end

    // Drop rst_n in this cycle, with a register access at its release
    cycles = $urandom_range(4, 12);
    if (on_feature_stream) begin
      $display("%t %s: core reset for %0d cycles during a feature transfer", $realtime, test_name, cycles);
    end else begin
      $display("%t %s: core reset for %0d cycles during a record transfer", $realtime, test_name, cycles);
    end
    #(period_ns * 0.3);
    rst_n = 0;
    first_access_done = 0;
    fork
      first_access_after_core_reset();
    join_none
    #(cycles * period_ns);
    rst_n = 1;

    // Offer the lean record from the first cycle after the release, once for each group
    cut_record_stream();
    push_record(lean);
    push_record(lean);
    u_sink.ready_percent = 100;
    wait (first_access_done);
    recover_core(1);
    for (int count = 0; count < 6; count++) begin
      push_record($urandom_range(library_size - 1));
    end
    wait_streams(100000);
    check_counters();
  endtask

  // Reset the core in every clk cycle of a table read
  task automatic reset_each_cycle_of_read();
    logic [31:0] rdata;
    logic [31:0] expected;
    bit err;
    bit answered;
    longint start;
    int span;
    int entry;

    // Measure a table read in clk cycles
    entry = free_hash_entry(37);
    expected = $urandom;
    table_write(REG_HASH, entry, {$urandom, expected});
    start = clk_edges;
    read_reg(REG_HASH + 12'(2 * entry), rdata);
    span = int'(clk_edges - start) + 6;
    $display("%t %s: core reset in each of %0d cycles of a table read", $realtime, test_name, span);

    for (int position = 0; position < span; position++) begin
      fork
        u_host.transfer(0, REG_HASH + 12'(2 * entry), 0, pick_drop(), rdata, err, answered);
        begin
          wait (u_host.outstanding);
          repeat (position) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      if (!answered) begin
        error("table read ended without an answer");
      end else if (err && rdata != 0) begin
        error("reg_rdata not 0 with reg_err");
      end else if (!err && rdata != expected) begin
        error($sformatf("table read in reset cycle %0d gave 0x%08h, expected 0x%08h", position, rdata, expected));
      end
      wait_port_ready(40);
    end
  endtask

  // Reset the core in every clk cycle of a two-half table write
  task automatic reset_each_cycle_of_write();
    logic [31:0] rdata;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] stored;
    bit low_err;
    bit high_err;
    bit answered;
    longint start;
    int span;
    int entry;

    // Measure a table write in clk cycles
    entry = free_hash_entry(41);
    old_value = {$urandom, $urandom};
    start = clk_edges;
    table_write(REG_HASH, entry, old_value);
    span = int'(clk_edges - start) + 6;
    $display("%t %s: core reset in each of %0d cycles of a table write", $realtime, test_name, span);

    for (int position = 0; position < span; position++) begin
      new_value = {$urandom, $urandom};
      fork
        begin
          u_host.transfer(1, REG_HASH + 12'(2 * entry), new_value[31:0], pick_drop(), rdata, low_err, answered);
          u_host.transfer(1, REG_HASH + 12'(2 * entry + 1), new_value[63:32], pick_drop(), rdata, high_err,
                          answered);
        end
        begin
          wait (u_host.outstanding);
          repeat (position) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      wait_port_ready(40);
      table_read(REG_HASH, entry, stored);
      if (!high_err && low_err) begin
        error($sformatf("reset cycle %0d: high half committed after its low half was refused", position));
      end
      if (!high_err && stored != new_value) begin
        error($sformatf("reset cycle %0d: commit answered but entry reads %h, wrote %h", position, stored, new_value));
      end else if (stored != new_value && stored != old_value) begin
        error($sformatf("reset cycle %0d: entry reads %h, neither old %h nor new %h", position, stored, old_value,
                        new_value));
      end
      old_value = stored;
    end
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int rich;
    int lean;
    bit ok;
    if (!library_clean) begin
      error("the core reset test needs a case whose records pair with their summaries");
      return;
    end
    run_register_list(1);
    choose_stale_pair(rich, lean);

    // Reset during a feature transfer, then during a record transfer
    reset_in_traffic(1, rich, lean);
    reset_in_traffic(0, rich, lean);

    // Reset in every cycle of register transfers
    write_reg(REG_CONTROL, 0);
    wait_idle();
    reset_each_cycle_of_read();
    reset_each_cycle_of_write();
    u_sink.wait_empty(2000, ok);
    if (!ok) begin
      error("no ABORTED word after the last reset");
    end
    recover_core(0);
  endtask

  // Reset the register port in every reg_clk cycle of a read
  task automatic front_reset_each_cycle(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit err;
    bit answered;
    longint start;
    int span;
    start = u_host.edges;
    expect_reg(addr, expected, 32'hFFFF_FFFF);
    span = int'(u_host.edges - start) + 3;
    $display("%t %s: port reset in each of %0d cycles of a read", $realtime, test_name, span);
    for (int position = 0; position < span; position++) begin
      fork
        u_host.transfer(0, addr, 0, pick_drop(), rdata, err, answered);
        begin
          wait (u_host.outstanding);
          repeat (position) @(posedge reg_clk);
          front_reset_pulse(4);
        end
      join
      if (answered && (err || rdata != expected)) begin
        error($sformatf("read answered before the port reset gave 0x%08h reg_err %0d", rdata, err));
      end

      // Check that no stale answer reaches the next transfers
      expect_reg(REG_ID, 32'h4B52_0100, 32'hFFFF_FF00);
      expect_reg(addr, expected, 32'hFFFF_FFFF);
    end
  endtask

  // Register port reset alone, while records are parsed
  task automatic test_front_reset();
    logic [31:0] rdata;
    logic [31:0] out_words;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] stored;
    bit err;
    bit answered;
    bit done;
    int addr;
    int entry;
    run_register_list(1);
    out_words = 0;
    for (int line = 0; line < REG_DEPTH && reg_mem[line][47:44] != 0; line++) begin
      if (reg_mem[line][47:44] == 1 && reg_mem[line][43:32] == REG_OUT_WORDS) begin
        out_words = reg_mem[line][31:0];
      end
    end
    addr = REG_DESC;
    foreach (schema_value[key]) begin
      if (key >= REG_DESC) begin
        addr = key;
        break;
      end
    end

    // Stream the case slowly while the port is reset
    u_sink.ready_percent = 50;
    u_source.gap_percent = 30;
    push_case_stream();
    done = 0;
    fork
      begin
        wait_streams(300000);
        done = 1;
      end
      begin
        // Reset during an open transfer, then access in the first cycle after it
        $display("%t %s: port reset during a transfer", $realtime, test_name);
        fork
          u_host.transfer(0, REG_RECORD_COUNT, 0, 0, rdata, err, answered);
          begin
            wait (u_host.outstanding);
            repeat ($urandom_range(1, 4)) @(posedge reg_clk);
            front_reset_pulse($urandom_range(4, 8));
          end
        join
        u_host.raise_now = 1;
        u_host.transfer(0, REG_ID, 0, pick_drop(), rdata, err, answered);
        if (!answered || err || rdata[31:8] != 24'h4B5201) begin
          error($sformatf("access in the first cycle after the port reset: reg_err %0d data 0x%08h", err, rdata));
        end

        // Raise reg_req while the port is in reset and expect one transfer
        $display("%t %s: reg_req high when the port leaves reset", $realtime, test_name);
        fork
          front_reset_pulse(6);
          begin
            wait (!reg_rst_n);
            repeat (2) @(posedge reg_clk);
            #(1.0);
            u_host.raise_in_reset(0, REG_OUT_WORDS, 0);
          end
        join
        u_host.finish_raised(pick_drop(), rdata, err, answered);
        if (!answered || err || rdata != out_words) begin
          error($sformatf("request held over the port reset: reg_err %0d data 0x%08h", err, rdata));
        end

        // Reset in every cycle of a table read
        front_reset_each_cycle(12'(addr), schema_value[addr]);
      end
    join
    check_all_counters();

    // Reset the port in every cycle of a table write
    write_reg(REG_CONTROL, 0);
    wait_idle();
    entry = free_hash_entry(3);
    old_value = {$urandom, $urandom};
    table_write(REG_HASH, entry, old_value);
    for (int position = 0; position < 24; position++) begin
      new_value = {$urandom, $urandom};
      fork
        begin
          u_host.transfer(1, REG_HASH + 12'(2 * entry), new_value[31:0], 0, rdata, err, answered);
          if (answered) begin
            u_host.transfer(1, REG_HASH + 12'(2 * entry + 1), new_value[63:32], 0, rdata, err, answered);
          end
        end
        begin
          wait (u_host.outstanding);
          repeat (position) @(posedge reg_clk);
          front_reset_pulse(4);
        end
      join
      table_read(REG_HASH, entry, stored);
      if (stored != old_value && stored != new_value) begin
        error($sformatf("port reset in write cycle %0d: entry %h, neither old %h nor new %h", position, stored,
                        old_value, new_value));
      end
      old_value = {$urandom, $urandom};
      table_write(REG_HASH, entry, old_value);
    end
    check_schema_kept(8);
  endtask

  // Keep register transfers going until told to stop
  bit background_stop;

  task automatic background_transfers();
    logic [31:0] rdata;
    bit err;
    bit answered;
    logic [11:0] addresses [4] = '{REG_ID, REG_STATUS, REG_RECORD_COUNT, REG_OUT_WORDS};
    while (!background_stop) begin
      u_host.transfer(0, addresses[$urandom_range(3)], 0, pick_drop(), rdata, err, answered);
      if (!reg_rst_n) begin
        wait (reg_rst_n);
      end
    end
    background_done = 1;
  endtask

  // Both resets at their minimum length from a random state
  task automatic test_both_resets();
    logic [31:0] rdata;
    bit err;
    bit answered;
    real offset;
    if (!library_clean) begin
      error("the reset test needs a case whose records pair with their summaries");
      return;
    end
    run_register_list(1);
    for (int round = 0; round < 4; round++) begin

      // Run random traffic and register reads for a random time
      u_sink.ready_percent = $urandom_range(30, 100);
      u_source.gap_percent = $urandom_range(0, 50);
      for (int count = $urandom_range(4, 12); count > 0; count--) begin
        push_record($urandom_range(library_size - 1));
      end
      background_stop = 0;
      background_done = 0;
      fork
        background_transfers();
      join_none
      repeat ($urandom_range(50, 2500)) @(posedge clk);

      // Pull both resets low together for their minimum lengths
      offset = $urandom_range(0, 3000) / 1000.0;
      $display("%t %s: round %0d, both resets, reg_rst_n %0.3f ns after rst_n", $realtime, test_name, round, offset);
      background_stop = 1;
      fork
        core_reset_pulse(4);
        begin
          @(negedge rst_n);
          #(offset);
          reg_rst_n = 0;
          #(4 * REG_PERIOD_NS);
          reg_rst_n = 1;
        end
      join
      wait (background_done);

      // Access in the first reg_clk cycle after both resets; either answer is allowed
      u_host.raise_now = 1;
      u_host.transfer(0, REG_ID, 0, 0, rdata, err, answered);
      if (!answered || (!err && rdata[31:8] != 24'h4B5201)) begin
        error($sformatf("first access after both resets: answered %0d reg_err %0d data 0x%08h", answered, err, rdata));
      end
      cut_record_stream();
      u_sink.ready_percent = 100;
      recover_core(2);
      for (int count = 0; count < 4; count++) begin
        push_record($urandom_range(library_size - 1));
      end
      wait_streams(100000);
      check_counters();
    end
  endtask
