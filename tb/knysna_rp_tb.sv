// Knysna-RP top-level testbench

`timescale 1ns/1ps

`include "rp_host_driver.sv"
`include "rp_record_driver.sv"
`include "rp_feature_checker.sv"

module knysna_rp_tb;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_OUT_WORDS = 12'h002;
  localparam logic [11:0] REG_RECORD_COUNT = 12'h003;
  localparam logic [11:0] REG_DROP_COUNT = 12'h004;
  localparam logic [11:0] REG_ID = 12'h005;
  localparam logic [11:0] REG_UNMATCHED = 12'h006;
  localparam logic [11:0] REG_MATRIX = 12'h080;
  localparam logic [11:0] REG_HASH = 12'h400;
  localparam logic [11:0] REG_DESC = 12'h600;

  // Status bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_SWEEPING = 2;
  localparam int STATUS_FIFO_EMPTY = 3;

  // Case file sizes
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int REG_DEPTH = 1 << 12;
  localparam int RECORD_DEPTH = 1 << 12;

  // Port timing
  localparam real REG_PERIOD_NS = 4.0;
  localparam int FIFO_BEATS = 128;
  localparam int SWEEP_CYCLES = 256;

  // Summary fields
  localparam int FLAG_DROPPED = 0;
  localparam int FLAG_ABORTED = 10;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         rec_start;
  logic         rec_end;
  logic [15:0]  rec_byte_en;
  logic         feat_valid;
  logic         feat_ready;
  logic [127:0] feat_data;
  logic         feat_summary;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int period_ps;
  real reg_phase_ns;
  int errors;
  int lanes;
  real watchdog_ns;
  real stream_start_ns;
  real stream_end_ns;

  // Design under test
  knysna_rp dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .rec_byte_en(rec_byte_en),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_summary(feat_summary),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stream drivers, register host and checker
  rp_host_driver u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  rp_record_driver u_source (
    .clk(clk),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .rec_byte_en(rec_byte_en)
  );

  rp_feature_checker u_sink (
    .clk(clk),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_summary(feat_summary)
  );

  // Case data
  logic [151:0] beat_mem [BEAT_DEPTH];
  logic [131:0] expect_mem [EXPECT_DEPTH];
  logic [47:0]  reg_mem [REG_DEPTH];
  logic [47:0]  counter_mem [16];
  logic [31:0]  record_mem [RECORD_DEPTH];
  logic [31:0]  rate_mem [RECORD_DEPTH];
  int beat_total;
  int expect_total;
  int record_total;
  bit have_rates;
  bit have_counters;

  // Records of the case, when beats and summaries pair up one to one
  bit library_clean;
  int library_size;
  int record_first_beat [RECORD_DEPTH];
  int record_last_beat [RECORD_DEPTH];
  int record_first_word [RECORD_DEPTH];
  int record_summary_word [RECORD_DEPTH];

  // Core reset window, counted in clk edges
  longint clk_edges;
  int core_low_edges;
  longint core_rise_edge;
  bit core_reset_seen;
  bit ready_rise_checked;
  longint beats_at_reset;
  bit checks_on;

  // Cycle fields of a summary word
  function automatic int record_cycles(input logic [127:0] summary);
    return int'(summary[102:81]);
  endfunction

  function automatic int value_cycles(input logic [127:0] summary);
    return int'(summary[124:103]);
  endfunction

  function automatic int ceil_div(input longint numerator, input longint denominator);
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  task automatic error(input string text);
    errors++;
    $display("ERROR %t bench: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_host.errors + u_sink.errors;
  endfunction

  // Read the run's options
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9411;
    end
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    period_ns = period_ps / 1000.0;
    reg_phase_ns = $urandom_range(3999) / 1000.0;
    $timeformat(-9, 3, " ns", 14);
  end

  // Generate the core clock
  initial begin
    clk = 0;
    #0.001;
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  // Generate the register clock at a random phase
  initial begin
    reg_clk = 0;
    #0.001;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
    end
  end

  // Hold reset and scan inputs at power-up
  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    scan_in = 16'($urandom);
    clk_edges = 0;
    core_low_edges = 0;
    core_rise_edge = 0;
    core_reset_seen = 0;
    ready_rise_checked = 1;
    beats_at_reset = 0;
    checks_on = 0;
  end

  // Count clk edges around core resets
  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_reset_seen = 1;
    end else begin
      if (core_low_edges != 0) begin
        core_rise_edge = clk_edges;
        ready_rise_checked = 0;
      end
      core_low_edges = 0;
    end
  end

  // Check the clk-domain outputs against the reset rules
  always begin
    longint since;
    bit feat_held;
    bit ready_held;
    @(posedge clk);
    #(period_ns / 16.0);
    // Read after edge k, a port shows what edge k + 1 samples, so the third edge after
    // rst_n falls is checked here after the second.
    since = clk_edges - core_rise_edge;
    feat_held = core_low_edges >= 2 || (core_low_edges == 0 && core_reset_seen && since <= 1);
    ready_held = core_low_edges >= 2 || (core_low_edges == 0 && core_reset_seen && since <= SWEEP_CYCLES + 1);
    u_sink.core_held = feat_held;
    u_sink.core_falling = core_low_edges != 0;

    // Restart the expected streams once the logic is held
    if (core_low_edges == 3) begin
      u_sink.reset_expect();
      u_sink.check_enable = 1;
      beats_at_reset = u_source.beats_taken;
      checks_on = 1;
    end

    if (checks_on) begin
      if (feat_held && feat_valid) begin
        error("feat_valid high while the core is held in reset");
      end
      if (ready_held && rec_ready) begin
        error($sformatf("rec_ready high in reset or in the sweep (%0d edges low, %0d cycles after release)",
                        core_low_edges, since));
      end
      if (core_low_edges == 0 && !ready_rise_checked && since == 300) begin
        ready_rise_checked = 1;
        if (!rec_ready) begin
          error("rec_ready still low 300 cycles after the core reset ended");
        end
      end
      if (core_low_edges == 0 && since > 300 && !rec_ready && u_source.beats_taken - beats_at_reset < FIFO_BEATS) begin
        error($sformatf("rec_ready low with only %0d beats taken since reset", u_source.beats_taken - beats_at_reset));
      end
      if (scan_out != 16'h0) begin
        error("scan_out not 0");
      end
    end
  end

  // Check that clk-domain outputs only move at edges
  always begin
    logic [146:0] early;
    @(posedge clk);
    #(period_ns / 16.0);
    early = {rec_ready, feat_valid, feat_summary, feat_data, scan_out};
    #(period_ns * 7.0 / 8.0);
    if (checks_on && early != {rec_ready, feat_valid, feat_summary, feat_data, scan_out}) begin
      error("a clk-domain output changed between clock edges");
    end
  end

  // Check that register outputs only move at edges
  always begin
    logic [33:0] early;
    @(posedge reg_clk);
    #(0.125);
    early = {reg_ack, reg_err, reg_rdata};
    #(3.75);
    if (u_host.check_enable && early != {reg_ack, reg_err, reg_rdata}) begin
      error("a register output changed between reg_clk edges");
    end
  end

  // Stop on errors and on the watchdog
  initial begin
    #1;
    forever begin
      #(100.0);
      if (total_errors() != 0) begin
        #(200.0);
        $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
        $finish;
      end
      if ($realtime > watchdog_ns) begin
        $display("ERROR %t bench: watchdog expired in %s", $realtime, test_name);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // Register access
  function automatic int pick_drop();
    return $urandom_range(3);
  endfunction

  task automatic access_reg(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    bit answered;
    u_host.transfer(write, addr, wdata, pick_drop(), rdata, err, answered);
    if (!answered) begin
      error($sformatf("transfer to 0x%03h ended by a port reset", addr));
    end
  endtask

  // Register operations, run one at a time by a single process
  localparam int OP_WRITE = 0;
  localparam int OP_WRITE_REFUSED = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_READ_REFUSED = 4;

  int op_kind;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [31:0] op_result;
  bit op_pending = 0;
  bit op_done = 0;

  task automatic register_op(input int kind, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] mask, output logic [31:0] result);
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_done = 0;
    op_pending = 1;
    wait (op_done);
    result = op_result;
  endtask

  always begin
    logic [31:0] rdata;
    bit err;
    bit write;
    wait (op_pending);
    op_pending = 0;
    write = op_kind == OP_WRITE || op_kind == OP_WRITE_REFUSED;
    access_reg(write, op_addr, write ? op_data : 32'h0, rdata, err);
    op_result = rdata;
    case (op_kind)
      OP_WRITE: begin
        if (err) begin
          error($sformatf("write 0x%08h to 0x%03h answered reg_err", op_data, op_addr));
        end
      end
      OP_WRITE_REFUSED: begin
        if (!err) begin
          error($sformatf("write 0x%08h to 0x%03h not refused", op_data, op_addr));
        end
      end
      OP_READ_REFUSED: begin
        if (!err) begin
          error($sformatf("read of 0x%03h not refused", op_addr));
        end
      end
      default: begin
        if (err) begin
          error($sformatf("read of 0x%03h answered reg_err", op_addr));
        end else if (op_kind == OP_EXPECT && (rdata & op_mask) != (op_data & op_mask)) begin
          error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", op_addr, rdata, op_data,
                          op_mask));
        end
      end
    endcase
    op_done = 1;
  end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] result;
    register_op(OP_WRITE, addr, wdata, 0, result);
  endtask

  task automatic write_refused(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] result;
    register_op(OP_WRITE_REFUSED, addr, wdata, 0, result);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    register_op(OP_READ, addr, 0, 0, rdata);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] result;
    register_op(OP_EXPECT, addr, expected, mask, result);
  endtask

  task automatic read_refused(input logic [11:0] addr);
    logic [31:0] result;
    register_op(OP_READ_REFUSED, addr, 0, 0, result);
  endtask

  task automatic table_write(input logic [11:0] base, input int entry, input logic [63:0] value);
    write_reg(base + 12'(2 * entry), value[31:0]);
    write_reg(base + 12'(2 * entry + 1), value[63:32]);
  endtask

  task automatic table_read(input logic [11:0] base, input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(base + 12'(2 * entry), low);
    read_reg(base + 12'(2 * entry + 1), high);
    value = {high, low};
  endtask

  // Wait until the port answers without reg_err
  task automatic wait_port_ready(input int tries);
    logic [31:0] rdata;
    bit err;
    bit answered;
    for (int attempt = 0; attempt < tries; attempt++) begin
      u_host.transfer(0, REG_ID, 0, 0, rdata, err, answered);
      if (answered && !err) begin
        if (rdata[31:8] != 24'h4B5201) begin
          error($sformatf("ID read 0x%08h after a reset", rdata));
        end
        return;
      end
    end
    error("the register port still answers reg_err");
  endtask

  // Read STATUS early in the sweep that follows a core reset
  task automatic check_status_in_sweep();
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (clk_edges - core_rise_edge < 200) begin
      if (status != 32'b1110) begin
        error($sformatf("STATUS 0x%08h %0d cycles after a core reset, expected the sweep", status,
                        clk_edges - core_rise_edge));
      end
    end else if (status[STATUS_ENABLED]) begin
      error($sformatf("STATUS 0x%08h enabled after a core reset", status));
    end
  endtask

  // Wait for the zero sweep to end
  task automatic wait_sweep_done();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_reg(REG_STATUS, status);
      if (!status[STATUS_SWEEPING]) begin
        return;
      end
    end
    error("STATUS.SWEEPING never cleared");
  endtask

  // Wait until the parser reports idle
  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_reg(REG_STATUS, status);
      if (status[STATUS_IDLE]) begin
        return;
      end
    end
    error("STATUS.IDLE never set");
  endtask

  // Check the registers after a core reset
  task automatic check_reset_values();
    expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF);
    expect_reg(REG_OUT_WORDS, 1024, 32'hFFFF_FFFF);
    expect_reg(REG_RECORD_COUNT, 0, 32'hFFFF_FFFF);
    expect_reg(REG_DROP_COUNT, 0, 32'hFFFF_FFFF);
    expect_reg(REG_UNMATCHED, 0, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'b1010, 32'hFFFF_FFFF);
  endtask

  // Load the case files
  task automatic load_case(input string name);
    int fd;
    string folder;
    string pairing;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    fd = $fopen({folder, "regs.hex"}, "r");
    if (fd == 0) begin
      error({"missing case ", folder});
      return;
    end
    $fclose(fd);
    $readmemh({folder, "regs.hex"}, reg_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    have_counters = 0;
    fd = $fopen({folder, "counters.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({folder, "counters.hex"}, counter_mem);
      have_counters = 1;
    end
    have_rates = 0;
    fd = $fopen({folder, "rates.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({folder, "rates.hex"}, rate_mem);
      have_rates = 1;
    end

    // Find the end markers
    beat_total = 0;
    while (beat_total < BEAT_DEPTH && beat_mem[beat_total] != '0) begin
      beat_total++;
    end
    expect_total = 0;
    while (expect_total < EXPECT_DEPTH && expect_mem[expect_total] != '1) begin
      expect_total++;
    end
    record_total = 0;
    for (int word = 0; word < expect_total; word++) begin
      if (expect_mem[word][128] && !expect_mem[word][FLAG_ABORTED]) begin
        record_total++;
      end
    end
    if (expect_total == 0 || expect_mem[0][128:0] != {1'b1, 128'h400}) begin
      error("expect.hex does not start with the ABORTED summary word");
    end
    build_library();
    pairing = library_clean ? "one summary per record" : "records and summaries do not pair";
    $display("case %s: %0d beats, %0d feature words, %0d records, %s", name, beat_total, expect_total,
             record_total, pairing);
  endtask

  // Pair each record's beats with its expected words
  task automatic build_library();
    bit in_record;
    int word;
    library_clean = 1;
    library_size = 0;
    in_record = 0;
    for (int beat = 0; beat < beat_total; beat++) begin
      if (beat_mem[beat][147]) begin
        if (in_record) begin
          library_clean = 0;
        end
        in_record = 1;
        record_first_beat[library_size] = beat;
      end else if (!in_record) begin
        library_clean = 0;
      end
      if (beat_mem[beat][146] && in_record) begin
        in_record = 0;
        record_last_beat[library_size] = beat;
        library_size++;
      end
    end
    if (in_record || library_size != record_total) begin
      library_clean = 0;
    end
    word = 1;
    for (int record = 0; record < record_total && record < RECORD_DEPTH; record++) begin
      record_first_word[record] = word;
      while (word < expect_total && !expect_mem[word][128]) begin
        word++;
      end
      record_summary_word[record] = word;
      word++;
    end
  endtask

  // Run the case's register list; without schema, skip the table and matrix writes
  task automatic run_register_list_now(input bit schema);
    logic [3:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    int count;
    count = 0;
    for (int line = 0; line < REG_DEPTH; line++) begin
      op = reg_mem[line][47:44];
      addr = reg_mem[line][43:32];
      data = reg_mem[line][31:0];
      if (op == 0) begin
        break;
      end
      if (op != 2 && !schema && addr >= REG_MATRIX) begin
        continue;
      end
      case (op)
        1: write_reg(addr, data);
        2: expect_reg(addr, data, 32'hFFFF_FFFF);
        3: write_refused(addr, data);
        default: error($sformatf("regs.hex line %0d has op %0d", line, op));
      endcase
      count++;
      if (count % 500 == 0) begin
        $display("%t %s: %0d register transfers", $realtime, test_name, count);
      end
    end
    $display("%t %s: register list done, %0d transfers", $realtime, test_name, count);
  endtask

  // Bring both domains out of reset and wait for the sweep
  task automatic start_up();
    #(20.0);
    @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    repeat (3) @(posedge reg_clk);
    u_host.check_enable = 1;
    wait_port_ready(20);
    check_status_in_sweep();
    wait_sweep_done();
    expect_reg(REG_ID, 32'h4B52_0100, 32'hFFFF_FF00);
    read_reg(REG_ID, lanes);
    lanes = lanes & 8'hFF;
    if (lanes < 2 || lanes > 6) begin
      error($sformatf("ID gives %0d lanes", lanes));
    end
    check_reset_values();
    $display("%t %s: out of reset, LANES = %0d", $realtime, test_name, lanes);
  endtask

  // Queue every beat and every expected word of the case
  task automatic push_case_stream();
    for (int beat = 0; beat < beat_total; beat++) begin
      u_source.push(beat_mem[beat]);
    end
    for (int word = 1; word < expect_total; word++) begin
      u_sink.push(expect_mem[word][128], expect_mem[word][127:0], 0);
    end
  endtask

  // Queue one record of the case and its expected words
  task automatic push_record(input int record);
    for (int beat = record_first_beat[record]; beat <= record_last_beat[record]; beat++) begin
      u_source.push(beat_mem[beat]);
    end
    push_record_expect(record);
  endtask

  task automatic push_record_expect(input int record);
    for (int word = record_first_word[record]; word <= record_summary_word[record]; word++) begin
      u_sink.push(expect_mem[word][128], expect_mem[word][127:0], 1);
    end
  endtask

  // Wait until both streams are done, failing when neither moves for too long
  task automatic wait_streams_now(input longint limit);
    longint progress;
    longint last_progress;
    longint quiet;
    longint waited;
    last_progress = -1;
    quiet = 0;
    waited = 0;
    while (u_source.beat_queue.size() != 0 || u_sink.expect_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      progress = u_source.beats_taken + u_sink.words_taken;
      if (progress != last_progress) begin
        last_progress = progress;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 4000 || waited > limit) begin
        error($sformatf("streams stuck with %0d beats to send and %0d words expected", u_source.beat_queue.size(),
                        u_sink.expect_queue.size()));
        return;
      end
    end

    // Check that nothing more comes
    repeat (64) @(posedge clk);
  endtask

  // Compare the counters with the summaries taken
  task automatic check_counters_now();
    expect_reg(REG_RECORD_COUNT, 32'(u_sink.records_taken), 32'hFFFF_FFFF);
    expect_reg(REG_DROP_COUNT, 32'(u_sink.dropped_taken), 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'b1011, 32'b1111);
  endtask

  task automatic check_case_counters();
    if (!have_counters) begin
      return;
    end
    for (int line = 0; line < 16 && counter_mem[line][47:44] == 4'd2; line++) begin
      expect_reg(counter_mem[line][43:32], counter_mem[line][31:0], 32'hFFFF_FFFF);
    end
  endtask

  // Check the cycle counts of every summary against the case's records
  task automatic check_summary_cycles(input bit exact);
    int record;
    logic [127:0] summary;
    int kind;
    int count;
    int least;
    int value_bytes;
    int rate;
    record = 0;
    foreach (u_sink.summary_log[index]) begin
      summary = u_sink.summary_log[index];
      if (summary[FLAG_ABORTED]) begin
        continue;
      end
      if (record >= record_total) begin
        break;
      end
      if (library_clean && record_cycles(summary) < record_last_beat[record] - record_first_beat[record] + 1) begin
        error($sformatf("record %0d: %0d record cycles for %0d beats", record, record_cycles(summary),
                        record_last_beat[record] - record_first_beat[record] + 1));
      end
      kind = int'(record_mem[record][31:28]);
      count = int'(record_mem[record][27:0]);
      least = 0;
      if (kind == 1) begin
        least = ceil_div(count, 16);
      end else if (kind == 2) begin
        least = ceil_div(count, lanes);
      end else if (have_rates && rate_mem[record] != 0) begin
        value_bytes = int'(rate_mem[record][31:24]);
        count = int'(rate_mem[record][23:0]);
        rate = 16 / value_bytes;
        if (rate > lanes) begin
          rate = lanes;
        end
        least = ceil_div(count, rate);
      end
      if (!summary[FLAG_DROPPED] && least != 0) begin
        if (value_cycles(summary) < least) begin
          error($sformatf("record %0d: %0d value cycles, below the least possible %0d", record,
                          value_cycles(summary), least));
        end else if (exact && value_cycles(summary) != least && !(kind == 2 && lanes > 4)) begin
          error($sformatf("record %0d: %0d value cycles, the specification gives exactly %0d", record,
                          value_cycles(summary), least));
        end
      end
      record++;
    end
  endtask

  // Stream a whole case and check the counters
  task automatic run_case(input int ready_percent, input int gap_percent);
    u_sink.ready_percent = ready_percent;
    u_source.gap_percent = gap_percent;
    run_register_list(1);
    u_source.clear_log();
    push_case_stream();
    $display("%t %s: streaming %0d beats", $realtime, test_name, beat_total);
    stream_start_ns = $realtime;
    wait_streams(2 * longint'(beat_total + expect_total) + 20000);
    stream_end_ns = $realtime;
    $display("%t %s: %0d feature words taken", $realtime, test_name, u_sink.words_taken);
    check_all_counters();
  endtask

  // Workload figures and record periods
  task automatic workload_figures();
    longint float_bytes;
    longint least_cycles;
    longint value_sum;
    longint span;
    longint period;
    int record;
    int worst;
    logic [127:0] summary;
    worst = 0;
    float_bytes = 0;
    least_cycles = 0;
    value_sum = 0;
    record = 0;
    foreach (u_sink.summary_log[index]) begin
      summary = u_sink.summary_log[index];
      if (summary[FLAG_ABORTED]) begin
        continue;
      end
      if (record_mem[record][31:28] == 4'd1 && !summary[FLAG_DROPPED]) begin
        float_bytes += record_mem[record][27:0];
        least_cycles += ceil_div(record_mem[record][27:0], 16);
        value_sum += value_cycles(summary);
      end

      // The record's port period is its first beat to the next record's first beat.
      // Every workload record has the same shape, so the FIFO delay between the port
      // and the parser cancels and the two differ only by the stalls between records.
      if (library_clean && record + 1 < u_source.start_cycles.size()) begin
        period = u_source.start_cycles[record + 1] - u_source.start_cycles[record];
        if (period - record_cycles(summary) > worst || record_cycles(summary) - period > worst) begin
          worst = period > record_cycles(summary) ? period - record_cycles(summary) : record_cycles(summary) - period;
        end
        if (record_cycles(summary) > period + 32 || period > record_cycles(summary) + 32) begin
          error($sformatf("record %0d: %0d record cycles against a port period of %0d", record,
                          record_cycles(summary), period));
        end
      end
      record++;
    end
    $display("%t %s: record cycles within %0d cycles of the port period, 32 allowed", $realtime, test_name, worst);
    span = u_source.last_taken_cycle - u_source.first_taken_cycle + 1;
    if (value_sum == 0 || span <= 0) begin
      error("no float runs measured");
      return;
    end
    $display("FIGURE float_list_bytes_per_cycle %0.3f", 16.0 * least_cycles / value_sum);
    $display("FIGURE float_bytes_per_cycle %0.3f", real'(float_bytes) / span);
    $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.1f", stream_end_ns);
    $display("%t %s: %0d float bytes in %0d cycles from the first to the last beat", $realtime, test_name,
             float_bytes, span);
  endtask

  // Packed int64 figure and the rates of longer values
  task automatic int64_figure();
    longint least_cycles;
    longint value_sum;
    longint long_values [int];
    longint long_cycles [int];
    int record;
    int value_bytes;
    logic [127:0] summary;
    least_cycles = 0;
    value_sum = 0;
    record = 0;
    foreach (u_sink.summary_log[index]) begin
      summary = u_sink.summary_log[index];
      if (summary[FLAG_ABORTED]) begin
        continue;
      end
      if (record_mem[record][31:28] == 4'd2 && !summary[FLAG_DROPPED]) begin
        least_cycles += ceil_div(record_mem[record][27:0], lanes);
        value_sum += value_cycles(summary);
      end
      if (have_rates && rate_mem[record] != 0 && !summary[FLAG_DROPPED]) begin
        value_bytes = int'(rate_mem[record][31:24]);
        if (!long_values.exists(value_bytes)) begin
          long_values[value_bytes] = 0;
          long_cycles[value_bytes] = 0;
        end
        long_values[value_bytes] += rate_mem[record][23:0];
        long_cycles[value_bytes] += value_cycles(summary);
      end
      record++;
    end
    if (value_sum == 0) begin
      error("no int64 runs measured");
      return;
    end
    $display("FIGURE int64_values_per_lane_cycle %0.3f", real'(least_cycles) / value_sum);
    foreach (long_values[bytes]) begin
      $display("%t %s: %0d-byte varints at %0.3f values a cycle, the specification gives %0d", $realtime, test_name,
               bytes, real'(long_values[bytes]) / long_cycles[bytes], 16 / bytes < lanes ? 16 / bytes : lanes);
    end
  endtask

  // Common steps, run by one process so that each is built once
  localparam int SERVICE_REGISTER_LIST = 0;
  localparam int SERVICE_WAIT_STREAMS = 1;
  localparam int SERVICE_COUNTERS = 2;
  localparam int SERVICE_RECOVER = 3;

  int service_command;
  longint service_argument;
  bit service_pending = 0;
  bit service_done = 0;

  task automatic service(input int command, input longint argument);
    service_command = command;
    service_argument = argument;
    service_done = 0;
    service_pending = 1;
    wait (service_done);
  endtask

  task automatic run_register_list(input bit schema);
    service(SERVICE_REGISTER_LIST, schema);
  endtask

  task automatic wait_streams(input longint limit);
    service(SERVICE_WAIT_STREAMS, limit);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS, 0);
  endtask

  task automatic check_all_counters();
    service(SERVICE_COUNTERS, 1);
  endtask

  task automatic recover_core(input int fifo_state);
    service(SERVICE_RECOVER, fifo_state);
  endtask

  always begin
    wait (service_pending);
    service_pending = 0;
    case (service_command)
      SERVICE_REGISTER_LIST: run_register_list_now(service_argument != 0);
      SERVICE_WAIT_STREAMS: wait_streams_now(service_argument);
      SERVICE_COUNTERS: begin
        check_counters_now();
        if (service_argument != 0) begin
          check_case_counters();
        end
      end
      default: recover_core_now(int'(service_argument));
    endcase
    service_done = 1;
  end

  // Tests of whole cases, with random back-pressure on both streams for the mixed case
  task automatic test_case();
    bit done;
    done = 0;
    fork
      begin
        if (test_name == "mixed") begin
          run_case(50, 30);
        end else begin
          run_case(100, 0);
        end
        done = 1;
      end
      begin
        while (!done && test_name == "mixed") begin
          repeat ($urandom_range(50, 400)) @(posedge clk);
          u_sink.ready_percent = $urandom_range(10, 100);
          u_source.gap_percent = $urandom_range(0, 80);
        end
      end
    join

    // Check cycle counts; lists run at the exact rate without back-pressure
    check_summary_cycles(test_name == "workload" || test_name == "int64" || test_name == "offsets");
    if (test_name == "workload") begin
      workload_figures();
    end
    if (test_name == "int64") begin
      int64_figure();
    end
  endtask

  `include "rp_register_tests.svh"
  `include "rp_reset_tests.svh"
  `include "rp_record_builder.svh"
  `include "rp_enable_tests.svh"

  // Run the chosen test
  initial begin
    #0.002;
    u_source.drive_ns = period_ns / 8.0;
    u_sink.drive_ns = period_ns / 8.0;
    $display("%t bench: test %s seed %0d clk period %0.4f ns reg_clk phase %0.3f ns", $realtime, test_name, seed,
             period_ns, reg_phase_ns);
    case (test_name)
      "workload": watchdog_ns = 160000.0;
      "schema": watchdog_ns = 180000.0;
      "regs": watchdog_ns = 120000.0;
      default: watchdog_ns = 100000.0;
    endcase
    case (test_name)
      "workload", "int64", "schema", "mixed", "errors", "offsets": load_case(test_name);
      "regs": load_case("offsets");
      "enable": $display("%t bench: the enable test builds its own records", $realtime);
      "core_reset", "front_reset", "both_resets": load_case(case_for(test_name));
      default: error({"unknown test ", test_name});
    endcase
    collect_schema_values();
    start_up();
    case (test_name)
      "regs": begin
        test_regs();
        test_enable();
      end
      "enable": test_enable();
      "core_reset": test_core_reset();
      "front_reset": test_front_reset();
      "both_resets": test_both_resets();
      default: test_case();
    endcase
    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", clk_edges);
    if (total_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
