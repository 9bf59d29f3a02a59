# Beat stream and feature stream tests

import random
import unittest

from model import knysna_model as km

WANTED = [
    (b"a", km.TYPE_FLOAT, 8),
    (b"b", km.TYPE_INT64, 4),
    (b"c", km.TYPE_INT64, 8),
]


def make_device(out_words=1024):
    specs, _ = km.allocate(WANTED)
    tables = km.compile_schema(specs, random.Random(8))
    return specs, km.Device(tables, out_words)


def a_entry(values):
    return km.entry(b"a", km.feature(km.LIST_FLOAT, km.float_list(values)))


def b_entry(values):
    return km.entry(b"b", km.feature(km.LIST_INT64, km.int64_list(values)))


def beats_of(payload, **framing):
    return km.split_beats(km.frame(payload, **framing))


class SummaryTest(unittest.TestCase):
    def test_fields(self):
        word = km.summary_word(0x801, 0xABC, 0xFFFFFF, 1024, 511, 3, 5, 7)
        self.assertEqual(word & 0xFFFF, 0x801)
        self.assertEqual(word >> 16 & 0xFFF, 0xABC)
        self.assertEqual(word >> 28 & 0xFFFFFF, 0xFFFFFF)
        self.assertEqual(word >> 52 & 0x7FF, 1024)
        self.assertEqual(word >> 63 & 0x1FF, 511)
        self.assertEqual(word >> 72 & 0x1FF, 3)
        self.assertEqual(word >> 81 & 0x3FFFFF, 5)
        self.assertEqual(word >> 103 & 0x3FFFFF, 7)
        self.assertEqual(word >> 125, 0)
        self.assertEqual(km.summary_fields(word)["words"], 1024)


class StreamTest(unittest.TestCase):
    def test_aborted_first(self):
        _, device = make_device()
        self.assertEqual(device.stream, [(1, km.FLAG_ABORTED)])
        device.run(beats_of(km.example(km.features([b_entry([7])]))))
        summary = km.summary_fields(device.stream[-1][1])
        self.assertEqual((summary["number"], summary["matched"], summary["words"]), (0, 1, 5))

    # A dropped record's words must not reach the next record with only b
    def test_dropped_record_words_cleared(self):
        specs, device = make_device()
        payload = km.example(km.features([a_entry([1, 2, 3]), b_entry([4, 5])]))
        device.run(beats_of(payload, payload_crc=0))
        device.run(beats_of(km.example(km.features([b_entry([9])]))))
        bad_c = km.entry(b"c", km.feature(km.LIST_INT64, km.int64_list([1]) + b"\x08" + b"\xff" * 11))
        device.run(beats_of(km.example(km.features([a_entry([1]), b_entry([2]), bad_c]))))
        device.run(beats_of(km.example(km.features([b_entry([6])]))))
        stream = device.stream
        self.assertEqual(stream[1], (1, km.summary_word(km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC, 0, len(payload))))
        b_offset = specs[1].offset
        image = [data for summary, data in stream[2:2 + b_offset + 2]]
        self.assertEqual(image, [0] * b_offset + [1 | km.COUNT_PRESENT, 9])
        flags = [km.summary_fields(data)["flags"] for summary, data in stream if summary]
        self.assertEqual(flags, [km.FLAG_ABORTED, 5, 0, km.FLAG_DROPPED | km.FLAG_VARINT, 0])
        last_image = [data for summary, data in stream[-(b_offset + 3):-1]]
        self.assertEqual(last_image, [0] * b_offset + [1 | km.COUNT_PRESENT, 6])
        self.assertEqual((device.record_count, device.drop_count), (4, 2))

    # A dropped record reports flags, number and length, nothing of its image
    def test_dropped_summary_fields(self):
        _, device = make_device(out_words=4)
        payload = km.example(km.features([a_entry(list(range(12))), b_entry([1, 2]), km.entry(b"zz", b"")]))
        self.assertEqual(km.parse_record(km.frame(payload), device.tables, 4).flags, km.FLAG_OVERFLOW)
        device.run(beats_of(payload, payload_crc=0))
        device.run(beats_of(km.example(b""), length=1 << 24))
        device.run([km.Beat(1, 1, 0x3F, bytes(16))])
        fields = [km.summary_fields(data) for summary, data in device.stream[1:]]
        self.assertTrue(all(summary for summary, data in device.stream))
        expected = [
            (km.FLAG_DROPPED | km.FLAG_PAYLOAD_CRC, 0, len(payload)),
            (km.FLAG_DROPPED | km.FLAG_LENGTH, 1, 0),
            (km.FLAG_DROPPED | km.FLAG_LENGTH, 2, 0),
        ]
        self.assertEqual([(field["flags"], field["number"], field["length"]) for field in fields], expected)
        self.assertEqual([(field["words"], field["matched"], field["unmatched"]) for field in fields], [(0, 0, 0)] * 3)

    def test_beat_errors(self):
        _, device = make_device()
        payload = km.example(km.features([a_entry(list(range(8))), b_entry([1, 2])]))
        beats = beats_of(payload)
        inside = list(beats)
        inside[1] = inside[1]._replace(byte_enable=0x7FFF)
        hole = list(beats)
        hole[-1] = hole[-1]._replace(byte_enable=hole[-1].byte_enable & ~1)
        device.run(inside + hole)
        self.assertEqual([result.flags for result in device.results], [km.FLAG_DROPPED | km.FLAG_BEAT] * 2)

    def test_cut_and_stray_beats(self):
        _, device = make_device()
        first = beats_of(km.example(km.features([a_entry(list(range(8))), b_entry([1, 2, 3])])))
        stray = km.Beat(0, 1, 0xFFFF, bytes(16))
        device.run([stray] + first[:2] + beats_of(km.example(b"")) + [stray])
        self.assertEqual([result.flags for result in device.results], [km.FLAG_DROPPED | km.FLAG_LENGTH, 0])

    def test_record_number_wraps(self):
        _, device = make_device()
        beats = beats_of(km.example(b""))
        for _ in range(4097):
            device.run(beats)
        numbers = [km.summary_fields(data)["number"] for summary, data in device.stream[1:]]
        self.assertEqual(numbers[4095:], [4095, 0])

    def test_single_beat_record(self):
        _, device = make_device()
        beats = beats_of(b"")
        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0].start, beats[0].end, beats[0].byte_enable), (1, 1, 0xFFFF))
        device.run(beats)
        self.assertEqual(device.stream[-1], (1, km.summary_word(0)))


if __name__ == "__main__":
    unittest.main()
