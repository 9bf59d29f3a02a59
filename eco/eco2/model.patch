diff --git a/model/generate_cases.py b/model/generate_cases.py
index 790d674..f578ecf 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -18,6 +18,11 @@ KIND_OTHER = 0
 KIND_FLOAT_RUN = 1
 KIND_INT64_RUN = 2
 
+# Uses of a record in the unmatched-name test
+ROLE_COUNTED = 0
+ROLE_PROBE = 1
+ROLE_SATURATE = 2
+
 
 # Random contents
 def random_name(rng, low=4, high=32):
@@ -160,6 +165,7 @@ class Case:
         self.tables = km.compile_schema(specs, self.rng)
         self.full_tables = full_tables
         self.read_back = False
+        self.roles = None
         self.beats = []
         self.records = []
         self.rates = []
@@ -210,11 +216,17 @@ class Case:
         counters = [
             (km.OP_READ, km.REG_RECORD_COUNT, device.record_count),
             (km.OP_READ, km.REG_DROP_COUNT, device.drop_count),
+            (km.OP_READ, km.REG_UNMATCHED_COUNT, device.unmatched_count),
         ]
         write_lines(folder / "counters.hex", [f"{op:x}{address:03x}{data:08x}" for op, address, data in counters] + ["0" * 12])
         if any(self.rates):
             write_lines(folder / "rates.hex", [f"{value:08x}" for value in self.rates])
 
+        # Give each record its role and the names it adds to UNMATCHED_COUNT
+        if self.roles is not None:
+            names = [role << 28 | result.names_unmatched for role, result in zip(self.roles, device.results)]
+            write_lines(folder / "names.hex", [f"{value:08x}" for value in names])
+
         image_words = sum(1 for summary, _ in stream if not summary)
         dropped = sum(1 for result in device.results if result.flags & km.FLAG_DROPPED)
         print(
@@ -883,11 +895,73 @@ def clamp_case():
     return case
 
 
+# Unmatched names in every form, a probe record, and records that saturate UNMATCHED_COUNT
+def unmatched_case():
+    wanted = [
+        (b"alpha", km.TYPE_FLOAT, 8),
+        (b"beta", km.TYPE_INT64, 4),
+        (b"gamma", km.TYPE_INT64, 8),
+    ]
+    specs, extent = km.allocate(wanted)
+    case = Case("unmatched", specs, extent, seed=108)
+    case.roles = []
+    rng = case.rng
+
+    def floats(count):
+        return [rng.getrandbits(32) for _ in range(count)]
+
+    def add(payload, role=ROLE_COUNTED, intended=0, **framing):
+        case.add(km.frame(payload, **framing), framed=True, intended=intended)
+        case.roles.append(role)
+
+    def miss(name):
+        return km.entry(name, km.feature(km.LIST_FLOAT, km.float_list(floats(3))))
+
+    def alpha(count=4):
+        return km.entry(b"alpha", km.feature(km.LIST_FLOAT, km.float_list(floats(count))))
+
+    # Give the matched key alpha one value field after another, each with a list of another kind
+    def repeated_mismatch(count):
+        return km.length_field(1, b"alpha") + km.length_field(2, km.feature(km.LIST_BYTES, b"")) * count
+
+    dropped = km.FLAG_DROPPED
+    beta_as_float = km.entry(b"beta", km.feature(km.LIST_FLOAT, km.float_list(floats(2))))
+    no_value = km.length_field(1, b"miss/no_value")
+    no_list = km.entry(b"gamma", km.varint_field(9, 5))
+    overlong = km.feature(km.LIST_INT64, km.tag(1, km.WIRE_VARINT) + b"\xff" * 10 + b"\x01")
+    second_value = km.length_field(1, b"alpha") + km.length_field(2, km.feature(km.LIST_FLOAT, km.float_list(floats(2))))
+    second_value += km.length_field(2, km.feature(km.LIST_BYTES, km.bytes_list([b"x"])))
+
+    # Count misses and kind mismatches in kept records
+    add(km.example(km.features([miss(b"miss/one"), alpha(), beta_as_float, miss(b"miss/two")])))
+    add(km.example(km.features([no_value, km.length_field(1, b"beta"), no_list])))
+    add(km.example(km.features([second_value])))
+
+    # Count names before a walk error, and every name of a record whose CRC fails
+    bad_gamma = km.entry(b"gamma", overlong)
+    add(km.example(km.features([miss(b"miss/one"), beta_as_float, bad_gamma, miss(b"miss/two")])), intended=dropped | km.FLAG_VARINT)
+    add(km.example(km.features([miss(b"miss/one"), alpha(), alpha(2), miss(b"miss/two")])), intended=dropped | km.FLAG_DUPLICATE)
+    both = km.example(km.features([miss(b"miss/one"), no_value, alpha()]))
+    add(both, intended=dropped | km.FLAG_HEADER_CRC, header_crc=mask_wrong(both, header=True))
+    add(both, intended=dropped | km.FLAG_PAYLOAD_CRC, payload_crc=mask_wrong(both))
+
+    # Pass the summary's saturation at 511 in one record
+    add(km.example(km.features([repeated_mismatch(600)])))
+
+    # Send one miss alone, for the timing of an increment
+    add(km.example(km.features([no_value])), ROLE_PROBE)
+
+    # Stop one short of 65,535, then pass it
+    add(km.example(km.features([repeated_mismatch(65534)])), ROLE_SATURATE)
+    add(km.example(km.features([repeated_mismatch(300)])), ROLE_SATURATE)
+    return case
+
+
 def main():
     if CASES.exists():
         shutil.rmtree(CASES)
     CASES.mkdir(parents=True)
-    for build in (workload_case, int64_case, schema_case, mixed_case, errors_case, offsets_case, clamp_case):
+    for build in (workload_case, int64_case, schema_case, mixed_case, errors_case, offsets_case, clamp_case, unmatched_case):
         print(f"generating {build.__name__[:-5]}")
         build().write(CASES)
     print(f"cases written to {CASES}")
diff --git a/model/knysna_model.py b/model/knysna_model.py
index 05a3550..c0b661c 100644
--- a/model/knysna_model.py
+++ b/model/knysna_model.py
@@ -487,6 +487,7 @@ STACK_LEVELS = 8
 POSITION_LIMIT = 1 << 24
 TAG_BYTES = 5
 IMAGE_WORDS = 1024
+UNMATCHED_LIMIT = 0xFFFF
 
 
 class WalkError(Exception):
@@ -523,6 +524,7 @@ class Walk:
         self.image = {}
         self.matched = 0
         self.unmatched = 0
+        self.names_unmatched = 0
         self.overflow = False
         self.seen = set()
         self.error = 0
@@ -649,7 +651,7 @@ class Walk:
             self.skip_pushed()
             self.key_result = self.tables.lookup(key) or "miss"
             if self.key_result == "miss":
-                self.unmatched = min(self.unmatched + 1, 511)
+                self.count_unmatched()
         elif field == 2 and wire_type == WIRE_LENGTH:
             length = self.read_varint(header=True)
             if self.key_result is None:
@@ -664,6 +666,11 @@ class Walk:
         else:
             self.skip(wire_type)
 
+    # Count a name for the summary and for UNMATCHED_COUNT
+    def count_unmatched(self):
+        self.unmatched = min(self.unmatched + 1, 511)
+        self.names_unmatched += 1
+
     # Feature and its lists
     def begin_feature(self):
         self.state = STATE_NONE
@@ -686,7 +693,7 @@ class Walk:
                     self.start_values()
                 else:
                     self.state = STATE_MISMATCH
-                    self.unmatched = min(self.unmatched + 1, 511)
+                    self.count_unmatched()
             if self.state == STATE_MATCH and same_kind:
                 if self.type == TYPE_FLOAT:
                     self.message(self.float_field)
@@ -800,6 +807,7 @@ class RecordResult(NamedTuple):
     matched: int
     unmatched: int
     walk: object
+    names_unmatched: int = 0
 
 
 # Check the framing of one record's bytes and walk its payload
@@ -833,10 +841,17 @@ def parse_record(data, tables, out_words=IMAGE_WORDS, cut=False, beat_bad=False)
     if beat_bad:
         flags = FLAG_BEAT
 
-    # Walk only a record with clean framing
+    # Walk a record whose extent is right, also when a CRC fails
+    # The walk runs as the bytes arrive, before either CRC is known, so its
+    # unmatched names count in UNMATCHED_COUNT. Its flags count only with
+    # clean framing. The count of a record with LENGTH or BEAT is not specified,
+    # and the model adds nothing for it.
     walk = None
-    if not flags:
+    names_unmatched = 0
+    if not flags & (FLAG_LENGTH | FLAG_BEAT):
         walk = Walk(memoryview(data)[12:12 + length], tables, out_words).run()
+        names_unmatched = walk.names_unmatched
+    if walk is not None and not flags:
         flags |= walk.error
 
         # Report a clamp also when a later walk error drops the record
@@ -845,14 +860,14 @@ def parse_record(data, tables, out_words=IMAGE_WORDS, cut=False, beat_bad=False)
 
     # Drop the record or send its image
     if flags & DROP_FLAGS:
-        return RecordResult(flags | FLAG_DROPPED, length, [], 0, 0, walk)
+        return RecordResult(flags | FLAG_DROPPED, length, [], 0, 0, walk, names_unmatched)
     if walk.overflow:
         flags |= FLAG_OVERFLOW
     words = []
     if walk.image:
         highest = max(walk.image)
         words = [walk.image.get(word, 0) for word in range(highest + 1)]
-    return RecordResult(flags, length, words, walk.matched, walk.unmatched, walk)
+    return RecordResult(flags, length, words, walk.matched, walk.unmatched, walk, names_unmatched)
 
 
 class RecordBytes(NamedTuple):
@@ -898,6 +913,7 @@ class Device:
         self.results = []
         self.record_count = 0
         self.drop_count = 0
+        self.unmatched_count = 0
         self.reset()
 
     # Reset the core: numbering restarts and one ABORTED summary leads the stream
@@ -905,8 +921,13 @@ class Device:
         self.number = 0
         self.record_count = 0
         self.drop_count = 0
+        self.unmatched_count = 0
         self.stream.append((1, summary_word(FLAG_ABORTED)))
 
+    # Clear UNMATCHED_COUNT, as any write to it does
+    def clear_unmatched(self):
+        self.unmatched_count = 0
+
     def run(self, beats):
         for record in segment(beats):
             result = parse_record(record.data, self.tables, self.out_words, record.cut, record.beat_bad)
@@ -926,4 +947,5 @@ class Device:
             self.record_count = (self.record_count + 1) & MASK32
             if result.flags & FLAG_DROPPED:
                 self.drop_count = (self.drop_count + 1) & MASK32
+            self.unmatched_count = min(self.unmatched_count + result.names_unmatched, UNMATCHED_LIMIT)
         return self.stream
diff --git a/model/tests/test_stream.py b/model/tests/test_stream.py
index 77a3e0c..4e0dd9d 100644
--- a/model/tests/test_stream.py
+++ b/model/tests/test_stream.py
@@ -126,5 +126,40 @@ class StreamTest(unittest.TestCase):
         self.assertEqual(device.stream[-1], (1, km.summary_word(0)))
 
 
+
+class UnmatchedCountTest(unittest.TestCase):
+    # Count misses and kind mismatches in kept records
+    def test_kept_records(self):
+        _, device = make_device()
+        mismatch = km.entry(b"a", km.feature(km.LIST_INT64, km.int64_list([1])))
+        device.run(beats_of(km.example(km.features([km.entry(b"zz", b""), mismatch, b_entry([2])]))))
+        self.assertEqual((device.results[-1].unmatched, device.unmatched_count), (2, 2))
+
+    # Count names before a walk error and in records whose CRCs fail
+    def test_dropped_records(self):
+        _, device = make_device()
+        overlong = km.feature(km.LIST_INT64, b"\x08" + b"\xff" * 11)
+        payload = km.example(km.features([km.entry(b"zz", b""), km.entry(b"c", overlong), km.entry(b"yy", b"")]))
+        device.run(beats_of(payload))
+        self.assertEqual(device.unmatched_count, 1)
+        clean = km.example(km.features([km.entry(b"zz", b""), km.entry(b"yy", b"")]))
+        device.run(beats_of(clean, header_crc=0) + beats_of(clean, payload_crc=0))
+        self.assertEqual(device.unmatched_count, 5)
+        self.assertEqual([result.unmatched for result in device.results], [0, 0, 0])
+
+    # Saturate at 65,535, and clear on a write and on a core reset
+    def test_saturation_and_clear(self):
+        _, device = make_device()
+        values = km.feature(km.LIST_BYTES, b"")
+        entry = km.length_field(1, b"a") + km.length_field(2, values) * 70000
+        device.run(beats_of(km.example(km.features([entry]))))
+        self.assertEqual((device.results[-1].names_unmatched, device.unmatched_count), (70000, 0xFFFF))
+        device.clear_unmatched()
+        self.assertEqual(device.unmatched_count, 0)
+        device.run(beats_of(km.example(km.features([km.entry(b"zz", b"")]))))
+        device.reset()
+        self.assertEqual(device.unmatched_count, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/tests/test_walk.py b/model/tests/test_walk.py
index b34330d..b0d6947 100644
--- a/model/tests/test_walk.py
+++ b/model/tests/test_walk.py
@@ -318,7 +318,7 @@ class PrecedenceTest(unittest.TestCase):
         self.assertEqual(km.parse_record(km.frame(self.bad_varint), self.tables).flags, km.FLAG_DROPPED | km.FLAG_VARINT)
         result = km.parse_record(km.frame(self.bad_varint, payload_crc=0), self.tables)
         self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC)
-        self.assertIsNone(result.walk)
+        self.assertEqual(result.walk.error, km.FLAG_VARINT)
         result = km.parse_record(km.frame(self.bad_varint, header_crc=0, payload_crc=0), self.tables)
         self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_HEADER_CRC | km.FLAG_PAYLOAD_CRC)
 
