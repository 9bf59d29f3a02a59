# Key fold, hash and schema compiler tests

import random
import unittest

from model import knysna_model as km


# Divide polynomials over GF(2) as a third, independent form of the fold
def fold_polynomial(key):
    message = 0
    bits = 0
    for byte in km.padded_key(key):
        for bit in range(8):
            message = message << 1 | (byte >> bit & 1)
            bits += 1
    remainder = message << 64
    divisor = 1 << 64 | km.FOLD_POLY
    for position in range(bits + 63, 63, -1):
        if remainder >> position & 1:
            remainder ^= divisor << (position - 64)
    return remainder ^ len(key)


def hash_by_columns(rows, value):
    columns = [0] * 64
    for row, bits in enumerate(rows):
        for column in range(64):
            if bits >> column & 1:
                columns[column] |= 1 << row
    result = 0
    for column in range(64):
        if value >> column & 1:
            result ^= columns[column]
    return result


class FoldTest(unittest.TestCase):
    def test_forms_agree(self):
        rng = random.Random(3)
        for length in (0, 1, 2, 15, 16, 17, 31, 32, 33, 40, 64):
            key = bytes(rng.getrandbits(8) for _ in range(length))
            expected = km.fold_bitwise(key)
            self.assertEqual(km.fold(key), expected, length)
            self.assertEqual(fold_polynomial(key), expected, length)

    def test_empty_key(self):
        self.assertEqual(km.fold_bitwise(b""), 0)
        self.assertEqual(km.fold(b""), 0)

    # The padding is folded like data, only the length tells them apart
    def test_padding_and_length(self):
        self.assertEqual(km.fold(b"a") ^ 1, km.fold(b"a" + bytes(15)) ^ 16)
        self.assertNotEqual(km.fold(b"a"), km.fold(b"a" + bytes(15)))

    # Bit 0 of the first byte enters first, so the polynomial is shifted 127 more times
    def test_single_bit(self):
        state = km.FOLD_POLY
        for _ in range(127):
            feedback = state >> 63
            state = (state << 1) & km.MASK64
            if feedback:
                state ^= km.FOLD_POLY
        self.assertEqual(km.fold(b"\x01"), state ^ 1)


class HashTest(unittest.TestCase):
    def test_identity(self):
        rows = [1 << row for row in range(64)]
        for value in (0, 1, 0x8000000000000000, 0x0123456789ABCDEF):
            self.assertEqual(km.matrix_hash(rows, value), value)

    def test_columns_agree(self):
        rng = random.Random(4)
        rows = [rng.getrandbits(64) for _ in range(64)]
        for _ in range(50):
            value = rng.getrandbits(64)
            self.assertEqual(km.matrix_hash(rows, value), hash_by_columns(rows, value))

    def test_small_matrix(self):
        rows = [0] * 64
        rows[0] = 0b11
        rows[5] = 0b101
        self.assertEqual(km.matrix_hash(rows, 0b001), 0b100001)
        self.assertEqual(km.matrix_hash(rows, 0b011), 0b100000)
        self.assertEqual(km.matrix_hash(rows, 0b100), 0b100000)


def random_schema(rng, count):
    names = set()
    while len(names) < count:
        names.add(bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz_/0123456789") for _ in range(rng.randint(1, 40))))
    return [km.FeatureSpec(name, rng.randint(0, 1), 4 * number, 4) for number, name in enumerate(sorted(names))]


class CompilerTest(unittest.TestCase):
    def test_places_256_random_names(self):
        for seed in range(5):
            rng = random.Random(seed)
            specs = random_schema(rng, 256)
            tables = km.compile_schema(specs, rng)
            self.assertEqual(sorted(tables.index_of.values()), list(range(256)))
            for spec in specs:
                index, desc = tables.lookup(spec.name)
                self.assertEqual(index, tables.index_of[spec.name])
                self.assertEqual(desc & ((1 << 56) - 1), km.descriptor(spec))
            print(f"seed {seed}: 256 names placed")

    def test_other_names_miss(self):
        rng = random.Random(9)
        specs = random_schema(rng, 200)
        tables = km.compile_schema(specs, rng)
        names = {spec.name for spec in specs}
        for number in range(500):
            key = b"other/%d" % number
            if key not in names:
                self.assertIsNone(tables.lookup(key))

    def test_displacement_rule(self):
        rng = random.Random(10)
        specs = random_schema(rng, 100)
        tables = km.compile_schema(specs, rng)
        for spec in specs:
            hashed = km.matrix_hash(tables.matrix, km.fold(spec.name))
            bucket = hashed >> 8 & 0xFF
            displacement = tables.desc_table[bucket] >> 56
            self.assertEqual((hashed & 0xFF) ^ displacement, tables.index_of[spec.name])
            self.assertEqual(tables.hash_table[tables.index_of[spec.name]], hashed)

    def test_descriptor_fields(self):
        spec = km.FeatureSpec(b"x", km.TYPE_INT64, 1021, 4095)
        fields = km.unpack_descriptor(km.descriptor(spec) | 0xA5 << 56)
        self.assertEqual(fields, {"valid": 1, "type": 1, "offset": 1021, "capacity": 4095, "displacement": 0xA5})

    def test_register_writes(self):
        rng = random.Random(11)
        specs = random_schema(rng, 8)
        tables = km.compile_schema(specs, rng)
        ops = km.schema_writes(tables)
        self.assertEqual(len(ops), 128 + 1024)
        self.assertEqual(ops[0], (km.OP_WRITE, 0x080, tables.matrix[0] & km.MASK32))
        self.assertEqual(ops[1], (km.OP_WRITE, 0x081, tables.matrix[0] >> 32))
        index = tables.index_of[specs[0].name]
        low = ops.index((km.OP_WRITE, 0x400 + 2 * index, tables.hash_table[index] & km.MASK32))
        self.assertEqual(ops[low + 1], (km.OP_WRITE, 0x401 + 2 * index, tables.hash_table[index] >> 32))
        used = km.schema_writes(tables, tables.used_entries())
        self.assertLess(len(used), len(ops))


if __name__ == "__main__":
    unittest.main()
