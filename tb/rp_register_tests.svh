// Register port tests

  // Last value written to each table and matrix address by the case's register list
  logic [31:0] schema_value [int];

  task automatic collect_schema_values();
    logic [3:0] op;
    logic [11:0] addr;
    schema_value.delete();
    for (int line = 0; line < REG_DEPTH; line++) begin
      op = reg_mem[line][47:44];
      addr = reg_mem[line][43:32];
      if (op == 0) begin
        break;
      end
      if (op == 1 && addr >= REG_MATRIX) begin
        schema_value[int'(addr)] = reg_mem[line][31:0];
      end
    end
  endtask

  // Find a hash table entry that the loaded schema does not use
  function automatic int free_hash_entry(input int first);
    for (int entry = first; entry < first + 256; entry++) begin
      if (!schema_value.exists(REG_HASH + 2 * (entry % 256))) begin
        return entry % 256;
      end
    end
    return first;
  endfunction

  // Read back part of the loaded schema
  task automatic check_schema_kept(input int reads);
    int addresses[$];
    int pick;
    foreach (schema_value[addr]) begin
      addresses.push_back(addr);
    end
    for (int count = 0; count < reads && addresses.size() != 0; count++) begin
      pick = $urandom_range(addresses.size() - 1);
      expect_reg(12'(addresses[pick]), schema_value[addresses[pick]], 32'hFFFF_FFFF);
    end
  endtask

  // Pick a case, its own when the model wrote one
  function automatic string case_for(input string name);
    int fd;
    fd = $fopen({"tests/cases/", name, "/regs.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      return name;
    end
    return "mixed";
  endfunction

  // Read a counter while records flow and bound it by the summaries taken
  task automatic counter_read_bounded(input logic [11:0] addr);
    longint taken_before;
    longint taken_after;
    logic [31:0] rdata;
    bit err;
    taken_before = addr == REG_RECORD_COUNT ? u_sink.records_taken : u_sink.dropped_taken;
    access_reg(0, addr, 0, rdata, err);
    taken_after = addr == REG_RECORD_COUNT ? u_sink.records_taken : u_sink.dropped_taken;
    if (err) begin
      error($sformatf("counter read of 0x%03h answered reg_err", addr));
    end else if (rdata < taken_before || rdata > taken_after) begin
      error($sformatf("counter 0x%03h read %0d while %0d to %0d summaries were taken", addr, rdata, taken_before,
                      taken_after));
    end
  endtask

  // Run a list of transfers with one fixed drop delay
  task automatic transfers_with_drop(input int drop_delay);
    logic [31:0] rdata;
    bit err;
    bit answered;
    logic [31:0] value;
    logic [31:0] row;

    // Alternate writes and reads of different registers so a late answer shows
    for (int round = 0; round < 4; round++) begin
      value = $urandom_range(1024);
      row = $urandom;
      u_host.transfer(1, REG_OUT_WORDS, value, drop_delay, rdata, err, answered);
      if (!answered || err) begin
        error($sformatf("drop delay %0d: OUT_WORDS write refused", drop_delay));
      end
      u_host.transfer(0, REG_ID, 0, drop_delay, rdata, err, answered);
      if (!answered || err || rdata[31:8] != 24'h4B5201) begin
        error($sformatf("drop delay %0d: ID read gave 0x%08h", drop_delay, rdata));
      end
      u_host.transfer(1, REG_MATRIX + 12'(2 * round + 1), row, drop_delay, rdata, err, answered);
      if (!answered || err) begin
        error($sformatf("drop delay %0d: matrix write refused", drop_delay));
      end
      u_host.transfer(0, REG_OUT_WORDS, 0, drop_delay, rdata, err, answered);
      if (!answered || err || rdata != value) begin
        error($sformatf("drop delay %0d: OUT_WORDS read 0x%08h, expected 0x%08h", drop_delay, rdata, value));
      end
      u_host.transfer(0, REG_MATRIX + 12'(2 * round + 1), 0, drop_delay, rdata, err, answered);
      if (!answered || err || rdata != row) begin
        error($sformatf("drop delay %0d: matrix read 0x%08h, expected 0x%08h", drop_delay, rdata, row));
      end
      u_host.transfer(0, REG_CONTROL, 0, drop_delay, rdata, err, answered);
      if (!answered || err || rdata != 0) begin
        error($sformatf("drop delay %0d: CONTROL read 0x%08h", drop_delay, rdata));
      end
    end
  endtask

  // Clear VALID in one descriptor and expect its record's key to go unmatched
  task automatic invalid_descriptor_check();
    int record;
    int offset;
    int entry;
    logic [127:0] summary;
    logic [63:0] descriptor;
    record = -1;
    offset = -1;
    entry = -1;

    // Find a kept record that writes one slot, and the slot's count word
    for (int candidate = 0; candidate < library_size && record < 0; candidate++) begin
      summary = expect_mem[record_summary_word[candidate]][127:0];
      if (!summary[FLAG_DROPPED] && summary[71:63] == 9'd1 && record_summary_word[candidate] > record_first_word[candidate]) begin
        record = candidate;
      end
    end
    if (record < 0) begin
      error("no record with one matched feature");
      return;
    end
    for (int word = record_first_word[record]; word < record_summary_word[record] && offset < 0; word++) begin
      if (expect_mem[word][127:0] != '0) begin
        offset = word - record_first_word[record];
      end
    end

    // Find its descriptor among the loaded ones
    for (int index = 0; index < 256 && entry < 0; index++) begin
      if (schema_value.exists(REG_DESC + 2 * index) && schema_value[REG_DESC + 2 * index][0]
          && int'(schema_value[REG_DESC + 2 * index][11:2]) == offset) begin
        entry = index;
      end
    end
    if (entry < 0) begin
      error($sformatf("no valid descriptor with offset %0d", offset));
      return;
    end
    $display("%t regs: record %0d with descriptor %0d not valid", $realtime, record, entry);
    descriptor = {schema_value[REG_DESC + 2 * entry + 1], schema_value[REG_DESC + 2 * entry]};

    // Send the record with VALID cleared; only its summary comes, with the key unmatched
    write_reg(REG_CONTROL, 0);
    wait_idle();
    table_write(REG_DESC, entry, descriptor & ~64'h1);
    write_reg(REG_CONTROL, 1);
    for (int beat = record_first_beat[record]; beat <= record_last_beat[record]; beat++) begin
      u_source.push(beat_mem[beat]);
    end
    summary = expect_mem[record_summary_word[record]][127:0];
    summary[62:52] = 11'd0;
    summary[71:63] = summary[71:63] - 9'd1;
    summary[80:72] = summary[80:72] + 9'd1;
    summary[11] = 1'b0;
    u_sink.push(1, summary, 1);
    wait_streams(20000);

    // Restore the descriptor and send the record again
    write_reg(REG_CONTROL, 0);
    wait_idle();
    table_write(REG_DESC, entry, descriptor);
    write_reg(REG_CONTROL, 1);
    push_record(record);
    wait_streams(20000);
  endtask

  // Register map, access rules, handshake and counters
  task automatic test_regs();
    logic [31:0] rdata;
    logic [31:0] matrix [128];
    logic [63:0] entry;
    logic [63:0] stored;
    bit err;
    bit done;
    int beats_before;
    int long_record;
    int waiting;
    int quiet;
    int unmapped [10] = '{12'h007, 12'h03F, 12'h07F, 12'h100, 12'h2A5, 12'h3FF, 12'h800, 12'hA00, 12'hC01, 12'hFFF};
    int refused [5] = '{1025, 1500, 2047, 2048, 32'h8000_0400};
    int accepted [5] = '{0, 1, 513, 1023, 1024};


    // Refuse unmapped addresses both ways
    $display("%t regs: unmapped and read-only addresses", $realtime);
    foreach (unmapped[index]) begin
      read_refused(12'(unmapped[index]));
      write_refused(12'(unmapped[index]), $urandom);
    end

    // Keep UNMATCHED_COUNT reserved
    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
    write_refused(REG_UNMATCHED, 32'hFFFF_FFFF);
    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);

    // Refuse writes to read-only registers
    write_refused(REG_STATUS, 32'hFFFF_FFFF);
    write_refused(REG_RECORD_COUNT, 32'h1234_5678);
    write_refused(REG_DROP_COUNT, 32'h8765_4321);
    write_refused(REG_ID, 32'h0);
    check_reset_values();
    expect_reg(REG_ID, 32'h4B52_0100, 32'hFFFF_FF00);

    // Keep only ENABLE in CONTROL
    $display("%t regs: CONTROL and OUT_WORDS", $realtime);
    write_reg(REG_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'b1010, 32'hF);
    write_reg(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 1, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'b1011, 32'hF);

    // Refuse schema and OUT_WORDS writes while enabled
    write_refused(REG_OUT_WORDS, 100);
    write_refused(REG_MATRIX + 12'd5, 32'hDEAD_BEEF);
    write_refused(REG_HASH + 12'd10, 32'h1111_1111);
    write_refused(REG_DESC + 12'd10, 32'h2222_2222);
    write_reg(REG_CONTROL, 0);
    expect_reg(REG_STATUS, 32'b1010, 32'hF);
    write_refused(REG_HASH + 12'd11, 32'h3333_3333);
    expect_reg(REG_OUT_WORDS, 1024, 32'hFFFF_FFFF);

    // Bound OUT_WORDS at 1024
    foreach (refused[index]) begin
      write_refused(REG_OUT_WORDS, refused[index]);
      expect_reg(REG_OUT_WORDS, 1024, 32'hFFFF_FFFF);
    end
    foreach (accepted[index]) begin
      write_reg(REG_OUT_WORDS, accepted[index]);
      expect_reg(REG_OUT_WORDS, accepted[index], 32'hFFFF_FFFF);
    end

    // Write and read back every matrix half
    $display("%t regs: matrix rows", $realtime);
    for (int half = 0; half < 128; half++) begin
      matrix[half] = $urandom;
      write_reg(REG_MATRIX + 12'(half), matrix[half]);
    end
    for (int half = 127; half >= 0; half--) begin
      expect_reg(REG_MATRIX + 12'(half), matrix[half], 32'hFFFF_FFFF);
    end

    // Commit table words with the high half only after a staged low half
    $display("%t regs: table staging", $realtime);
    entry = {$urandom, $urandom};
    table_write(REG_HASH, 17, entry);
    table_read(REG_HASH, 17, stored);
    if (stored != entry) begin
      error($sformatf("hash entry 17 read %h, wrote %h", stored, entry));
    end
    write_refused(REG_HASH + 12'(2 * 17 + 1), $urandom);
    table_read(REG_HASH, 17, stored);
    if (stored != entry) begin
      error($sformatf("hash entry 17 changed by a refused high write: %h", stored));
    end

    // Refuse a high half of another entry or another table
    table_write(REG_HASH, 19, 64'h0123_4567_89AB_CDEF);
    table_write(REG_DESC, 18, 64'h0000_0000_0000_1234);
    write_reg(REG_HASH + 12'(2 * 18), 32'h5555_5555);
    write_refused(REG_HASH + 12'(2 * 19 + 1), 32'h6666_6666);
    write_refused(REG_DESC + 12'(2 * 18 + 1), 32'h7777_7777);
    table_read(REG_HASH, 19, stored);
    if (stored != 64'h0123_4567_89AB_CDEF) begin
      error($sformatf("hash entry 19 read %h after refused writes", stored));
    end
    table_read(REG_DESC, 18, stored);
    if (stored != 64'h0000_0000_0000_1234) begin
      error($sformatf("descriptor entry 18 read %h after refused writes", stored));
    end

    // Replace a staged low half and read the stored word while staged
    table_write(REG_DESC, 21, 64'h0000_0000_00AB_C000);
    write_reg(REG_DESC + 12'(2 * 21), 32'h0011_1110);
    write_reg(REG_DESC + 12'(2 * 21), 32'h0022_2220);
    table_read(REG_DESC, 21, stored);
    if (stored != 64'h0000_0000_00AB_C000) begin
      error($sformatf("descriptor entry 21 read %h while a low half was staged", stored));
    end
    write_reg(REG_DESC + 12'(2 * 21 + 1), 32'h0000_0000);
    table_read(REG_DESC, 21, stored);
    if (stored != 64'h0000_0000_0022_2220) begin
      error($sformatf("descriptor entry 21 read %h after the second low half", stored));
    end
    write_refused(REG_DESC + 12'(2 * 21 + 1), 32'h0000_0001);

    // Handshake with hosts that drop reg_req late
    for (int drop_delay = 1; drop_delay <= 3; drop_delay++) begin
      $display("%t regs: host dropping reg_req %0d cycles after reg_ack", $realtime, drop_delay);
      transfers_with_drop(drop_delay);
    end

    // Refuse every access while the core is held in reset
    $display("%t regs: accesses during a core reset", $realtime);
    write_reg(REG_OUT_WORDS, 700);
    write_reg(REG_MATRIX + 12'd9, 32'hA5A5_0F0F);
    write_reg(REG_HASH + 12'(2 * 30), 32'h1357_9BDF);
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 0;
    repeat (4) @(posedge clk);
    read_refused(REG_ID);
    read_refused(REG_HASH + 12'(2 * 17));
    write_refused(REG_CONTROL, 1);
    write_refused(REG_MATRIX + 12'd9, 32'h0);
    write_refused(REG_HASH + 12'(2 * 30 + 1), 32'h2468_ACE0);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1;
    wait_port_ready(40);
    wait_sweep_done();
    check_reset_values();
    expect_reg(REG_MATRIX + 12'd9, 32'hA5A5_0F0F, 32'hFFFF_FFFF);
    table_read(REG_HASH, 17, stored);
    if (stored != entry) begin
      error($sformatf("hash entry 17 read %h after the core reset, expected %h", stored, entry));
    end

    // Clear a staged low half with the core reset
    write_refused(REG_HASH + 12'(2 * 30 + 1), 32'h2468_ACE0);

    // Load the schema and stream records while reading counters and tables
    $display("%t regs: counters and table reads during traffic", $realtime);
    run_register_list(1);
    collect_schema_values();
    u_sink.ready_percent = 40;
    u_source.gap_percent = 10;
    push_case_stream();
    done = 0;
    fork
      begin
        wait_streams(200000);
        done = 1;
      end
      begin
        while (!done) begin
          case ($urandom_range(3))
            0: counter_read_bounded(REG_RECORD_COUNT);
            1: counter_read_bounded(REG_DROP_COUNT);
            2: check_schema_kept(1);
            default: expect_reg(REG_STATUS, 32'b0001, 32'b0101);
          endcase
        end
      end
    join
    check_all_counters();

    // Disable in the middle of a long record
    long_record = -1;
    for (int record = 0; record < library_size; record++) begin
      if (record_last_beat[record] - record_first_beat[record] > 400) begin
        long_record = record;
        break;
      end
    end
    if (long_record < 0) begin
      error("the case has no long record to disable in");
    end else begin
      $display("%t regs: disable during record %0d", $realtime, long_record);
      u_sink.ready_percent = 100;
      u_source.gap_percent = 0;
      beats_before = int'(u_source.beats_taken);
      push_record(long_record);
      wait (u_source.beats_taken > beats_before + 150);
      write_reg(REG_CONTROL, 0);
      expect_reg(REG_STATUS, 32'b0001, 32'b0111);
      write_refused(REG_OUT_WORDS, 512);
      write_refused(REG_MATRIX + 12'd3, 32'h0F0F_0F0F);
      if (u_sink.expect_queue.size() < 100) begin
        error("the long record ended before the checks in it");
      end
      push_record(0);
      waiting = record_summary_word[0] - record_first_word[0] + 1;
      for (int cycle = 0; cycle < 4000 && u_sink.expect_queue.size() > waiting; cycle++) begin
        @(posedge clk);
      end
      repeat (300) @(posedge clk);
      if (u_sink.expect_queue.size() != record_summary_word[0] - record_first_word[0] + 1) begin
        error("a record after the disable was parsed");
      end
      expect_reg(REG_STATUS, 32'b0010, 32'b1111);
      write_reg(REG_CONTROL, 1);
      wait_streams(20000);
    end

    // Skip a feature whose descriptor is not valid
    invalid_descriptor_check();

    // Hold records in the ingress while disabled
    $display("%t regs: ingress while disabled", $realtime);
    write_reg(REG_CONTROL, 0);
    expect_reg(REG_STATUS, 32'b1010, 32'hF);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    beats_before = int'(u_source.beats_taken);
    for (int record = 0; record < library_size && u_source.beat_queue.size() < FIFO_BEATS + 40; record++) begin
      push_record(record);
    end
    quiet = 0;
    repeat (600) begin
      @(posedge clk);
      if (feat_valid) begin
        quiet++;
      end
    end
    if (quiet != 0) begin
      error("feature words sent while the parser was disabled");
    end
    if (u_source.beats_taken - beats_before < FIFO_BEATS || u_source.beats_taken - beats_before > FIFO_BEATS + 4) begin
      error($sformatf("the ingress took %0d beats while disabled, it holds %0d", u_source.beats_taken - beats_before,
                      FIFO_BEATS));
    end
    expect_reg(REG_STATUS, 32'b0010, 32'hF);
    write_reg(REG_CONTROL, 1);
    wait_streams(200000);
    check_counters();
  endtask
