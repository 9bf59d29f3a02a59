// Enable and disable tests

  // Slots before and after the change
  localparam int FIRST_AA_OFFSET = 0;
  localparam int FIRST_BB_OFFSET = 10;
  localparam int SECOND_AA_OFFSET = 20;
  localparam int SECOND_BB_OFFSET = 30;
  localparam int PAIR_CAPACITY = 8;

  // Flags of a cut record
  localparam logic [15:0] CUT_FLAGS = 16'h0009;

  // Wait lengths in clk cycles
  // Six hundred cycles leave R0 and R1 in both bank groups and R2's walk held.
  localparam int FILL_CYCLES = 600;
  localparam int QUIET_CYCLES = 300;

  // Build the float pair
  function automatic void float_pair(input int aa_offset, input int bb_offset, output schema_feature_t pair [$]);
    schema_feature_t feature;
    pair.delete();
    feature.int64 = 0;
    feature.capacity = PAIR_CAPACITY;
    feature.name = "aa";
    feature.offset = aa_offset;
    pair.push_back(feature);
    feature.name = "bb";
    feature.offset = bb_offset;
    pair.push_back(feature);
  endfunction

  // Draw float bit patterns
  function automatic void draw_floats(input int count, output logic [31:0] values [$]);
    values.delete();
    for (int index = 0; index < count; index++) begin
      values.push_back($urandom);
    end
  endfunction

  // Check that nothing is sent
  task automatic expect_quiet(input int cycles, input string waiting);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (feat_valid) begin
        error($sformatf("a word came %0d cycles after the last expected one, while ENABLE is 0 and %s should wait",
                        cycle, waiting));
        return;
      end
    end
  endtask

  // Take the expected words
  task automatic take_expected(input string what);
    bit done;
    u_sink.wait_empty(4000, done);
    if (!done) begin
      error($sformatf("%s not taken, %0d words still expected", what, u_sink.expect_queue.size()));
    end
  endtask

  // Disable under traffic
  // A record that waits for ENABLE waits in the ingress buffer, so
  // STATUS.FIFO_EMPTY reads 0 while R3 waits, also when no R4 follows it.
  task automatic disable_under_traffic(input int unknown_bytes, input int record_count);
    string names [5] = '{"aa", "bb", "aa", "bb", "aa"};
    int counts [5] = '{3, 2, 2, 1, 4};
    int first_offset [5] = '{FIRST_AA_OFFSET, FIRST_BB_OFFSET, FIRST_AA_OFFSET, FIRST_BB_OFFSET, FIRST_AA_OFFSET};
    int second_offset [5] = '{SECOND_AA_OFFSET, SECOND_BB_OFFSET, SECOND_AA_OFFSET, SECOND_BB_OFFSET,
                              SECOND_AA_OFFSET};
    logic [31:0] values [5][$];
    byte_string_t payloads [5];
    byte_string_t records [5];
    byte_string_t entries [$];
    byte_string_t unknown;
    byte_string_t filler;
    schema_feature_t placement [$];

    // Build R0 to R4
    for (int index = 0; index < unknown_bytes; index++) begin
      filler.push_back(8'($urandom));
    end
    for (int record = 0; record < 5; record++) begin
      draw_floats(counts[record], values[record]);
      entries.delete();
      entries.push_back(float_entry(names[record], values[record]));
      unknown.delete();
      if (record == 2) begin
        unknown = length_field(9, filler);
      end
      payloads[record] = example_payload(unknown, entries);
      records[record] = framed_record(payloads[record]);
    end
    $display("%t enable: field 9 of %0d bytes, records of %0d, %0d, %0d, %0d and %0d beats, R0 to R%0d sent",
             $realtime, unknown_bytes, record_beats(records[0]), record_beats(records[1]), record_beats(records[2]),
             record_beats(records[3]), record_beats(records[4]), record_count - 1);

    // Enable the first schema
    float_pair(FIRST_AA_OFFSET, FIRST_BB_OFFSET, placement);
    write_reg(REG_CONTROL, 0);
    wait_idle();
    load_schema(placement, 0);
    write_reg(REG_CONTROL, 1);
    u_sink.ready_percent = 0;

    // Send the records back to back
    for (int record = 0; record < record_count; record++) begin
      push_built_record(records[record]);
    end
    for (int record = 0; record < 3; record++) begin
      expect_floats(first_offset[record], values[record]);
      expect_kept(payloads[record].size(), 1);
    end

    // Fill both bank groups
    repeat (FILL_CYCLES) @(posedge clk);
    expect_reg(REG_STATUS, 32'b0001, 32'b1111);

    // Disable during R2
    write_reg(REG_CONTROL, 0);
    expect_reg(REG_STATUS, 32'b0001, 32'b1111);
    $display("%t enable: ENABLE written 0 with R2 held", $realtime);

    // Take R0 to R2
    u_sink.ready_percent = 100;
    take_expected("R0 to R2");

    // Check that R3 waits
    expect_quiet(QUIET_CYCLES, "R3");
    expect_reg(REG_STATUS, 32'b0010, 32'b1111);

    // Change the schema while R3 waits
    float_pair(SECOND_AA_OFFSET, SECOND_BB_OFFSET, placement);
    load_schema(placement, 0);
    for (int record = 3; record < record_count; record++) begin
      expect_floats(second_offset[record], values[record]);
      expect_kept(payloads[record].size(), 1);
    end
    write_reg(REG_CONTROL, 1);
    wait_streams(20000);
    if (record_count == 5) begin
      $display("%t enable: R3 and R4 parsed with the second schema", $realtime);
    end else begin
      $display("%t enable: R3 parsed with the second schema", $realtime);
    end
  endtask

  // Disable in a cut record
  task automatic disable_in_cut_record();
    logic [31:0] open_values [$];
    logic [31:0] next_values [$];
    byte_string_t entries [$];
    byte_string_t prefix;
    byte_string_t open_payload;
    byte_string_t next_payload;
    byte_string_t open_record;
    byte_string_t next_record;
    schema_feature_t placement [$];

    // Build both records
    draw_floats(8, open_values);
    entries.push_back(float_entry("aa", open_values));
    open_payload = example_payload(prefix, entries);
    open_record = framed_record(open_payload);
    draw_floats(2, next_values);
    entries.delete();
    entries.push_back(float_entry("bb", next_values));
    next_payload = example_payload(prefix, entries);
    next_record = framed_record(next_payload);
    $display("%t enable: cut record of %0d beats, %0d sent", $realtime, record_beats(open_record),
             record_beats(open_record) - 1);

    // Hold back the last beat
    u_sink.ready_percent = 100;
    push_record_beats(open_record, 0, record_beats(open_record) - 2);
    wait (u_source.beat_queue.size() == 0);

    // Check that the open record leaves the buffer empty
    repeat (40) @(posedge clk);
    expect_reg(REG_STATUS, 32'b1001, 32'b1111);

    // Disable the open record
    write_reg(REG_CONTROL, 0);
    expect_reg(REG_STATUS, 32'b1001, 32'b1111);
    $display("%t enable: ENABLE written 0 with the record open", $realtime);

    // Cut it with rec_start
    expect_dropped(CUT_FLAGS, open_payload.size());
    push_built_record(next_record);
    take_expected("the cut record's summary");

    // Check that the next record waits
    // It waits in the ingress buffer, so STATUS.FIFO_EMPTY reads 0 although
    // nothing was sent behind it.
    expect_quiet(QUIET_CYCLES, "the record after the cut");
    expect_reg(REG_STATUS, 32'b0010, 32'b1111);

    // Enable the first schema again
    float_pair(FIRST_AA_OFFSET, FIRST_BB_OFFSET, placement);
    load_schema(placement, 0);
    expect_floats(FIRST_BB_OFFSET, next_values);
    expect_kept(next_payload.size(), 1);
    write_reg(REG_CONTROL, 1);
    wait_streams(20000);
    $display("%t enable: the record after the cut parsed with the first schema", $realtime);
  endtask

  // Records waiting for ENABLE
  task automatic test_enable();
    int unknown_lengths [4] = '{8, 17, 24, 33};
    schema_feature_t placement [$];

    // Load the float pair
    $display("%t enable: loading the float pair schema", $realtime);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    write_reg(REG_CONTROL, 0);
    wait_idle();
    write_reg(REG_OUT_WORDS, 1024);
    float_pair(FIRST_AA_OFFSET, FIRST_BB_OFFSET, placement);
    load_schema(placement, 1);

    // Vary the length of R2
    // Field 9 moves R3's first beat against the end of R2's walk.
    foreach (unknown_lengths[index]) begin
      disable_under_traffic(unknown_lengths[index], 5);
    end

    // Leave R3 last, three beats long
    disable_under_traffic(8, 4);

    // Cut an open record
    disable_in_cut_record();
    check_counters();
  endtask
