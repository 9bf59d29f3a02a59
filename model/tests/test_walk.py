# Wire-format walk and output image tests

import random
import unittest

from model import knysna_model as km


def make_tables(wanted, seed=5):
    specs, extent = km.allocate(wanted)
    return specs, extent, km.compile_schema(specs, random.Random(seed))


def walk(payload, tables, out_words=1024):
    return km.Walk(payload, tables, out_words).run()


# Lay a slot out from the element list, written separately from the model
def expected_slot(spec, values, out_words=1024):
    per_word = 4 if spec.type == km.TYPE_FLOAT else 2
    width = 128 // per_word
    kept = values[:spec.capacity]
    words = {}
    for index, value in enumerate(kept):
        word = spec.offset + 1 + index // per_word
        if word >= out_words:
            break
        words[word] = words.get(word, 0) | (value & ((1 << width) - 1)) << (width * (index % per_word))
    written = sum(1 for index in range(len(kept)) if spec.offset + 1 + index // per_word < out_words)
    overflow = written < len(values)
    words[spec.offset] = written | 1 << 12 | int(overflow) << 13
    return words


WANTED = [
    (b"a", km.TYPE_FLOAT, 8),
    (b"b", km.TYPE_INT64, 4),
    (b"c", km.TYPE_INT64, 8),
    (b"float/sixteen", km.TYPE_FLOAT, 16),
    (b"int64/sixteen", km.TYPE_INT64, 16),
    (b"float/big", km.TYPE_FLOAT, 3840),
]


class RoundTripTest(unittest.TestCase):
    # Encode random features in every layout and decode them again
    def test_decode_encoder_output(self):
        specs, _, tables = make_tables(WANTED[:5])
        rng = random.Random(6)
        for _ in range(200):
            chosen = rng.sample(specs, rng.randint(0, len(specs)))
            entries = []
            expected = {}
            for spec in chosen:
                count = rng.randint(0, spec.capacity)
                if spec.type == km.TYPE_FLOAT:
                    values = [rng.getrandbits(32) for _ in range(count)]
                    encode = km.float_list
                    kind = km.LIST_FLOAT
                else:
                    values = [rng.getrandbits(64) for _ in range(count)]
                    encode = km.int64_list
                    kind = km.LIST_INT64
                split = rng.randint(0, count)
                layout = rng.randint(0, 3)
                if layout == 0:
                    body = km.feature(kind, encode(values, True))
                elif layout == 1:
                    body = km.feature(kind, encode(values, False))
                elif layout == 2:
                    body = km.feature(kind, encode(values[:split], True) + encode(values[split:], False))
                else:
                    body = km.feature(kind, encode(values[:split], False)) + km.feature(kind, encode(values[split:], True))
                body = km.unknown_field(9, rng.choice([0, 1, 2, 5]), rng) + body
                entries.append(km.unknown_field(3, 2, rng) + km.entry(spec.name, body))
                expected.update(expected_slot(spec, values))
            entries.append(km.entry(b"not/in/schema", km.feature(km.LIST_BYTES, km.bytes_list([b"xyz"]))))
            rng.shuffle(entries)
            payload = km.example(km.features(entries), km.unknown_field(4, 0, rng), km.unknown_field(5, 5, rng))
            result = walk(payload, tables)
            self.assertEqual(result.error, 0)
            self.assertEqual(result.image, expected)
            self.assertEqual(result.matched, len(chosen))
            self.assertEqual(result.unmatched, 1)
            self.assertLessEqual(result.deepest, 6)

    def test_negative_int64(self):
        specs, _, tables = make_tables(WANTED[:3])
        values = [-1 & km.MASK64, -(1 << 40) & km.MASK64, 5]
        payload = km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, km.int64_list(values, False)))]))
        self.assertEqual(len(km.varint(values[0])), 10)
        result = walk(payload, tables)
        self.assertEqual(result.image, expected_slot(specs[2], values))


class SlotTest(unittest.TestCase):
    # Count word and last value word fall in the same bank for these lengths
    def test_count_word_shares_bank(self):
        specs, _, tables = make_tables(WANTED)
        by_name = {spec.name: spec for spec in specs}
        rng = random.Random(7)
        for name, counts in ((b"float/sixteen", (13, 14, 15, 16)), (b"int64/sixteen", (7, 8, 15, 16)), (b"float/big", (3840,))):
            spec = by_name[name]
            per_word = 4 if spec.type == km.TYPE_FLOAT else 2
            for count in counts:
                if spec.type == km.TYPE_FLOAT:
                    list_body = km.float_list([rng.getrandbits(32) for _ in range(count)])
                    kind = km.LIST_FLOAT
                else:
                    list_body = km.int64_list([rng.getrandbits(60) for _ in range(count)])
                    kind = km.LIST_INT64
                payload = km.example(km.features([km.entry(name, km.feature(kind, list_body))]))
                result = walk(payload, tables)
                last = spec.offset + -(-count // per_word)
                self.assertEqual(max(result.image), last)
                self.assertEqual(result.image[spec.offset], count | km.COUNT_PRESENT)
                self.assertEqual(last % 4 == spec.offset % 4, (count + per_word - 1) // per_word % 4 == 0)

    def test_empty_list_writes_count(self):
        specs, _, tables = make_tables(WANTED[:3])
        payload = km.example(km.features([km.entry(b"b", km.feature(km.LIST_INT64, b""))]))
        result = walk(payload, tables)
        self.assertEqual(result.image, {specs[1].offset: km.COUNT_PRESENT})
        self.assertEqual(result.matched, 1)

    def test_overflow_by_capacity(self):
        specs, _, tables = make_tables(WANTED[:3])
        values = list(range(1, 11))
        payload = km.example(km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list(values)))]))
        result = walk(payload, tables)
        self.assertTrue(result.overflow)
        self.assertEqual(result.image, expected_slot(specs[0], values))
        self.assertEqual(result.image[0], 8 | km.COUNT_PRESENT | km.COUNT_OVERFLOW)

    def test_overflow_by_out_words(self):
        specs, _, tables = make_tables(WANTED[:3])
        values = [1, 2, 3, 4, 5]
        payload = km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, km.int64_list(values)))]))
        out_words = specs[2].offset + 3
        result = walk(payload, tables, out_words)
        self.assertTrue(result.overflow)
        self.assertEqual(result.image, expected_slot(specs[2], values, out_words))
        self.assertEqual(result.image[specs[2].offset] & 0xFFF, 4)
        beyond = walk(payload, tables, specs[2].offset)
        self.assertTrue(beyond.overflow)
        self.assertEqual(beyond.image, {})

    def test_kind_mismatch(self):
        _, _, tables = make_tables(WANTED[:3])
        for body in (km.feature(km.LIST_INT64, km.int64_list([1])), km.feature(km.LIST_BYTES, km.bytes_list([b"q"]))):
            result = walk(km.example(km.features([km.entry(b"a", body)])), tables)
            self.assertEqual((result.error, result.matched, result.unmatched, result.image), (0, 0, 1, {}))


class ErrorTest(unittest.TestCase):
    def setUp(self):
        self.specs, _, self.tables = make_tables(WANTED[:3])

    def error_of(self, payload):
        return walk(payload, self.tables).error

    def test_value_before_key(self):
        body = km.feature(km.LIST_FLOAT, km.float_list([1]))
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"a", body, key_first=False)]))), km.FLAG_PARSE)

    def test_header_crossing_end(self):
        good = km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))
        self.assertEqual(self.error_of(km.example(km.features([good + b"\x80"]))), km.FLAG_PARSE)
        self.assertEqual(self.error_of(km.example(km.features([good + b"\x22"]))), km.FLAG_PARSE)
        self.assertEqual(self.error_of(km.example(km.features([good + b"\x0d\x01"]))), km.FLAG_PARSE)

    def test_varints(self):
        crossing = km.length_field(1, km.varint(5) + b"\x81")
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, crossing))]))), km.FLAG_VARINT)
        overlong = b"\x08" + b"\xff" * 10 + b"\x01"
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, overlong))]))), km.FLAG_VARINT)
        longest = b"\x08" + b"\xff" * 9 + b"\x01"
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, longest))]))), 0)

    def test_wire_types_and_field_zero(self):
        for wire_type in (3, 4, 6, 7):
            self.assertEqual(self.error_of(km.tag(9, wire_type)), km.FLAG_PARSE)
        self.assertEqual(self.error_of(b"\x00\x00"), km.FLAG_PARSE)

    def test_ragged_float_run(self):
        body = km.feature(km.LIST_FLOAT, km.length_field(1, bytes(6)))
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"a", body)]))), km.FLAG_PARSE)

    def test_duplicate(self):
        entry = km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))
        self.assertEqual(self.error_of(km.example(km.features([entry, entry]))), km.FLAG_DUPLICATE)

    def test_unmatched_feature_not_inspected(self):
        self.assertEqual(self.error_of(km.example(km.features([km.entry(b"zz", b"\xff\xff\x07")]))), 0)

    # A 24-bit add would wrap this end to 89, below the parent's end
    def test_wrapping_length(self):
        padding = km.length_field(15, bytes(98))
        payload = padding + km.tag(1, 2) + km.varint(16_777_200) + bytes(200)
        self.assertEqual(len(padding), 100)
        self.assertEqual((105 + 16_777_200) % (1 << 24), 89)
        self.assertEqual(self.error_of(payload), km.FLAG_OVERRUN)

    def test_length_bit_24(self):
        self.assertEqual(self.error_of(km.tag(1, 2) + km.varint(1 << 24) + bytes(20)), km.FLAG_OVERRUN)
        self.assertEqual(self.error_of(km.tag(1, 2) + km.varint((1 << 24) - 1) + bytes(20)), km.FLAG_OVERRUN)

    # Count every bit of a length's varint, bit 64 included
    def test_length_above_bit_63(self):
        wide_length = bytes([0x83] + [0x80] * 8 + [0x02])
        self.assertEqual(self.error_of(km.tag(9, 2) + wide_length + bytes(3)), km.FLAG_OVERRUN)

    def test_overrun_parent(self):
        body = km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))
        features_body = km.tag(1, 2) + km.varint(len(body) + 1) + body
        self.assertEqual(self.error_of(km.example(features_body)), km.FLAG_OVERRUN)

    # A value field that ends exactly at its entry's end fits
    def test_value_fills_large_entry(self):
        length = (1 << 18) + 28
        big_entry = km.length_field(1, b"zz") + km.tag(2, 2) + km.varint(length) + bytes(length)
        result = walk(km.example(km.features([big_entry])), self.tables)
        self.assertEqual((result.error, result.unmatched), (0, 1))

    # A tag padded with zero continuation bytes keeps its field number
    def test_wide_tag(self):
        body = km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([7])))])
        result = walk(bytes([0x8A, 0x80, 0x80, 0x00]) + km.varint(len(body)) + body, self.tables)
        self.assertEqual((result.error, result.matched), (0, 1))
        result = walk(bytes([0x8A, 0x80, 0x80, 0x01]) + km.varint(len(body)) + body, self.tables)
        self.assertEqual((result.error, result.matched), (0, 0))

    # Keep all 32 bits of a five-byte tag's field number, so 2^29 + 1 is an unknown field
    def test_five_byte_tag(self):
        body = km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([7])))])
        result = walk(bytes([0x8A, 0x80, 0x80, 0x80, 0x00]) + km.varint(len(body)) + body, self.tables)
        self.assertEqual((result.error, result.matched), (0, 1))
        result = walk(bytes([0x8A, 0x80, 0x80, 0x80, 0x10]) + km.varint(len(body)) + body, self.tables)
        self.assertEqual((result.error, result.matched), (0, 0))

    # Drop a tag whose first five bytes all continue, also where its level ends after them
    def test_six_byte_tag(self):
        body = km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([7])))])
        result = walk(bytes([0x8A, 0x80, 0x80, 0x80, 0x80, 0x00]) + km.varint(len(body)) + body, self.tables)
        self.assertEqual(result.error, km.FLAG_VARINT)
        self.assertEqual(self.error_of(bytes([0x8A, 0x80, 0x80, 0x80, 0x80])), km.FLAG_VARINT)
        self.assertEqual(self.error_of(bytes([0x8A, 0x80, 0x80, 0x80])), km.FLAG_PARSE)


class FramingTest(unittest.TestCase):
    def setUp(self):
        self.specs, _, self.tables = make_tables(WANTED[:3])

    def test_length_2_24(self):
        payload = km.example(b"")
        result = km.parse_record(km.frame(payload, length=1 << 24), self.tables)
        self.assertEqual((result.flags, result.length), (km.FLAG_DROPPED | km.FLAG_LENGTH, 0))
        result = km.parse_record(km.frame(payload, length=(1 << 24) - 1), self.tables)
        self.assertEqual((result.flags, result.length), (km.FLAG_DROPPED | km.FLAG_LENGTH, (1 << 24) - 1))

    # Build a payload of exactly 2^24 - 1 bytes with a matched feature at its end
    def test_largest_legal_length(self):
        tail = km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([0x3F800000])))
        target = (1 << 24) - 1
        blob = 0
        for _ in range(5):
            blob_entry = km.entry(b"blob", km.feature(km.LIST_BYTES, km.bytes_list([bytes(blob)])))
            payload = km.example(km.features([blob_entry, tail]))
            blob += target - len(payload)
        self.assertEqual(len(payload), target)
        result = km.parse_record(km.frame(payload), self.tables)
        self.assertEqual((result.flags, result.length, result.matched, result.unmatched), (0, target, 1, 1))
        self.assertEqual(result.words, [1 | km.COUNT_PRESENT, 0x3F800000])

    def test_crc_errors(self):
        payload = km.example(km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))]))
        result = km.parse_record(km.frame(payload, header_crc=0), self.tables)
        self.assertEqual((result.flags, result.words, result.matched), (km.FLAG_DROPPED | km.FLAG_HEADER_CRC, [], 0))
        result = km.parse_record(km.frame(payload, payload_crc=0), self.tables)
        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC)

    def test_length_mismatch(self):
        record = km.frame(km.example(b""))
        self.assertEqual(km.parse_record(record[:-1], self.tables).flags, km.FLAG_DROPPED | km.FLAG_LENGTH)
        self.assertEqual(km.parse_record(record + b"\0", self.tables).flags, km.FLAG_DROPPED | km.FLAG_LENGTH)
        self.assertEqual(km.parse_record(record, self.tables).flags, 0)

    # A record that runs long reports LENGTH without its payload CRC
    def test_long_record_payload_crc(self):
        payload = km.example(km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list([1])))]))
        record = km.frame(payload) + bytes(3)
        self.assertEqual(km.parse_record(record, self.tables).flags, km.FLAG_DROPPED | km.FLAG_LENGTH)
        record = km.frame(payload, payload_crc=0) + bytes(3)
        self.assertEqual(km.parse_record(record, self.tables).flags, km.FLAG_DROPPED | km.FLAG_LENGTH)


class PrecedenceTest(unittest.TestCase):
    def setUp(self):
        self.specs, _, self.tables = make_tables(WANTED[:3])
        overlong = b"\x08" + b"\xff" * 11
        self.bad_varint = km.example(km.features([km.entry(b"c", km.feature(km.LIST_INT64, overlong))]))

    # BEAT hides both CRC errors and the length error
    def test_beat_alone(self):
        record = km.frame(self.bad_varint, header_crc=0, payload_crc=0)
        result = km.parse_record(record, self.tables, beat_bad=True)
        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_BEAT)
        result = km.parse_record(record[:-2], self.tables, cut=True, beat_bad=True)
        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_BEAT)

    # Framing flags hide the walk's VARINT
    def test_framing_hides_walk(self):
        self.assertEqual(km.parse_record(km.frame(self.bad_varint), self.tables).flags, km.FLAG_DROPPED | km.FLAG_VARINT)
        result = km.parse_record(km.frame(self.bad_varint, payload_crc=0), self.tables)
        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC)
        self.assertIsNone(result.walk)
        result = km.parse_record(km.frame(self.bad_varint, header_crc=0, payload_crc=0), self.tables)
        self.assertEqual(result.flags, km.FLAG_DROPPED | km.FLAG_HEADER_CRC | km.FLAG_PAYLOAD_CRC)

    # Each header stops at its first failing check
    def test_order_within_header(self):
        def features_with(list_field):
            return km.example(km.features([km.entry(b"a", km.feature(km.LIST_FLOAT, list_field))]))

        overlong_length = km.tag(1, km.WIRE_LENGTH) + b"\xff" * 10
        walk_result = km.Walk(features_with(overlong_length), self.tables, 1024).run()
        self.assertEqual(walk_result.error, km.FLAG_VARINT)
        ragged_overrun = km.tag(1, km.WIRE_LENGTH) + km.varint(6) + bytes(2)
        walk_result = km.Walk(features_with(ragged_overrun), self.tables, 1024).run()
        self.assertEqual(walk_result.error, km.FLAG_PARSE)


if __name__ == "__main__":
    unittest.main()
