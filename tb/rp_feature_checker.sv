// Feature stream checker

module rp_feature_checker (
  input  logic         clk,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [127:0] feat_data,
  input  logic         feat_summary
);

  // Expected entry: {compare cycle counts, summary, data}
  typedef logic [129:0] entry_t;

  localparam logic [127:0] ABORTED_WORD = 128'h400;
  localparam logic [127:0] CYCLE_MASK = {3'b111, 44'h0, 81'h1_FFFF_FFFF_FFFF_FFFF_FFFF};

  real drive_ns;
  int errors;
  int ready_percent;
  bit check_enable;
  bit core_held;
  bit core_falling;
  bit fire;
  bit stalled;
  logic [128:0] presented_word;
  longint cycle;
  longint words_taken;
  longint records_taken;
  longint dropped_taken;
  int next_record;
  entry_t expect_queue[$];
  logic [127:0] summary_log[$];

  initial begin
    drive_ns = 0.1;
    errors = 0;
    ready_percent = 100;
    check_enable = 0;
    core_held = 0;
    core_falling = 0;
    fire = 0;
    stalled = 0;
    presented_word = 0;
    cycle = 0;
    words_taken = 0;
    records_taken = 0;
    dropped_taken = 0;
    next_record = 0;
    feat_ready = 0;
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR %t features: %s", $realtime, text);
  endtask

  // Restart the expected stream after a core reset
  task automatic reset_expect();
    expect_queue.delete();
    expect_queue.push_back({1'b0, 1'b1, ABORTED_WORD});
    next_record = 0;
    records_taken = 0;
    dropped_taken = 0;
  endtask

  // Queue one expected word; summaries get the next record number
  task automatic push(input logic summary, input logic [127:0] data, input bit renumber);
    logic [127:0] word;
    word = data;
    if (summary && renumber) begin
      word[27:16] = 12'(next_record);
    end
    if (summary) begin
      next_record++;
    end
    expect_queue.push_back({summary, summary, word});
  endtask

  // Wait until every expected word has been taken
  task automatic wait_empty(input longint limit, output bit ok);
    longint waited;
    waited = 0;
    ok = 1;
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        ok = 0;
        return;
      end
    end
  endtask

  // Compare a presented word with the expected one
  function automatic bit word_matches(input logic [128:0] seen, input entry_t wanted);
    logic [127:0] mask;
    mask = wanted[129] ? CYCLE_MASK : '1;
    return seen[128] == wanted[128] && (seen[127:0] & mask) == (wanted[127:0] & mask);
  endfunction

  // Take or refuse words in every cycle
  always begin
    logic [128:0] seen;
    entry_t wanted;
    @(posedge clk);
    #(drive_ns);
    cycle++;

    // Retire the word taken at this edge
    if (fire) begin
      wanted = expect_queue.pop_front();
      words_taken++;
      if (wanted[128]) begin
        summary_log.push_back(presented_word[127:0]);
        if (!presented_word[10]) begin
          records_taken++;
          if (presented_word[0]) begin
            dropped_taken++;
          end
        end
      end
    end

    // Check the word on the port
    seen = {feat_summary, feat_data};
    if (core_held) begin
      stalled = 0;
    end else if (check_enable) begin

      // A word offered when rst_n falls may vanish at one of the next two edges
      if (core_falling && stalled && !feat_valid) begin
        stalled = 0;
      end else if (stalled && !feat_valid) begin
        error("feat_valid fell while feat_ready was low");
      end else if (stalled && seen != presented_word) begin
        error($sformatf("feature word changed while stalled: %h then %h", presented_word, seen));
      end
      if (feat_valid) begin
        if (expect_queue.size() == 0) begin
          error($sformatf("feat_valid with no word expected: summary %0d data %h", seen[128], seen[127:0]));
        end else if (!word_matches(seen, expect_queue[0])) begin
          error($sformatf("word %0d: got summary %0d data %h, expected summary %0d data %h",
                          words_taken, seen[128], seen[127:0], expect_queue[0][128], expect_queue[0][127:0]));
        end
      end
    end

    // Choose feat_ready
    feat_ready = $urandom_range(99) < ready_percent;
    fire = feat_valid && feat_ready && !core_held && expect_queue.size() != 0;
    stalled = feat_valid && !feat_ready;
    presented_word = seen;
  end

endmodule
