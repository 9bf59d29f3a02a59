// Record stream driver

module rp_record_driver (
  input  logic         clk,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_start,
  output logic         rec_end,
  output logic [15:0]  rec_byte_en
);

  // Beat layout of the case files: {4'0, start, end, 2'0, byte_en, data}
  typedef logic [151:0] beat_t;

  real drive_ns;
  int gap_percent;
  bit fire;
  longint cycle;
  longint beats_taken;
  longint first_taken_cycle;
  longint last_taken_cycle;
  beat_t beat_queue[$];
  longint start_cycles[$];

  initial begin
    drive_ns = 0.1;
    gap_percent = 0;
    fire = 0;
    cycle = 0;
    beats_taken = 0;
    first_taken_cycle = -1;
    last_taken_cycle = -1;
    rec_valid = 0;
    rec_data = 0;
    rec_start = 0;
    rec_end = 0;
    rec_byte_en = 0;
  end

  // Queue one beat
  task automatic push(input beat_t beat);
    beat_queue.push_back(beat);
  endtask

  // Drop the beats not yet offered
  task automatic flush();
    beat_t held;
    if (rec_valid) begin
      held = beat_queue[0];
      beat_queue.delete();
      beat_queue.push_back(held);
    end else begin
      beat_queue.delete();
    end
  endtask

  // Forget the taken-beat history
  task automatic clear_log();
    start_cycles.delete();
    beats_taken = 0;
    first_taken_cycle = -1;
    last_taken_cycle = -1;
  endtask

  // Wait until every queued beat is taken
  task automatic wait_empty(input longint limit, output bit ok);
    longint waited;
    waited = 0;
    ok = 1;
    while (beat_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        ok = 0;
        return;
      end
    end
  endtask

  // Offer beats in every cycle
  always begin
    beat_t beat;
    @(posedge clk);
    #(drive_ns);
    cycle++;

    // Retire the beat taken at this edge
    if (fire) begin
      beat = beat_queue.pop_front();
      beats_taken++;
      if (first_taken_cycle < 0) begin
        first_taken_cycle = cycle;
      end
      last_taken_cycle = cycle;
      if (beat[147]) begin
        start_cycles.push_back(cycle);
      end
    end

    // Hold an offered beat, else offer the next one or idle
    if (rec_valid && !fire) begin
      rec_valid = 1;
    end else if (beat_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
      beat = beat_queue[0];
      rec_valid = 1;
      rec_data = beat[127:0];
      rec_byte_en = beat[143:128];
      rec_end = beat[146];
      rec_start = beat[147];
    end else begin
      rec_valid = 0;
      rec_data = {$urandom, $urandom, $urandom, $urandom};
      rec_byte_en = 16'($urandom);
      rec_end = 1'($urandom);
      rec_start = 1'($urandom);
    end
    fire = rec_valid && rec_ready;
  end

endmodule
