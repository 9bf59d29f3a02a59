// Scatter writer

module rp_scatter #(
  parameter  int LANES = 4,
  localparam int DATA_WIDTH = (64 * LANES > 128) ? 64 * LANES : 128
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  val_valid,
  output logic                  val_ready,
  input  logic [2:0]            val_op,
  input  logic [DATA_WIDTH-1:0] val_data,
  input  logic [2:0]            val_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           val_desc,
  input  logic [7:0]            val_index,
  input  logic [127:0]          val_summary,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]           out_words,

  output logic                  feat_valid,
  input  logic                  feat_ready,
  output logic [127:0]          feat_data,
  output logic                  feat_summary,

  output logic                  sweep_busy,
  output logic                  fill_idle,
  output logic                  record_pulse,
  output logic                  drop_pulse
);

  localparam logic [2:0] OP_BEGIN  = 3'd0;
  localparam logic [2:0] OP_FLOAT  = 3'd1;
  localparam logic [2:0] OP_VARINT = 3'd2;
  localparam logic [2:0] OP_END    = 3'd3;
  localparam logic [2:0] OP_RECORD = 3'd4;

  localparam logic [1:0] DRAIN_IDLE    = 2'd0;
  localparam logic [1:0] DRAIN_WORDS   = 2'd1;
  localparam logic [1:0] DRAIN_CLEAR   = 2'd2;
  localparam logic [1:0] DRAIN_SUMMARY = 2'd3;

  // Slot state of the filling record
  logic        slot_int;
  logic [9:0]  slot_offset;
  logic [11:0] capacity_left;
  logic [11:0] room_left;
  logic        slot_count_keep;
  logic        slot_overflow;
  logic [11:0] element;
  logic        record_open;
  logic        record_overflow;
  logic        fill_group;

  // Drain job state
  logic        job_busy;
  logic        job_aborted;
  logic        job_group;
  logic        job_any;
  logic        job_overflow;
  logic [9:0]  job_high;
  logic [1:0]  drain_state;
  logic        summary_issued;
  logic [9:0]  position;
  logic [11:0] record_number;
  logic [7:0]  sweep_row;
  logic        clear_valid;
  logic [1:0]  clear_bank;
  logic [7:0]  clear_row;

  // Summary fields held for the drain job
  logic [15:0] summary_flags;
  logic [23:0] summary_length;
  logic [61:0] summary_counts;

  // Decode the value stream operation
  logic take;
  logic take_begin;
  logic take_value;
  logic take_end;
  logic take_record;

  // Hold a record's close while the drain is busy
  // Reset and the sweep need no term here because no operation can arrive then, and the short form keeps the ready chain into the tokenizer's loop shallow.
  assign val_ready = ~((val_op == OP_RECORD) & job_busy);
  assign take = val_valid & val_ready;
  assign take_begin = take & (val_op == OP_BEGIN);
  assign take_value = take & ((val_op == OP_FLOAT) | (val_op == OP_VARINT));
  assign take_end = take & (val_op == OP_END);
  assign take_record = take & (val_op == OP_RECORD);

  // Find the room below out_words for a new slot
  logic [10:0] room_difference;
  logic [9:0]  room_words;
  logic [11:0] room_elements;

  assign room_difference = out_words - {1'b0, val_desc[11:2]} - 11'd1;
  assign room_words = room_difference[10] ? 10'd0 : room_difference[9:0];
  assign room_elements = val_desc[1] ? {1'b0, room_words, 1'b0} : {room_words, 2'b00};

  // Place the elements of a value operation
  logic        capacity_short;
  logic        room_short;
  logic [2:0]  capacity_count;
  logic [2:0]  room_count;
  logic        value_overflow;
  logic [2:0]  accepted;
  logic [1:0]  start_slot;
  logic [11:0] element_word;

  // Words at or past 1024 are never written, so only the low ten bits travel on
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] base_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capacity_short = (capacity_left[11:3] == 9'd0) & (capacity_left[2:0] < val_count);
  assign room_short = (room_left[11:3] == 9'd0) & (room_left[2:0] < val_count);
  assign capacity_count = capacity_short ? capacity_left[2:0] : val_count;
  assign room_count = room_short ? room_left[2:0] : val_count;
  assign value_overflow = capacity_short | room_short;
  assign accepted = (room_count < capacity_count) ? room_count : capacity_count;

  // Split the counter updates so only three bits wait for the accepted count
  logic [3:0]  element_low;
  logic [3:0]  capacity_low;
  logic [3:0]  room_low;
  logic [8:0]  element_high_up;
  logic [8:0]  capacity_high_down;
  logic [8:0]  room_high_down;
  logic [11:0] element_next;
  logic [11:0] capacity_next;
  logic [11:0] room_next;

  assign element_high_up = element[11:3] + 9'd1;
  assign capacity_high_down = capacity_left[11:3] - 9'd1;
  assign room_high_down = room_left[11:3] - 9'd1;
  assign element_low = {1'b0, element[2:0]} + {1'b0, accepted};
  assign capacity_low = {1'b0, capacity_left[2:0]} - {1'b0, accepted};
  assign room_low = {1'b0, room_left[2:0]} - {1'b0, accepted};
  assign element_next = {element_low[3] ? element_high_up : element[11:3], element_low[2:0]};
  assign capacity_next = {capacity_low[3] ? capacity_high_down : capacity_left[11:3], capacity_low[2:0]};
  assign room_next = {room_low[3] ? room_high_down : room_left[11:3], room_low[2:0]};
  assign start_slot = slot_int ? {1'b0, element[0]} : element[1:0];
  assign element_word = slot_int ? {1'b0, element[11:1]} : {2'b00, element[11:2]};
  assign base_word = {2'b00, slot_offset} + 12'd1 + element_word;

  // Track the slot of the filling record
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_int <= 1'b0;
      slot_offset <= '0;
      capacity_left <= '0;
      room_left <= '0;
      slot_count_keep <= 1'b0;
      slot_overflow <= 1'b0;
      element <= '0;
      record_open <= 1'b0;
      record_overflow <= 1'b0;
      fill_group <= 1'b0;
    end else if (take_begin) begin
      slot_int <= val_desc[1];
      slot_offset <= val_desc[11:2];
      capacity_left <= val_desc[23:12];
      room_left <= room_elements;
      slot_count_keep <= {1'b0, val_desc[11:2]} < out_words;
      slot_overflow <= 1'b0;
      element <= '0;
      record_open <= 1'b1;
    end else if (take_value) begin
      element <= element_next;
      capacity_left <= capacity_next;
      room_left <= room_next;
      slot_overflow <= slot_overflow | value_overflow;
      record_overflow <= record_overflow | value_overflow;
      record_open <= 1'b1;
    end else if (take_end) begin
      record_overflow <= record_overflow | ~slot_count_keep;
      record_open <= 1'b1;
    end else if (take_record) begin
      record_open <= 1'b0;
      record_overflow <= 1'b0;
      fill_group <= ~fill_group;
    end
  end

  // Register the operation for the write stage
  logic                  b_value;
  logic                  b_end;
  logic                  b_record;
  logic                  b_group;
  logic                  b_int;
  logic [1:0]            b_start;
  logic [2:0]            b_accepted;
  logic [9:0]            b_base;
  logic                  b_tail;
  logic [9:0]            b_offset;
  logic                  b_count_keep;
  logic [12:0]           b_count_value;
  logic [DATA_WIDTH-1:0] b_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      b_value <= 1'b0;
      b_end <= 1'b0;
      b_record <= 1'b0;
    end else begin
      b_value <= take_value;
      b_end <= take_end;
      b_record <= take_record;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      b_group <= fill_group;
      b_int <= slot_int;
      b_start <= start_slot;
      b_accepted <= accepted;
      b_base <= base_word[9:0];
      b_tail <= start_slot != 2'd0;
      b_offset <= slot_offset;
      b_count_keep <= slot_count_keep;
      b_count_value <= {slot_overflow, element};
    end
  end

  always_ff @(posedge clk) begin
    if (take_value) begin
      b_data <= val_data;
    end
  end

  // Find the bank of each word relative to the first
  logic [1:0]      bank_base;
  logic [3:0][1:0] relative;
  logic [3:0][7:0] value_row;

  assign bank_base = b_base[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      relative[k] = 2'(k) - bank_base;
      value_row[k] = b_base[9:2] + {7'd0, 2'(k) < bank_base};
    end
  end

  // Route lanes to bank chunks
  logic [3:0][3:0][3:0]       float_take;
  logic [3:0][3:0][LANES-1:0] int_take;
  logic [3:0][3:0]            chunk_written;
  logic [3:0][3:0][31:0]      chunk_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 4; j++) begin
          float_take[k][p][j] = b_value & ~b_int & (3'(j) < b_accepted)
                                & ({relative[k], 2'(p)} == {2'b00, b_start} + 4'(j));
        end
        for (int j = 0; j < LANES; j++) begin
          int_take[k][p][j] = b_value & b_int & (3'(j) < b_accepted)
                              & ({relative[k], 1'(p / 2)} == {1'b0, b_start} + 3'(j));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        chunk_data[k][p] = '0;
        for (int j = 0; j < 4; j++) begin
          chunk_data[k][p] = chunk_data[k][p] | ({32{float_take[k][p][j]}} & b_data[32 * j +: 32]);
        end
        for (int j = 0; j < LANES; j++) begin
          chunk_data[k][p] = chunk_data[k][p] | ({32{int_take[k][p][j]}} & b_data[64 * j + 32 * (p % 2) +: 32]);
        end
        chunk_written[k][p] = (|float_take[k][p]) | (|int_take[k][p]);
      end
    end
  end

  // Merge new chunks into the combining registers
  logic [3:0][127:0] combine;
  logic [3:0][127:0] merged;
  logic [3:0]        word_continues;
  logic [3:0]        value_load;
  logic [3:0]        word_complete;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_continues[k] = b_value & (relative[k] == 2'd0) & (b_start != 2'd0);
      for (int p = 0; p < 4; p++) begin
        merged[k][32 * p +: 32] = chunk_data[k][p]
                                  | (combine[k][32 * p +: 32] & {32{word_continues[k] & ~chunk_written[k][p]}});
      end
      value_load[k] = |chunk_written[k];
      word_complete[k] = chunk_written[k][3];
    end
  end

  // Place the count word
  // A count word whose bank also takes the feature's last value word waits a cycle in a register.
  logic       count_clash;
  logic       count_now;
  logic       count_defer;
  logic       pend_valid;
  logic       pend_group;
  logic [1:0] pend_bank;
  logic [7:0] pend_row;
  logic [12:0] pend_value;
  logic [127:0] count_word;
  logic [3:0] tail_flush;
  logic [3:0] count_load;

  assign count_clash = b_tail & (b_offset[1:0] == bank_base);
  assign count_now = b_end & b_count_keep & ~count_clash;
  assign count_defer = b_end & b_count_keep & count_clash;
  assign count_word = pend_valid ? {114'd0, pend_value[12], 1'b1, pend_value[11:0]}
                                 : {114'd0, b_count_value[12], 1'b1, b_count_value[11:0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tail_flush[k] = b_end & b_tail & (bank_base == 2'(k));
      count_load[k] = (count_now & (b_offset[1:0] == 2'(k))) | (pend_valid & (pend_bank == 2'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= count_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (count_defer) begin
      pend_group <= b_group;
      pend_bank <= b_offset[1:0];
      pend_row <= b_offset[9:2];
      pend_value <= b_count_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (count_load[k]) begin
        combine[k] <= count_word;
      end else if (value_load[k]) begin
        combine[k] <= merged[k];
      end
    end
  end

  // Collect the fill writes by bank index
  logic [3:0]      fill_write;
  logic [3:0][7:0] fill_row;
  logic            write_group;

  assign write_group = pend_valid ? pend_group : b_group;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill_write[k] = word_complete[k] | tail_flush[k] | count_load[k];
      fill_row[k] = value_row[k];
      if (count_load[k]) begin
        fill_row[k] = pend_valid ? pend_row : b_offset[9:2];
      end
    end
  end

  // Track the highest word the record writes
  logic [9:0]  record_high;
  logic        record_any;
  logic [2:0]  last_slot;
  logic [2:0]  last_word;
  logic [9:0]  value_high;
  logic        value_touch;
  logic        count_touch;
  logic [9:0]  high_candidate;

  assign last_slot = {1'b0, b_start} + b_accepted - 3'd1;
  assign last_word = b_int ? last_slot >> 1 : last_slot >> 2;
  assign value_high = b_base + {7'd0, last_word};
  assign value_touch = b_value & (b_accepted != 3'd0);
  assign count_touch = b_end & b_count_keep;
  assign high_candidate = value_touch ? value_high : b_offset;

  // Compare against the running highest word one stage later
  logic       c_touch;
  logic       c_record;
  logic       c_group;
  logic [9:0] c_candidate;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c_touch <= 1'b0;
      c_record <= 1'b0;
    end else begin
      c_touch <= value_touch | count_touch;
      c_record <= b_record;
    end
  end

  always_ff @(posedge clk) begin
    c_group <= b_group;
    c_candidate <= high_candidate;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_high <= '0;
      record_any <= 1'b0;
    end else if (c_record) begin
      record_high <= '0;
      record_any <= 1'b0;
    end else if (c_touch & (~record_any | (c_candidate > record_high))) begin
      record_high <= c_candidate;
      record_any <= 1'b1;
    end
  end

  // Hold the summary fields of the closed record
  always_ff @(posedge clk) begin
    if (take_record) begin
      summary_flags <= val_summary[15:0];
      summary_length <= val_summary[51:28];
      summary_counts <= val_summary[124:63];
    end
  end

  // Issue drain reads and summaries against the output credit
  // At most four words may wait beyond the output register, because word n + 4 lands in the read
  // register that word n occupies.
  logic [2:0] pending;
  logic       credit;
  logic       issue_word;
  logic       issue_summary;
  logic       drop_clear;
  logic       summary_loaded;
  logic       summary_sent;
  logic       sweep_end;

  assign credit = ~pending[2];
  assign issue_word = (drain_state == DRAIN_WORDS) & credit;
  assign issue_summary = (drain_state == DRAIN_SUMMARY) & ~summary_issued & credit;
  assign drop_clear = drain_state == DRAIN_CLEAR;
  assign sweep_end = sweep_busy & (sweep_row == 8'hff);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_busy <= ~sweep_end;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_busy <= 1'b1;
      job_aborted <= 1'b1;
      job_group <= 1'b0;
      job_any <= 1'b0;
      job_overflow <= 1'b0;
      job_high <= '0;
      drain_state <= DRAIN_IDLE;
      summary_issued <= 1'b0;
      position <= '0;
      record_number <= '0;
    end else begin
      if (take_record) begin
        job_busy <= 1'b1;
        job_overflow <= record_overflow;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (sweep_end) begin
            drain_state <= DRAIN_SUMMARY;
          end else if (c_record) begin
            job_group <= c_group;
            job_any <= record_any;
            job_high <= record_high;
            position <= '0;
            if (~record_any) begin
              drain_state <= DRAIN_SUMMARY;
            end else if (summary_flags[0]) begin
              drain_state <= DRAIN_CLEAR;
            end else begin
              drain_state <= DRAIN_WORDS;
            end
          end
        end
        DRAIN_WORDS: begin
          if (issue_word) begin
            position <= position + 10'd1;
            if (position == job_high) begin
              drain_state <= DRAIN_SUMMARY;
            end
          end
        end
        DRAIN_CLEAR: begin
          position <= position + 10'd1;
          if (position[7:0] == job_high[9:2]) begin
            drain_state <= DRAIN_SUMMARY;
          end
        end
        DRAIN_SUMMARY: begin
          if (issue_summary) begin
            summary_issued <= 1'b1;
          end else if (summary_sent) begin
            drain_state <= DRAIN_IDLE;
            summary_issued <= 1'b0;
            job_busy <= 1'b0;
            job_aborted <= 1'b0;
            record_number <= record_number + {11'd0, ~job_aborted};
          end
        end
      endcase
    end
  end

  // Clear each drained word in the cycle after its read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    clear_bank <= position[1:0];
    clear_row <= position[9:2];
  end

  // Drive the bank controls from flops
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0]        bank_fill;
  logic [7:0][7:0]   bank_address;
  logic [7:0]        enable_next;
  logic [7:0]        write_next;
  logic [7:0]        fill_next;
  logic [7:0][7:0]   address_next;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        logic fill_hit;
        logic read_hit;
        logic clear_hit;
        logic drop_hit;
        fill_hit = fill_write[k] & (write_group == 1'(g));
        read_hit = issue_word & (job_group == 1'(g)) & (position[1:0] == 2'(k));
        clear_hit = clear_valid & (job_group == 1'(g)) & (clear_bank == 2'(k));
        drop_hit = drop_clear & (job_group == 1'(g));
        enable_next[4 * g + k] = sweep_busy | fill_hit | read_hit | clear_hit | drop_hit;
        write_next[4 * g + k] = sweep_busy | fill_hit | clear_hit | drop_hit;
        fill_next[4 * g + k] = fill_hit;
        address_next[4 * g + k] = ({8{sweep_busy}} & sweep_row)
                                  | ({8{fill_hit}} & fill_row[k])
                                  | ({8{read_hit}} & position[9:2])
                                  | ({8{clear_hit}} & clear_row)
                                  | ({8{drop_hit}} & position[7:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_fill <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
      bank_fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
  end

  // Instance the eight banks
  logic [7:0][127:0] bank_read_data;
  logic [7:0][127:0] bank_write_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[b] = combine[b % 4] & {128{bank_fill[b]}};
    end
  end

  rp_bank_ram u_bank_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rp_bank_ram u_bank_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rp_bank_ram u_bank_a2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rp_bank_ram u_bank_a3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  rp_bank_ram u_bank_b0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  rp_bank_ram u_bank_b1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  rp_bank_ram u_bank_b2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  rp_bank_ram u_bank_b3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // Register each bank's read data in the cycle after its read
  logic [7:0]        read_capture;
  logic [7:0][127:0] read_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_capture <= '0;
    end else begin
      read_capture <= bank_enable & ~bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_capture[b]) begin
        read_word[b] <= bank_read_data[b];
      end
    end
  end

  // Follow each issued word to its read register
  logic       token_1_valid;
  logic       token_2_valid;
  logic       token_3_valid;
  logic [3:0] token_1;
  logic [3:0] token_2;
  logic [3:0] token_3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      token_1_valid <= 1'b0;
      token_2_valid <= 1'b0;
      token_3_valid <= 1'b0;
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
    end else begin
      token_1_valid <= issue_word | issue_summary;
      token_2_valid <= token_1_valid;
      token_3_valid <= token_2_valid;
      token_1 <= {issue_summary, job_group, position[1:0]};
      token_2 <= token_1;
      token_3 <= token_2;
    end
  end

  // Queue ready words behind the output register
  logic [3:0][3:0] queue;
  logic [2:0]      queue_count;
  logic            queue_head;
  logic            head_valid;
  logic [3:0]      head;
  logic            out_valid;
  logic            out_free;
  logic            load;
  logic            push;
  logic            pop;

  assign queue_head = queue_count != 3'd0;
  assign head_valid = queue_head | token_3_valid;
  assign head = queue_head ? queue[0] : token_3;
  assign out_free = ~out_valid | feat_ready;
  assign load = head_valid & out_free;
  assign pop = load & queue_head;
  assign push = token_3_valid & ~(load & ~queue_head);
  assign summary_loaded = load & head[3];

  // Release the job a cycle after its summary loads, off the feat_ready path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      summary_sent <= 1'b0;
    end else begin
      summary_sent <= summary_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
      pending <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      pending <= pending + {2'd0, issue_word | issue_summary} - {2'd0, load};
    end
  end

  logic [3:0][3:0] queue_shifted;

  assign queue_shifted = {queue[3], queue[3:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push & (3'(i) == queue_count - {2'd0, pop})) begin
        queue[i] <= token_3;
      end else if (pop) begin
        queue[i] <= queue_shifted[i];
      end
    end
  end

  // Compose the summary word
  logic [15:0]  record_flags;
  logic [10:0]  words_sent;
  logic [127:0] summary_word;

  assign record_flags = summary_flags | {4'd0, job_overflow & ~summary_flags[0], 11'd0};
  assign words_sent = (job_any & ~summary_flags[0]) ? {1'b0, job_high} + 11'd1 : 11'd0;
  assign summary_word = job_aborted ? 128'h400
                                    : {3'd0, summary_counts, words_sent, summary_length, record_number, record_flags};

  // Load the output register
  logic [127:0] out_data;
  logic         out_summary;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_summary <= 1'b0;
    end else if (out_free) begin
      out_valid <= head_valid;
      out_summary <= head_valid & head[3];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= head[3] ? summary_word : read_word[head[2:0]];
    end
  end

  // Hold the stream quiet while the core is in reset
  assign feat_valid = out_valid & ~core_reset;
  assign feat_data = out_data;
  assign feat_summary = out_summary;

  // Report sent summaries to the register file
  logic fire;

  assign fire = feat_valid & feat_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      record_pulse <= fire & out_summary & ~out_data[10];
      drop_pulse <= fire & out_summary & out_data[0];
    end
  end

  // Report an empty fill side
  assign fill_idle = ~record_open & ~b_value & ~b_end & ~b_record & ~pend_valid & ~c_touch & ~c_record;

endmodule
