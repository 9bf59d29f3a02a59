# CRC32C and framing tests

import random
import unittest

from model import knysna_model as km


class Crc32cTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(km.crc32c(b"123456789"), 0xE3069283)
        self.assertEqual(km.crc32c_bitwise(b"123456789"), 0xE3069283)

    def test_table_matches_bitwise(self):
        rng = random.Random(1)
        for length in (0, 1, 15, 16, 17, 100):
            data = bytes(rng.getrandbits(8) for _ in range(length))
            self.assertEqual(km.crc32c(data), km.crc32c_bitwise(data))

    def test_zero_runs(self):
        data = b"head" + bytes(3 * km.ZERO_CHUNK + 5) + b"tail"
        self.assertEqual(km.crc32c(data), km.crc32c_bitwise(data))

    def test_continue_over_parts(self):
        self.assertEqual(km.crc32c(b"6789", km.crc32c(b"12345")), 0xE3069283)


class MaskTest(unittest.TestCase):
    def test_zero(self):
        self.assertEqual(km.mask_crc(0), 0xA282EAD8)

    # Spell the rotation as a string to check it independently
    def test_rotation(self):
        rng = random.Random(2)
        for _ in range(100):
            crc = rng.getrandbits(32)
            bits = f"{crc:032b}"
            rotated = int(bits[-15:] + bits[:-15], 2)
            self.assertEqual(km.mask_crc(crc), (rotated + 0xA282EAD8) % (1 << 32))
            self.assertEqual(km.unmask_crc(km.mask_crc(crc)), crc)


class FrameTest(unittest.TestCase):
    def test_layout(self):
        payload = b"\x0a\x00"
        record = km.frame(payload)
        self.assertEqual(len(record), 16 + len(payload))
        self.assertEqual(int.from_bytes(record[0:8], "little"), 2)
        self.assertEqual(km.unmask_crc(int.from_bytes(record[8:12], "little")), km.crc32c(record[0:8]))
        self.assertEqual(record[12:14], payload)
        self.assertEqual(km.unmask_crc(int.from_bytes(record[14:18], "little")), km.crc32c(payload))

    def test_beats(self):
        record = bytes(range(40))
        beats = km.split_beats(record)
        self.assertEqual([beat.start for beat in beats], [1, 0, 0])
        self.assertEqual([beat.end for beat in beats], [0, 0, 1])
        self.assertEqual([beat.byte_enable for beat in beats], [0xFFFF, 0xFFFF, 0x00FF])
        word = km.beat_word(beats[0])
        self.assertEqual(word & 0xFF, 0)
        self.assertEqual(word >> 8 & 0xFF, 1)
        self.assertEqual(word >> 147 & 1, 1)
        self.assertEqual(km.beat_word(beats[2]) >> 128 & 0xFFFF, 0x00FF)
        self.assertEqual(km.beat_word(beats[2]) >> 146 & 1, 1)


if __name__ == "__main__":
    unittest.main()
