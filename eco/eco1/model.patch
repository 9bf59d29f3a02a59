--- a/model/knysna_model.py
+++ b/model/knysna_model.py
@@ -481,6 +481,7 @@
 
 COUNT_PRESENT = 1 << 12
 COUNT_OVERFLOW = 1 << 13
+COUNT_TRUNCATED = 1 << 14
 
 STACK_LEVELS = 8
 POSITION_LIMIT = 1 << 24
@@ -494,6 +495,11 @@
         self.flag = flag
 
 
+# A header or value cut by a clamped end, which the walk discards
+class Cut(Exception):
+    pass
+
+
 # Feature states inside one Feature message
 STATE_NONE = 0
 STATE_MATCH = 1
@@ -509,7 +515,11 @@
         self.out_words = out_words
         self.position = 0
         self.levels = []
+        self.clamped = []
         self.deepest = 0
+        self.truncated = False
+        self.feature_open = False
+        self.feature_truncated = False
         self.image = {}
         self.matched = 0
         self.unmatched = 0
@@ -521,6 +531,7 @@
     def run(self):
         try:
             self.levels.append(len(self.payload))
+            self.clamped.append(False)
             self.deepest = 1
             self.message(self.example_field)
         except WalkError as error:
@@ -528,27 +539,48 @@
         return self
 
     # Walk fields until the innermost end, then pop it
+    # A cut item has already moved the position to the end, so the loop stops.
     def message(self, handler):
         end = self.levels[-1]
         while self.position < end:
-            field, wire_type = self.read_tag()
-            handler(field, wire_type)
-        self.levels.pop()
-
-    # Push a length-delimited field with the checks of the 25-bit add
+            try:
+                field, wire_type = self.read_tag()
+                handler(field, wire_type)
+            except Cut:
+                pass
+        self.pop()
+
+    def pop(self):
+        self.clamped.pop()
+        return self.levels.pop()
+
+    # Push a length-delimited field, clamping an overrun to the parent's end
+    # Every overrun of the 25-bit add clamps: a length of 2^24 or more, an end
+    # that carries past 2^24, and an end beyond the parent's.
     def push(self, length):
         end = self.position + length
         parent = self.levels[-1]
-        if length >= POSITION_LIMIT or end >= POSITION_LIMIT or end > parent:
-            raise WalkError(FLAG_OVERRUN)
 
         # A schema-directed walk never reaches a seventh level, so DEPTH cannot be raised
         if len(self.levels) == STACK_LEVELS:
             raise WalkError(FLAG_DEPTH)
+        clamped = length >= POSITION_LIMIT or end >= POSITION_LIMIT or end > parent
+        if clamped:
+            end = parent
+            self.truncated = True
+            self.feature_truncated |= self.feature_open
         self.levels.append(end)
+        self.clamped.append(clamped)
         self.deepest = max(self.deepest, len(self.levels))
         return end
 
+    # Cut an item at a clamped end, or fail as an unclamped level does
+    def crossing(self, flag):
+        if self.clamped[-1]:
+            self.position = self.levels[-1]
+            raise Cut()
+        raise WalkError(flag)
+
     # Read a varint without looking past the innermost end
     # A header keeps every bit, so a length with a bit above 63 still overruns.
     def read_varint(self, header, limit=10):
@@ -556,7 +588,7 @@
         value = 0
         for count in range(limit):
             if self.position + count >= end:
-                raise WalkError(FLAG_PARSE if header else FLAG_VARINT)
+                self.crossing(FLAG_PARSE if header else FLAG_VARINT)
             byte = self.payload[self.position + count]
             value |= (byte & 0x7F) << (7 * count)
             if not byte & 0x80:
@@ -575,13 +607,13 @@
 
     def read_fixed(self, size):
         if self.position + size > self.levels[-1]:
-            raise WalkError(FLAG_PARSE)
+            self.crossing(FLAG_PARSE)
         value = int.from_bytes(self.payload[self.position:self.position + size], "little")
         self.position += size
         return value
 
     def skip_pushed(self):
-        self.position = self.levels.pop()
+        self.position = self.pop()
 
     def skip(self, wire_type):
         if wire_type == WIRE_VARINT:
@@ -635,6 +667,8 @@
     # Feature and its lists
     def begin_feature(self):
         self.state = STATE_NONE
+        self.feature_open = True
+        self.feature_truncated = self.clamped[-1]
         self.index, desc = self.key_result
         fields = unpack_descriptor(desc)
         self.type = fields["type"]
@@ -678,9 +712,12 @@
             if length % 4:
                 raise WalkError(FLAG_PARSE)
             end = self.push(length)
-            while self.position < end:
-                self.element(self.read_fixed(4))
-            self.levels.pop()
+            try:
+                while self.position < end:
+                    self.element(self.read_fixed(4))
+            except Cut:
+                pass
+            self.pop()
         elif field == 1 and wire_type == WIRE_FIXED32:
             self.element(self.read_fixed(4))
         else:
@@ -689,9 +726,12 @@
     def int64_field(self, field, wire_type):
         if field == 1 and wire_type == WIRE_LENGTH:
             end = self.push(self.read_varint(header=True))
-            while self.position < end:
-                self.element(self.read_varint(header=False))
-            self.levels.pop()
+            try:
+                while self.position < end:
+                    self.element(self.read_varint(header=False))
+            except Cut:
+                pass
+            self.pop()
         elif field == 1 and wire_type == WIRE_VARINT:
             self.element(self.read_varint(header=False))
         else:
@@ -712,6 +752,7 @@
 
     # Write the count word when the Feature ends
     def end_feature(self):
+        self.feature_open = False
         if self.state != STATE_MATCH:
             return
         per_word = 4 if self.type == TYPE_FLOAT else 2
@@ -722,6 +763,7 @@
         if self.feature_overflow:
             self.overflow = True
         count_word = written | COUNT_PRESENT | (COUNT_OVERFLOW if self.feature_overflow else 0)
+        count_word |= COUNT_TRUNCATED if self.feature_truncated else 0
         if self.offset < self.out_words:
             self.image[self.offset] = count_word
 
@@ -797,6 +839,10 @@
         walk = Walk(memoryview(data)[12:12 + length], tables, out_words).run()
         flags |= walk.error
 
+        # Report a clamp also when a later walk error drops the record
+        if walk.truncated:
+            flags |= FLAG_TRUNCATED
+
     # Drop the record or send its image
     if flags & DROP_FLAGS:
         return RecordResult(flags | FLAG_DROPPED, length, [], 0, 0, walk)
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -495,23 +495,26 @@
     good()
 
     # Overruns, including the positions that wrap at 2^24
+    # Each length is clamped. The entry fits after its clamp, and the last three
+    # Features levels hold zero bytes, whose field number 0 still drops the record.
     entry_body = alpha_entry()
     features_body = km.tag(1, km.WIRE_LENGTH) + km.varint(len(entry_body) + 5) + entry_body
-    case.add(km.example(features_body), intended=dropped | km.FLAG_OVERRUN)
+    case.add(km.example(features_body), intended=km.FLAG_TRUNCATED)
     good()
     padding = km.length_field(15, bytes(98))
     wrapping = padding + km.tag(1, km.WIRE_LENGTH) + km.varint(16_777_200) + bytes(20)
     assert len(padding) == 100
-    case.add(wrapping, intended=dropped | km.FLAG_OVERRUN)
+    clamped_parse = dropped | km.FLAG_PARSE | km.FLAG_TRUNCATED
+    case.add(wrapping, intended=clamped_parse)
     good()
-    case.add(km.tag(1, km.WIRE_LENGTH) + km.varint(1 << 24) + bytes(20), intended=dropped | km.FLAG_OVERRUN)
+    case.add(km.tag(1, km.WIRE_LENGTH) + km.varint(1 << 24) + bytes(20), intended=clamped_parse)
     good()
-    case.add(km.tag(1, km.WIRE_LENGTH) + km.varint((1 << 24) - 1) + bytes(20), intended=dropped | km.FLAG_OVERRUN)
+    case.add(km.tag(1, km.WIRE_LENGTH) + km.varint((1 << 24) - 1) + bytes(20), intended=clamped_parse)
     good()
 
-    # Set bit 64 of a length whose low bits fit
+    # Set bit 64 of a length whose low bits fit, which clamps it to the payload's end
     wide_length = bytes([0x85] + [0x80] * 8 + [0x02])
-    case.add(with_features(alpha_entry()) + km.tag(9, km.WIRE_LENGTH) + wide_length + bytes(5), intended=dropped | km.FLAG_OVERRUN)
+    case.add(with_features(alpha_entry()) + km.tag(9, km.WIRE_LENGTH) + wide_length + bytes(5), intended=km.FLAG_TRUNCATED)
     good()
 
     # Fill an entry with a value field that starts 2^18 + 32 bytes before the entry's end.
@@ -659,11 +662,232 @@
     return case
 
 
+# Lengths clamped at every level, items cut at a clamped end, and the errors that still drop
+def clamp_case():
+    wanted = [
+        (b"alpha", km.TYPE_FLOAT, 8),
+        (b"beta", km.TYPE_INT64, 8),
+        (b"gamma", km.TYPE_INT64, 4),
+        (b"delta", km.TYPE_FLOAT, 48),
+    ]
+    specs, extent = km.allocate(wanted)
+    case = Case("clamp", specs, extent + 4, seed=107)
+    rng = case.rng
+    truncated = km.FLAG_TRUNCATED
+    dropped = km.FLAG_DROPPED
+
+    def floats(count):
+        return [rng.getrandbits(32) for _ in range(count)]
+
+    def ints(count):
+        return [random_int64(rng) for _ in range(count)]
+
+    def alpha(count=3):
+        return km.entry(b"alpha", km.feature(km.LIST_FLOAT, km.float_list(floats(count))))
+
+    def beta(count=3):
+        return km.entry(b"beta", km.feature(km.LIST_INT64, km.int64_list(ints(count))))
+
+    def gamma(count=2):
+        return km.entry(b"gamma", km.feature(km.LIST_INT64, km.int64_list(ints(count), False)))
+
+    def with_features(*entry_bodies):
+        return km.example(km.features(entry_bodies))
+
+    # Claim more bytes than follow, so the field overruns a parent that ends with it
+    def over(field, body, extra):
+        return km.tag(field, km.WIRE_LENGTH) + km.varint(len(body) + extra) + body
+
+    # Check the model's flags and count words, then send a clean record behind
+    # Every matched count word must carry TRUNCATED exactly when its name is listed.
+    def add(payload, flags, marked=(), framed=None):
+        record = framed or km.frame(payload)
+        result = km.parse_record(record, case.tables, case.out_words)
+        if result.flags != flags:
+            raise SystemExit(f"clamp: record {len(case.records)} flags {result.flags:#x}, intended {flags:#x}")
+        for spec in specs:
+            count_word = result.words[spec.offset] if spec.offset < len(result.words) else 0
+            if bool(count_word & km.COUNT_TRUNCATED) != (spec.name in marked):
+                raise SystemExit(f"clamp: record {len(case.records)} count word of {spec.name.decode()} is {count_word:#x}")
+        case.add(record, intended=flags, framed=True)
+        case.add(with_features(alpha(2), beta(2)), intended=0)
+
+    # Overrun the payload with Features, also by the 25-bit add's carry and by bit 24
+    add(over(1, km.features([alpha(), beta(2)]), 9), truncated)
+    add(km.tag(1, km.WIRE_LENGTH) + km.varint(1 << 24) + km.features([alpha(), gamma()]), truncated)
+    add(km.tag(1, km.WIRE_LENGTH) + km.varint((1 << 24) - 1) + km.features([beta(4)]), truncated)
+    padding = km.length_field(15, bytes(98))
+    add(padding + km.tag(1, km.WIRE_LENGTH) + km.varint(16_777_200) + km.features([alpha(1)]), truncated)
+
+    # Overrun the payload with an unknown field
+    add(with_features(alpha()) + over(9, bytes(5), 40), truncated)
+
+    # Overrun Features with an entry, then send a second Features message
+    features_body = km.length_field(1, alpha(2)) + over(1, beta(3), 6)
+    add(km.length_field(1, features_body) + km.length_field(1, km.features([gamma(3)])), truncated)
+
+    # Overrun an entry with its key, once matching after the clamp and once not
+    add(with_features(over(1, b"alpha", 4), beta(2)), truncated)
+    add(with_features(over(1, b"bet", 1), alpha(1)), truncated)
+
+    # Overrun an entry with a matched Feature, an unmatched one and a mismatched one
+    beta_feature = km.feature(km.LIST_INT64, km.int64_list(ints(3)))
+    add(with_features(km.length_field(1, b"beta") + over(2, beta_feature, 4), alpha(4)), truncated, [b"beta"])
+    add(with_features(km.length_field(1, b"not/in/schema") + over(2, b"\x07\xff\xff\x00", 12), alpha(2)), truncated)
+    wrong_kind = km.feature(km.LIST_INT64, km.int64_list(ints(2)))
+    add(with_features(km.length_field(1, b"alpha") + over(2, wrong_kind, 3), gamma(1)), truncated)
+
+    # Overrun a Feature with a list, packed and unpacked, and with a skipped list
+    add(with_features(km.entry(b"alpha", over(2, km.float_list(floats(3)), 5)), beta(1)), truncated, [b"alpha"])
+    add(with_features(km.entry(b"gamma", over(3, km.int64_list(ints(3), False), 2))), truncated, [b"gamma"])
+    skipped = km.feature(km.LIST_FLOAT, km.float_list(floats(2))) + over(1, km.bytes_list([b"xyz"]), 10)
+    add(with_features(km.entry(b"alpha", skipped), beta(2)), truncated, [b"alpha"])
+
+    # Overrun a list with a packed run and with an unknown field
+    run = over(1, km.packed_floats(floats(4)), 8)
+    add(with_features(beta(1), km.entry(b"alpha", km.feature(km.LIST_FLOAT, run))), truncated, [b"alpha"])
+    run = over(1, km.packed_varints(ints(3)), 4)
+    add(with_features(km.entry(b"beta", km.feature(km.LIST_INT64, run)), alpha(1)), truncated, [b"beta"])
+    list_body = km.float_list(floats(2)) + over(9, bytes(3), 7)
+    add(with_features(km.entry(b"alpha", km.feature(km.LIST_FLOAT, list_body))), truncated, [b"alpha"])
+
+    # Cut packed floats in the middle of a value, in one window and across several
+    run = over(1, km.packed_floats(floats(3)) + b"\x01\x02", 6)
+    add(with_features(km.entry(b"alpha", km.feature(km.LIST_FLOAT, run)), gamma(2)), truncated, [b"alpha"])
+    run = over(1, km.packed_floats(floats(37)) + b"\x03\x04", 42)
+    add(with_features(beta(2), km.entry(b"delta", km.feature(km.LIST_FLOAT, run))), truncated, [b"delta"])
+
+    # Clamp Features whose count word waits a cycle for the bank of their last value word
+    run = over(1, km.packed_floats(floats(13)), 4)
+    add(with_features(km.entry(b"delta", km.feature(km.LIST_FLOAT, run)), alpha(1)), truncated, [b"delta"])
+    add(with_features(km.entry(b"beta", over(3, km.int64_list(ints(7)), 3))), truncated, [b"beta"])
+
+    # Cut packed varints, the last one short and the last one nine bytes into ten
+    run = over(1, km.packed_varints([1, 300, 1 << 40]) + b"\x81\x82\x83", 5)
+    add(with_features(km.entry(b"beta", km.feature(km.LIST_INT64, run)), alpha(2)), truncated, [b"beta"])
+    run = over(1, km.packed_varints(ints(2)) + b"\xff" * 9, 3)
+    add(with_features(km.entry(b"beta", km.feature(km.LIST_INT64, run))), truncated, [b"beta"])
+
+    # Cut packed varints five to eight bytes into ten
+    # Unlike a tag, a value short of ten bytes is only cut at a clamped end.
+    for count in range(5, 9):
+        run = over(1, km.packed_varints(ints(2)) + b"\xff" * count, 3)
+        add(with_features(km.entry(b"beta", km.feature(km.LIST_INT64, run))), truncated, [b"beta"])
+
+    # Cut an unpacked varint value, half a fixed32 and unknown varint and fixed64 fields
+    list_body = km.int64_list([5, 7], False) + km.tag(1, km.WIRE_VARINT) + b"\x81\x82"
+    add(with_features(km.entry(b"gamma", over(3, list_body, 3)), alpha(1)), truncated, [b"gamma"])
+    list_body = km.float_list(floats(3), False) + km.tag(1, km.WIRE_FIXED32) + b"\x01\x02"
+    add(with_features(km.entry(b"alpha", over(2, list_body, 5))), truncated, [b"alpha"])
+    feature_body = km.feature(km.LIST_INT64, km.int64_list(ints(2))) + km.tag(9, km.WIRE_VARINT) + b"\x81"
+    add(with_features(km.length_field(1, b"beta") + over(2, feature_body, 4), alpha(2)), truncated, [b"beta"])
+    features_body = km.features([alpha(2)]) + km.tag(5, km.WIRE_FIXED64) + bytes(3)
+    add(over(1, features_body, 9), truncated)
+
+    # Cut a header at a clamped end, the tag at byte 99 and its length byte at 100
+    entries = km.features([alpha(3), beta(3)])
+    for pad in range(100):
+        body = entries + km.length_field(9, bytes(pad)) + b"\x0a"
+        payload = over(1, body, 20)
+        if len(payload) == 100:
+            break
+    assert payload[99] == 0x0A
+    add(payload, truncated)
+
+    # Cut a three-byte tag after two bytes, and a list header inside a Feature that more entries follow
+    add(over(1, km.features([gamma(2)]) + b"\x8a\x80", 3), truncated)
+    feature_body = km.feature(km.LIST_INT64, km.int64_list(ints(2))) + b"\x12"
+    add(with_features(km.length_field(1, b"beta") + over(2, feature_body, 6), alpha(3), gamma(1)), truncated, [b"beta"])
+
+    # Cut the same header at every lane of a beat
+    for lane in range(16):
+        for pad in range(40):
+            prefix = km.length_field(15, bytes(pad)) if pad else b""
+            payload = prefix + over(1, km.features([alpha(1)]) + b"\x0a", 7)
+            if (12 + len(payload) - 1) % 16 == lane:
+                break
+        add(payload, truncated)
+
+    # Clamp a list to an empty remainder, as a second list and as the first
+    feature_body = km.feature(km.LIST_FLOAT, km.float_list(floats(2))) + km.tag(2, km.WIRE_LENGTH) + km.varint(5)
+    add(with_features(km.entry(b"alpha", feature_body), beta(2)), truncated, [b"alpha"])
+    feature_body = km.tag(2, km.WIRE_LENGTH) + km.varint(7)
+    add(with_features(beta(1), km.entry(b"alpha", feature_body)), truncated, [b"alpha"])
+
+    # Drop after a clamp: field 0, a duplicate, a clamped duplicate and a ragged run
+    feature_body = km.feature(km.LIST_INT64, km.int64_list(ints(2)))
+    clamped_beta = km.length_field(1, b"beta") + over(2, feature_body, 3)
+    add(with_features(clamped_beta, b"\x00\x00"), dropped | km.FLAG_PARSE | truncated)
+    add(with_features(km.entry(b"alpha", over(2, km.float_list(floats(2)), 2)), alpha(1)), dropped | km.FLAG_DUPLICATE | truncated)
+    add(with_features(alpha(1), km.entry(b"alpha", over(2, km.float_list(floats(2)), 2))), dropped | km.FLAG_DUPLICATE | truncated)
+    ragged = km.tag(1, km.WIRE_LENGTH) + km.varint(6) + bytes(6)
+    add(with_features(km.entry(b"alpha", over(2, ragged, 4))), dropped | km.FLAG_PARSE | truncated)
+
+    # Drop at a crossing of an unclamped level inside a clamped one
+    list_body = km.float_list(floats(1), False) + km.tag(1, km.WIRE_FIXED32) + b"\x01\x02"
+    clamped_alpha = km.length_field(1, b"alpha") + over(2, km.length_field(2, list_body), 3)
+    add(with_features(clamped_alpha), dropped | km.FLAG_PARSE | truncated)
+    run = km.length_field(1, km.packed_varints(ints(2)) + b"\x85")
+    add(with_features(km.entry(b"beta", over(3, run, 2))), dropped | km.FLAG_VARINT | truncated)
+
+    # Drop at a crossing of an unclamped Feature that takes the level of a clamped one
+    clamped_alpha = km.length_field(1, b"alpha") + over(2, km.feature(km.LIST_FLOAT, km.float_list(floats(2))), 3)
+    feature_body = km.feature(km.LIST_INT64, km.int64_list(ints(2))) + km.tag(9, km.WIRE_VARINT) + b"\x81"
+    crossing_beta = km.length_field(1, b"beta") + km.length_field(2, feature_body)
+    add(with_features(clamped_alpha, crossing_beta), dropped | km.FLAG_VARINT | truncated)
+
+    # Drop inside a clamped level: a value before its key, ten continuing bytes, wire type 3, a six-byte tag and an overlong length
+    value_first = km.entry(b"alpha", km.feature(km.LIST_FLOAT, km.float_list(floats(1))), key_first=False)
+    add(km.example(km.length_field(1, alpha(1)) + over(1, value_first, 5)), dropped | km.FLAG_PARSE | truncated)
+    add(over(1, km.features([beta(1)]) + km.tag(9, km.WIRE_VARINT) + b"\xff" * 10 + b"\x01", 4), dropped | km.FLAG_VARINT | truncated)
+    add(over(1, km.features([beta(1)]) + km.tag(9, 3), 4), dropped | km.FLAG_PARSE | truncated)
+    add(over(1, km.features([beta(1)]) + bytes([0x8A, 0x80, 0x80, 0x80, 0x80, 0x00]), 4), dropped | km.FLAG_VARINT | truncated)
+    add(over(1, km.features([beta(1)]) + km.tag(9, km.WIRE_LENGTH) + b"\x80" * 10 + b"\x00", 4), dropped | km.FLAG_VARINT | truncated)
+
+    # End a clamped level with a tag of continuing bytes
+    # Five such bytes make the tag too long before the clamped end comes, so the
+    # record drops. Four bytes only reach that end, which cuts the tag.
+    def clamped_tag_levels(run):
+        extra = 200 - len(run)
+        feature_body = km.feature(km.LIST_INT64, km.int64_list(ints(2))) + run
+        return [
+            (over(1, km.features([beta(1)]) + run, extra), ()),
+            (km.example(over(1, km.length_field(1, b"beta") + run, extra)), ()),
+            (with_features(km.length_field(1, b"beta") + over(2, feature_body, extra)), [b"beta"]),
+            (with_features(km.entry(b"beta", over(3, run, extra))), [b"beta"]),
+            (with_features(km.entry(b"alpha", over(2, km.float_list(floats(2)) + run, extra))), [b"alpha"]),
+        ]
+
+    # Clamp Features, an entry, a Feature, an Int64List and a FloatList
+    for count in range(4, 10):
+        for payload, marked in clamped_tag_levels(b"\x80" * count):
+            if count == 4:
+                add(payload, truncated, marked)
+            else:
+                add(payload, dropped | km.FLAG_VARINT | truncated)
+
+    # Put the clamped end of the Int64List at every lane of a beat
+    for count in (5, 9):
+        for lane in range(16):
+            for pad in range(40):
+                prefix = km.length_field(15, bytes(pad)) if pad else b""
+                payload = prefix + with_features(km.entry(b"beta", over(3, b"\x80" * count, 200 - count)))
+                if (12 + len(payload) - 1) % 16 == lane:
+                    break
+            add(payload, dropped | km.FLAG_VARINT | truncated)
+
+    # Hide the clamp behind framing errors, which never report TRUNCATED
+    payload = over(1, km.features([alpha(2)]), 5)
+    add(payload, dropped | km.FLAG_PAYLOAD_CRC, framed=km.frame(payload, payload_crc=mask_wrong(payload)))
+    add(payload, dropped | km.FLAG_HEADER_CRC, framed=km.frame(payload, header_crc=mask_wrong(payload, header=True)))
+    return case
+
+
 def main():
     if CASES.exists():
         shutil.rmtree(CASES)
     CASES.mkdir(parents=True)
-    for build in (workload_case, int64_case, schema_case, mixed_case, errors_case, offsets_case):
+    for build in (workload_case, int64_case, schema_case, mixed_case, errors_case, offsets_case, clamp_case):
         print(f"generating {build.__name__[:-5]}")
         build().write(CASES)
     print(f"cases written to {CASES}")
--- a/model/tests/test_walk.py
+++ b/model/tests/test_walk.py
@@ -194,26 +194,31 @@
         self.assertEqual(self.error_of(km.example(km.features([km.entry(b"zz", b"\xff\xff\x07")]))), 0)
 
     # A 24-bit add would wrap this end to 89, below the parent's end
+    # The clamped Features level then holds zero bytes, whose field number 0 drops the record.
     def test_wrapping_length(self):
         padding = km.length_field(15, bytes(98))
         payload = padding + km.tag(1, 2) + km.varint(16_777_200) + bytes(200)
         self.assertEqual(len(padding), 100)
         self.assertEqual((105 + 16_777_200) % (1 << 24), 89)
-        self.assertEqual(self.error_of(payload), km.FLAG_OVERRUN)
+        result = walk(payload, self.tables)
+        self.assertEqual((result.error, result.truncated), (km.FLAG_PARSE, True))
 
     def test_length_bit_24(self):
-        self.assertEqual(self.error_of(km.tag(1, 2) + km.varint(1 << 24) + bytes(20)), km.FLAG_OVERRUN)
-        self.assertEqual(self.error_of(km.tag(1, 2) + km.varint((1 << 24) - 1) + bytes(20)), km.FLAG_OVERRUN)
+        for length in (1 << 24, (1 << 24) - 1):
+            result = walk(km.tag(1, 2) + km.varint(length) + bytes(20), self.tables)
+            self.assertEqual((result.error, result.truncated), (km.FLAG_PARSE, True))
 
-    # Count every bit of a length's varint, bit 64 included
+    # Count every bit of a length's varint, bit 64 included, and clamp at the payload's end
     def test_length_above_bit_63(self):
         wide_length = bytes([0x83] + [0x80] * 8 + [0x02])
-        self.assertEqual(self.error_of(km.tag(9, 2) + wide_length + bytes(3)), km.FLAG_OVERRUN)
+        result = walk(km.tag(9, 2) + wide_length + bytes(3), self.tables)
+        self.assertEqual((result.error, result.truncated), (0, True))
 
     def test_overrun_parent(self):
         body = km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))
         features_body = km.tag(1, 2) + km.varint(len(body) + 1) + body
-        self.assertEqual(self.error_of(km.example(features_body)), km.FLAG_OVERRUN)
+        result = walk(km.example(features_body), self.tables)
+        self.assertEqual((result.error, result.truncated, result.matched), (0, True, 1))
 
     # A value field that ends exactly at its entry's end fits
     def test_value_fills_large_entry(self):
@@ -327,7 +332,79 @@
         self.assertEqual(walk_result.error, km.FLAG_VARINT)
         ragged_overrun = km.tag(1, km.WIRE_LENGTH) + km.varint(6) + bytes(2)
         walk_result = km.Walk(features_with(ragged_overrun), self.tables, 1024).run()
-        self.assertEqual(walk_result.error, km.FLAG_PARSE)
+        self.assertEqual((walk_result.error, walk_result.truncated), (km.FLAG_PARSE, False))
+
+
+class ClampTest(unittest.TestCase):
+    def setUp(self):
+        self.specs, _, self.tables = make_tables(WANTED[:3])
+
+    def walk_of(self, *entries):
+        return walk(km.example(km.features(list(entries))), self.tables)
+
+    # Claim more bytes than follow
+    def over(self, field, body, extra):
+        return km.tag(field, km.WIRE_LENGTH) + km.varint(len(body) + extra) + body
+
+    # A clamped list keeps its values and marks the count word
+    def test_list_clamped(self):
+        result = self.walk_of(km.entry(b"a", self.over(2, km.float_list([1, 2]), 4)))
+        self.assertEqual((result.error, result.truncated), (0, True))
+        self.assertEqual(result.image, {0: 2 | km.COUNT_PRESENT | km.COUNT_TRUNCATED, 1: 1 | 2 << 32})
+
+    # A clamp between Features leaves the next Feature's count word alone
+    def test_clamp_then_feature(self):
+        clamped = km.length_field(1, b"b") + self.over(2, km.feature(km.LIST_INT64, km.int64_list([9])), 3)
+        result = self.walk_of(clamped, km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([5]))))
+        self.assertEqual((result.error, result.matched), (0, 2))
+        self.assertEqual(result.image[self.specs[1].offset], 1 | km.COUNT_PRESENT | km.COUNT_TRUNCATED)
+        self.assertEqual(result.image[self.specs[0].offset], 1 | km.COUNT_PRESENT)
+
+    # Drop the half value at a clamped run's end
+    def test_cut_float(self):
+        run = self.over(1, km.packed_floats([7, 8]) + b"\x01\x02", 6)
+        result = self.walk_of(km.entry(b"a", km.feature(km.LIST_FLOAT, run)))
+        self.assertEqual(result.image, {0: 2 | km.COUNT_PRESENT | km.COUNT_TRUNCATED, 1: 7 | 8 << 32})
+
+    # Drop a varint cut by a clamped run's end, also when nine bytes continue
+    def test_cut_varint(self):
+        for tail in (b"\x81", b"\xff" * 9):
+            run = self.over(1, km.packed_varints([3, 300]) + tail, 2)
+            result = self.walk_of(km.entry(b"c", km.feature(km.LIST_INT64, run)))
+            self.assertEqual((result.error, result.image[self.specs[2].offset] & 0xFFF), (0, 2))
+
+    # Cut a header at a clamped end and go on with the next entry
+    def test_cut_header(self):
+        feature_body = km.feature(km.LIST_INT64, km.int64_list([4])) + b"\x1a"
+        clamped = km.length_field(1, b"b") + self.over(2, feature_body, 5)
+        result = self.walk_of(clamped, km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([5]))))
+        self.assertEqual((result.error, result.matched, result.truncated), (0, 2, True))
+
+    # Clamp to an empty remainder
+    def test_empty_remainder(self):
+        result = self.walk_of(km.entry(b"a", km.tag(2, km.WIRE_LENGTH) + km.varint(3)))
+        self.assertEqual(result.image, {0: km.COUNT_PRESENT | km.COUNT_TRUNCATED})
+
+    # Hash a clamped key from the bytes that remain, so it matches and counts as neither
+    def test_clamped_key(self):
+        result = self.walk_of(self.over(1, b"a", 2), km.entry(b"b", km.feature(km.LIST_INT64, km.int64_list([1]))))
+        self.assertEqual((result.error, result.matched, result.unmatched), (0, 1, 0))
+        result = self.walk_of(self.over(1, b"q", 2))
+        self.assertEqual((result.error, result.matched, result.unmatched), (0, 0, 1))
+
+    # A level that fits inside a clamped one still fails at its own end
+    def test_crossing_inside_clamp(self):
+        list_body = km.tag(1, km.WIRE_FIXED32) + b"\x01\x02"
+        clamped = km.length_field(1, b"a") + self.over(2, km.length_field(2, list_body), 3)
+        result = self.walk_of(clamped)
+        self.assertEqual((result.error, result.truncated), (km.FLAG_PARSE, True))
+
+    # Framing flags keep TRUNCATED out of the summary
+    def test_framing_hides_clamp(self):
+        payload = km.example(self.over(1, km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1]))), 2))
+        self.assertEqual(km.parse_record(km.frame(payload), self.tables).flags, km.FLAG_TRUNCATED)
+        result = km.parse_record(km.frame(payload, payload_crc=0), self.tables)
+        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC)
 
 
 if __name__ == "__main__":
