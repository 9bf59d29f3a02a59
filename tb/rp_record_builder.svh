// Record and schema builders

  // Byte strings and schema features
  typedef byte unsigned byte_string_t[$];

  typedef struct {
    string name;
    bit int64;
    int offset;
    int capacity;
  } schema_feature_t;

  // Framing, fold and count word constants
  localparam logic [31:0] CRC32C_POLYNOMIAL = 32'h82F6_3B78;
  localparam logic [31:0] CRC_MASK_DELTA = 32'hA282_EAD8;
  localparam logic [63:0] FOLD_POLYNOMIAL = 64'h42F0_E1EB_A9EA_3693;
  localparam int COUNT_PRESENT = 12;

  // Placed schema entries
  int schema_entry [string];
  logic [63:0] built_hash [int];
  logic [63:0] built_descriptor [int];

  // Expected image words
  logic [127:0] expected_image [$];

  // Append bytes
  function automatic void append_bytes(ref byte_string_t target, input byte_string_t source);
    foreach (source[index]) begin
      target.push_back(source[index]);
    end
  endfunction

  // Append a varint
  function automatic void append_varint(ref byte_string_t target, input logic [63:0] value);
    do begin
      target.push_back({value > 64'h7F, value[6:0]});
      value = value >> 7;
    end while (value != 0);
  endfunction

  // Convert a name
  function automatic byte_string_t text_bytes(input string text);
    byte_string_t result;
    for (int index = 0; index < text.len(); index++) begin
      result.push_back(text[index]);
    end
    return result;
  endfunction

  // Build a length-delimited field
  function automatic byte_string_t length_field(input int field, input byte_string_t body);
    byte_string_t result;
    append_varint(result, 64'(field << 3 | 2));
    append_varint(result, 64'(body.size()));
    append_bytes(result, body);
    return result;
  endfunction

  // Build a float map entry
  function automatic byte_string_t float_entry(input string name, input logic [31:0] values [$]);
    byte_string_t run;
    byte_string_t entry;
    foreach (values[index]) begin
      for (int lane = 0; lane < 4; lane++) begin
        run.push_back(values[index][8 * lane +: 8]);
      end
    end
    entry = length_field(1, text_bytes(name));
    append_bytes(entry, length_field(2, length_field(2, length_field(1, run))));
    return entry;
  endfunction

  // Wrap entries in an Example
  function automatic byte_string_t example_payload(input byte_string_t prefix, input byte_string_t entries [$]);
    byte_string_t body;
    byte_string_t payload;
    foreach (entries[index]) begin
      append_bytes(body, length_field(1, entries[index]));
    end
    payload = prefix;
    append_bytes(payload, length_field(1, body));
    return payload;
  endfunction

  // Compute a masked CRC32C
  function automatic logic [31:0] masked_crc(input byte_string_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[index]) begin
      crc = crc ^ 32'(data[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ CRC32C_POLYNOMIAL : crc >> 1;
      end
    end
    crc = ~crc;
    return {crc[14:0], crc[31:15]} + CRC_MASK_DELTA;
  endfunction

  // Frame a payload
  function automatic byte_string_t framed_record(input byte_string_t payload);
    byte_string_t header;
    byte_string_t record;
    logic [31:0] crc;
    for (int index = 0; index < 8; index++) begin
      header.push_back(8'(64'(payload.size()) >> (8 * index)));
    end
    record = header;
    crc = masked_crc(header);
    for (int index = 0; index < 4; index++) begin
      record.push_back(crc[8 * index +: 8]);
    end
    append_bytes(record, payload);
    crc = masked_crc(payload);
    for (int index = 0; index < 4; index++) begin
      record.push_back(crc[8 * index +: 8]);
    end
    return record;
  endfunction

  // Count a record's beats
  function automatic int record_beats(input byte_string_t record);
    return (record.size() + 15) / 16;
  endfunction

  // Queue some of a record's beats
  task automatic push_record_beats(input byte_string_t record, input int first, input int last);
    logic [151:0] beat;
    int bytes;
    for (int index = first; index <= last; index++) begin
      bytes = record.size() - 16 * index < 16 ? record.size() - 16 * index : 16;
      beat = '0;
      beat[147] = index == 0;
      beat[146] = index == record_beats(record) - 1;
      beat[143:128] = 16'((17'h1 << bytes) - 1);
      for (int lane = 0; lane < bytes; lane++) begin
        beat[8 * lane +: 8] = record[16 * index + lane];
      end
      u_source.push(beat);
    end
  endtask

  // Queue a whole record
  task automatic push_built_record(input byte_string_t record);
    push_record_beats(record, 0, record_beats(record) - 1);
  endtask

  // Expect a float slot
  task automatic expect_floats(input int offset, input logic [31:0] values [$]);
    int word;
    while (expected_image.size() <= offset + (values.size() + 3) / 4) begin
      expected_image.push_back('0);
    end
    expected_image[offset] = 128'(values.size()) | (128'h1 << COUNT_PRESENT);
    foreach (values[index]) begin
      word = offset + 1 + index / 4;
      expected_image[word][32 * (index % 4) +: 32] = values[index];
    end
  endtask

  // Expect a kept record
  task automatic expect_kept(input int payload_length, input int matched);
    logic [127:0] summary;
    summary = '0;
    summary[51:28] = 24'(payload_length);
    summary[62:52] = 11'(expected_image.size());
    summary[71:63] = 9'(matched);
    foreach (expected_image[word]) begin
      u_sink.push(0, expected_image[word], 1);
    end
    u_sink.push(1, summary, 1);
    expected_image.delete();
  endtask

  // Expect a dropped record
  task automatic expect_dropped(input logic [15:0] flags, input int payload_length);
    logic [127:0] summary;
    summary = '0;
    summary[15:0] = flags;
    summary[51:28] = 24'(payload_length);
    u_sink.push(1, summary, 1);
    expected_image.delete();
  endtask

  // Fold a feature name
  function automatic logic [63:0] name_fold(input string name);
    logic [63:0] state;
    logic [7:0] character;
    bit feedback;
    state = '0;
    for (int index = 0; index < 16 * ((name.len() + 15) / 16); index++) begin
      character = index < name.len() ? name[index] : 8'h00;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[63] ^ character[bit_index];
        state = {state[62:0], 1'b0} ^ (feedback ? FOLD_POLYNOMIAL : 64'h0);
      end
    end
    return state ^ 64'(name.len());
  endfunction

  // Place the names
  // The schema uses the identity matrix, so each name's hash is its own fold.
  task automatic place_schema(input schema_feature_t features [$]);
    int displacement [int];
    logic [63:0] hashed;
    int bucket;
    int index;
    schema_entry.delete();
    built_hash.delete();
    built_descriptor.delete();
    foreach (features[feature]) begin
      hashed = name_fold(features[feature].name);
      bucket = int'(hashed[15:8]);

      // Pick the bucket's displacement
      if (!displacement.exists(bucket)) begin
        for (int candidate = 0; candidate < 256; candidate++) begin
          if (!built_hash.exists(int'(hashed[7:0]) ^ candidate)) begin
            displacement[bucket] = candidate;
            break;
          end
        end
      end

      // Take the entry
      index = int'(hashed[7:0]) ^ displacement[bucket];
      if (built_hash.exists(index)) begin
        error($sformatf("schema: %s lands on the taken entry %0d", features[feature].name, index));
      end
      schema_entry[features[feature].name] = index;
      built_hash[index] = hashed;
    end

    // Store each displacement
    foreach (displacement[bucket_index]) begin
      built_descriptor[bucket_index] = 64'(displacement[bucket_index]) << 56;
    end
  endtask

  // Load a schema while disabled and idle
  // Only the entries that the names reach are written, so a load after the
  // first may leave the matrix alone. Every write must be accepted.
  task automatic load_schema(input schema_feature_t features [$], input bit write_matrix);
    logic [63:0] descriptor;
    int index;
    place_schema(features);

    // Fill the descriptors
    foreach (features[feature]) begin
      index = schema_entry[features[feature].name];
      descriptor = built_descriptor.exists(index) ? built_descriptor[index] : 64'h0;
      descriptor[0] = 1'b1;
      descriptor[1] = features[feature].int64;
      descriptor[11:2] = 10'(features[feature].offset);
      descriptor[23:12] = 12'(features[feature].capacity);
      built_descriptor[index] = descriptor;
    end

    // Write the identity matrix
    if (write_matrix) begin
      for (int row = 0; row < 64; row++) begin
        write_reg(REG_MATRIX + 12'(2 * row), row < 32 ? 32'h1 << row : 32'h0);
        write_reg(REG_MATRIX + 12'(2 * row + 1), row < 32 ? 32'h0 : 32'h1 << (row - 32));
      end
    end

    // Write both tables
    foreach (built_hash[entry]) begin
      table_write(REG_HASH, entry, built_hash[entry]);
    end
    foreach (built_descriptor[entry]) begin
      table_write(REG_DESC, entry, built_descriptor[entry]);
    end
  endtask
