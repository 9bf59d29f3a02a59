# Knysna-RP reference model

import random
from typing import NamedTuple

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# CRC32C, reflected, as used by the record framing
CRC32C_POLY = 0x82F63B78
CRC_MASK_DELTA = 0xA282EAD8


def crc32c_bitwise(data):
    crc = MASK32
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC32C_POLY if crc & 1 else 0)
    return crc ^ MASK32


def _crc32c_table():
    table = []
    for index in range(256):
        crc = index
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC32C_POLY if crc & 1 else 0)
        table.append(crc)
    return table


CRC32C_TABLE = _crc32c_table()


# Build the operators that advance a raw CRC state over 2^k zero bytes
def _zero_operators():
    def apply(matrix, vector):
        result = 0
        column = 0
        while vector:
            if vector & 1:
                result ^= matrix[column]
            vector >>= 1
            column += 1
        return result

    def square(matrix):
        return [apply(matrix, matrix[column]) for column in range(32)]

    one_bit = [CRC32C_POLY] + [1 << (column - 1) for column in range(1, 32)]
    operator = one_bit
    for _ in range(3):
        operator = square(operator)
    operators = [operator]
    for _ in range(31):
        operators.append(square(operators[-1]))
    return operators, apply


ZERO_OPERATORS, _apply_operator = _zero_operators()
ZERO_CHUNK = 1 << 16
ZERO_BYTES = bytes(ZERO_CHUNK)


def _advance_zeros(state, count):
    bit = 0
    while count:
        if count & 1:
            state = _apply_operator(ZERO_OPERATORS[bit], state)
        count >>= 1
        bit += 1
    return state


def crc32c(data, crc=0):
    state = crc ^ MASK32
    table = CRC32C_TABLE
    view = memoryview(data)

    # Skip long zero runs with the squared operators, so multi-megabyte payloads stay fast
    for start in range(0, len(view), ZERO_CHUNK):
        chunk = view[start:start + ZERO_CHUNK]
        if chunk == ZERO_BYTES:
            state = _advance_zeros(state, ZERO_CHUNK)
            continue
        for byte in chunk:
            state = table[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state ^ MASK32


def mask_crc(crc):
    rotated = ((crc >> 15) | (crc << 17)) & MASK32
    return (rotated + CRC_MASK_DELTA) & MASK32


def unmask_crc(masked):
    rotated = (masked - CRC_MASK_DELTA) & MASK32
    return ((rotated >> 17) | (rotated << 15)) & MASK32


# Protobuf encoding
WIRE_VARINT = 0
WIRE_FIXED64 = 1
WIRE_LENGTH = 2
WIRE_FIXED32 = 5

LIST_BYTES = 1
LIST_FLOAT = 2
LIST_INT64 = 3


def varint(value):
    value &= MASK64
    out = bytearray()
    while True:
        low = value & 0x7F
        value >>= 7
        if value:
            out.append(low | 0x80)
        else:
            out.append(low)
            return bytes(out)


def tag(field, wire_type):
    return varint(field << 3 | wire_type)


def length_field(field, body):
    return tag(field, WIRE_LENGTH) + varint(len(body)) + body


def varint_field(field, value):
    return tag(field, WIRE_VARINT) + varint(value)


def fixed32_field(field, value):
    return tag(field, WIRE_FIXED32) + (value & MASK32).to_bytes(4, "little")


def fixed64_field(field, value):
    return tag(field, WIRE_FIXED64) + (value & MASK64).to_bytes(8, "little")


def packed_floats(values):
    return b"".join((value & MASK32).to_bytes(4, "little") for value in values)


def packed_varints(values):
    return b"".join(varint(value) for value in values)


def float_list(values, packed=True):
    if packed:
        return length_field(1, packed_floats(values))
    return b"".join(fixed32_field(1, value) for value in values)


def int64_list(values, packed=True):
    if packed:
        return length_field(1, packed_varints(values))
    return b"".join(varint_field(1, value) for value in values)


def bytes_list(items):
    return b"".join(length_field(1, item) for item in items)


def feature(kind, list_body):
    return length_field(kind, list_body)


def entry(key, feature_body, key_first=True):
    key_part = length_field(1, key)
    value_part = length_field(2, feature_body)
    if key_first:
        return key_part + value_part
    return value_part + key_part


def features(entries):
    return b"".join(length_field(1, item) for item in entries)


def example(features_body, prefix=b"", suffix=b""):
    return prefix + length_field(1, features_body) + suffix


def unknown_field(field, wire_type, rng):
    if wire_type == WIRE_VARINT:
        return varint_field(field, rng.getrandbits(rng.choice([3, 14, 35, 64])))
    if wire_type == WIRE_FIXED64:
        return fixed64_field(field, rng.getrandbits(64))
    if wire_type == WIRE_FIXED32:
        return fixed32_field(field, rng.getrandbits(32))
    return length_field(field, bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 20))))


# TFRecord framing
def frame(payload, length=None, header_crc=None, payload_crc=None):
    if length is None:
        length = len(payload)
    header = length.to_bytes(8, "little")
    if header_crc is None:
        header_crc = mask_crc(crc32c(header))
    if payload_crc is None:
        payload_crc = mask_crc(crc32c(payload))
    return header + header_crc.to_bytes(4, "little") + payload + payload_crc.to_bytes(4, "little")


# Record beats
class Beat(NamedTuple):
    start: int
    end: int
    byte_enable: int
    data: bytes


def split_beats(record):
    beats = []
    for offset in range(0, len(record), 16):
        chunk = record[offset:offset + 16]
        last = offset + 16 >= len(record)
        enable = (1 << len(chunk)) - 1
        beats.append(Beat(int(offset == 0), int(last), enable, chunk.ljust(16, b"\0")))
    return beats


def beat_word(beat):
    data = int.from_bytes(beat.data, "little")
    return beat.start << 147 | beat.end << 146 | beat.byte_enable << 128 | data


# Key fold, a CRC-64 over zero-padded 16-byte chunks with the length folded in
FOLD_POLY = 0x42F0E1EBA9EA3693


def padded_key(key):
    chunks = -(-len(key) // 16)
    return key.ljust(16 * chunks, b"\0")


def fold_bitwise(key):
    state = 0
    for byte in padded_key(key):
        for bit in range(8):
            feedback = (state >> 63) ^ (byte >> bit & 1)
            state = (state << 1) & MASK64
            if feedback:
                state ^= FOLD_POLY
    return state ^ len(key)


def _fold_table():
    table = []
    for index in range(256):
        state = index << 56
        for _ in range(8):
            if state >> 63:
                state = ((state << 1) & MASK64) ^ FOLD_POLY
            else:
                state = (state << 1) & MASK64
        table.append(state)
    return table


FOLD_TABLE = _fold_table()
BIT_REVERSE = [int(f"{index:08b}"[::-1], 2) for index in range(256)]


# Feed each byte reversed because the fold takes bits LSB first into an MSB-first register
def fold(key):
    state = 0
    for byte in padded_key(key):
        state = ((state << 8) & MASK64) ^ FOLD_TABLE[(state >> 56) ^ BIT_REVERSE[byte]]
    return state ^ len(key)


def matrix_hash(rows, value):
    result = 0
    for row, bits in enumerate(rows):
        result |= ((bits & value).bit_count() & 1) << row
    return result


# Schema and tables
TYPE_FLOAT = 0
TYPE_INT64 = 1
TABLE_ENTRIES = 256


class FeatureSpec(NamedTuple):
    name: bytes
    type: int
    offset: int
    capacity: int


def slot_words(type, capacity):
    per_word = 4 if type == TYPE_FLOAT else 2
    return 1 + -(-capacity // per_word)


def descriptor(spec):
    return 1 | spec.type << 1 | spec.offset << 2 | spec.capacity << 12


def unpack_descriptor(word):
    return {
        "valid": word & 1,
        "type": word >> 1 & 1,
        "offset": word >> 2 & 0x3FF,
        "capacity": word >> 12 & 0xFFF,
        "displacement": word >> 56 & 0xFF,
    }


class Tables:
    def __init__(self, matrix, hash_table, desc_table, index_of):
        self.matrix = matrix
        self.hash_table = hash_table
        self.desc_table = desc_table
        self.index_of = index_of

    # Look a key up the way the matcher does
    def lookup(self, key):
        hashed = matrix_hash(self.matrix, fold(key))
        bucket = hashed >> 8 & 0xFF
        displacement = (self.desc_table[bucket] or 0) >> 56
        index = (hashed & 0xFF) ^ displacement
        stored = self.hash_table[index]
        desc = self.desc_table[index]
        if stored is None or desc is None:
            return None
        if stored != hashed or not desc & 1:
            return None
        return index, desc

    # List the addresses a minimal load must write
    def used_entries(self):
        used = set(self.index_of.values())
        for index in self.index_of.values():
            used.add(self.hash_table[index] >> 8 & 0xFF)
        return sorted(used)


class CompileError(Exception):
    pass


def compile_schema(specs, rng, attempts=200):
    names = [spec.name for spec in specs]
    if len(set(names)) != len(names) or len(names) > TABLE_ENTRIES:
        raise CompileError("names must be distinct and at most 256")
    folds = [fold(name) for name in names]

    for _ in range(attempts):
        matrix = [rng.getrandbits(64) for _ in range(64)]
        hashes = [matrix_hash(matrix, value) for value in folds]
        if len(set(hashes)) != len(hashes):
            continue

        # Group keys by bucket, largest buckets first
        buckets = {}
        for position, hashed in enumerate(hashes):
            buckets.setdefault(hashed >> 8 & 0xFF, []).append(position)
        order = sorted(buckets, key=lambda bucket: (-len(buckets[bucket]), bucket))

        # Try each displacement until the whole bucket lands on free entries
        taken = [False] * TABLE_ENTRIES
        displacements = [0] * TABLE_ENTRIES
        placed = {}
        for bucket in order:
            members = buckets[bucket]
            for displacement in range(256):
                targets = [(hashes[member] & 0xFF) ^ displacement for member in members]
                if len(set(targets)) == len(targets) and not any(taken[target] for target in targets):
                    break
            else:
                break
            displacements[bucket] = displacement
            for member, target in zip(members, targets):
                taken[target] = True
                placed[member] = target
        if len(placed) != len(specs):
            continue

        # Fill both tables, displacement in the descriptor's top byte
        hash_table = [None] * TABLE_ENTRIES
        desc_table = [None] * TABLE_ENTRIES
        for member, index in placed.items():
            hash_table[index] = hashes[member]
            desc_table[index] = descriptor(specs[member])
        for bucket in buckets:
            desc_table[bucket] = (desc_table[bucket] or 0) | displacements[bucket] << 56
        index_of = {specs[member].name: index for member, index in placed.items()}
        return Tables(matrix, hash_table, desc_table, index_of)
    raise CompileError("no matrix placed every key")


def allocate(features_wanted):
    specs = []
    offset = 0
    for name, type, capacity in features_wanted:
        specs.append(FeatureSpec(name, type, offset, capacity))
        offset += slot_words(type, capacity)
    return specs, offset


# Register map
REG_CONTROL = 0x000
REG_STATUS = 0x001
REG_OUT_WORDS = 0x002
REG_RECORD_COUNT = 0x003
REG_DROP_COUNT = 0x004
REG_ID = 0x005
REG_UNMATCHED_COUNT = 0x006
REG_MATRIX = 0x080
REG_HASH_TABLE = 0x400
REG_DESC_TABLE = 0x600

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WRITE_ERROR = 3


def schema_writes(tables, entries=None):
    ops = []
    for row, bits in enumerate(tables.matrix):
        ops.append((OP_WRITE, REG_MATRIX + 2 * row, bits & MASK32))
        ops.append((OP_WRITE, REG_MATRIX + 2 * row + 1, bits >> 32))

    # Write every entry, or only those that the schema's keys reach
    hash_entries = range(TABLE_ENTRIES)
    desc_entries = range(TABLE_ENTRIES)
    if entries is not None:
        hash_entries = [index for index in entries if tables.hash_table[index] is not None]
        desc_entries = entries
    for base, table, chosen in (
        (REG_HASH_TABLE, tables.hash_table, hash_entries),
        (REG_DESC_TABLE, tables.desc_table, desc_entries),
    ):
        for index in chosen:
            word = table[index] or 0
            ops.append((OP_WRITE, base + 2 * index, word & MASK32))
            ops.append((OP_WRITE, base + 2 * index + 1, word >> 32))
    return ops


def schema_reads(tables):
    ops = []
    for row, bits in enumerate(tables.matrix):
        ops.append((OP_READ, REG_MATRIX + 2 * row, bits & MASK32))
        ops.append((OP_READ, REG_MATRIX + 2 * row + 1, bits >> 32))
    for base, table in ((REG_HASH_TABLE, tables.hash_table), (REG_DESC_TABLE, tables.desc_table)):
        for index in range(TABLE_ENTRIES):
            word = table[index] or 0
            ops.append((OP_READ, base + 2 * index, word & MASK32))
            ops.append((OP_READ, base + 2 * index + 1, word >> 32))
    return ops


# Summary flags
FLAG_DROPPED = 1 << 0
FLAG_HEADER_CRC = 1 << 1
FLAG_PAYLOAD_CRC = 1 << 2
FLAG_LENGTH = 1 << 3
FLAG_BEAT = 1 << 4
FLAG_VARINT = 1 << 5
FLAG_DEPTH = 1 << 6
FLAG_OVERRUN = 1 << 7
FLAG_PARSE = 1 << 8
FLAG_DUPLICATE = 1 << 9
FLAG_ABORTED = 1 << 10
FLAG_OVERFLOW = 1 << 11
FLAG_TRUNCATED = 1 << 12
DROP_FLAGS = 0x3FE

COUNT_PRESENT = 1 << 12
COUNT_OVERFLOW = 1 << 13

STACK_LEVELS = 8
POSITION_LIMIT = 1 << 24
TAG_BYTES = 5
IMAGE_WORDS = 1024


class WalkError(Exception):
    def __init__(self, flag):
        super().__init__(flag)
        self.flag = flag


# Feature states inside one Feature message
STATE_NONE = 0
STATE_MATCH = 1
STATE_MISMATCH = 2

LIST_OF_TYPE = {TYPE_FLOAT: LIST_FLOAT, TYPE_INT64: LIST_INT64}


class Walk:
    def __init__(self, payload, tables, out_words):
        self.payload = payload
        self.tables = tables
        self.out_words = out_words
        self.position = 0
        self.levels = []
        self.deepest = 0
        self.image = {}
        self.matched = 0
        self.unmatched = 0
        self.overflow = False
        self.seen = set()
        self.error = 0
        self.key_result = None

    def run(self):
        try:
            self.levels.append(len(self.payload))
            self.deepest = 1
            self.message(self.example_field)
        except WalkError as error:
            self.error = error.flag
        return self

    # Walk fields until the innermost end, then pop it
    def message(self, handler):
        end = self.levels[-1]
        while self.position < end:
            field, wire_type = self.read_tag()
            handler(field, wire_type)
        self.levels.pop()

    # Push a length-delimited field with the checks of the 25-bit add
    def push(self, length):
        end = self.position + length
        parent = self.levels[-1]
        if length >= POSITION_LIMIT or end >= POSITION_LIMIT or end > parent:
            raise WalkError(FLAG_OVERRUN)

        # A schema-directed walk never reaches a seventh level, so DEPTH cannot be raised
        if len(self.levels) == STACK_LEVELS:
            raise WalkError(FLAG_DEPTH)
        self.levels.append(end)
        self.deepest = max(self.deepest, len(self.levels))
        return end

    # Read a varint without looking past the innermost end
    # A header keeps every bit, so a length with a bit above 63 still overruns.
    def read_varint(self, header, limit=10):
        end = self.levels[-1]
        value = 0
        for count in range(limit):
            if self.position + count >= end:
                raise WalkError(FLAG_PARSE if header else FLAG_VARINT)
            byte = self.payload[self.position + count]
            value |= (byte & 0x7F) << (7 * count)
            if not byte & 0x80:
                self.position += count + 1
                return value if header else value & MASK64
        raise WalkError(FLAG_VARINT)

    # Read a tag of at most five bytes
    def read_tag(self):
        value = self.read_varint(header=True, limit=TAG_BYTES)
        wire_type = value & 7
        field = value >> 3
        if wire_type in (3, 4, 6, 7) or field == 0:
            raise WalkError(FLAG_PARSE)
        return field, wire_type

    def read_fixed(self, size):
        if self.position + size > self.levels[-1]:
            raise WalkError(FLAG_PARSE)
        value = int.from_bytes(self.payload[self.position:self.position + size], "little")
        self.position += size
        return value

    def skip_pushed(self):
        self.position = self.levels.pop()

    def skip(self, wire_type):
        if wire_type == WIRE_VARINT:
            self.read_varint(header=False)
        elif wire_type == WIRE_FIXED64:
            self.read_fixed(8)
        elif wire_type == WIRE_FIXED32:
            self.read_fixed(4)
        else:
            self.push(self.read_varint(header=True))
            self.skip_pushed()

    # Example, Features, Entry
    def example_field(self, field, wire_type):
        if field == 1 and wire_type == WIRE_LENGTH:
            self.push(self.read_varint(header=True))
            self.message(self.features_field)
        else:
            self.skip(wire_type)

    def features_field(self, field, wire_type):
        if field == 1 and wire_type == WIRE_LENGTH:
            self.push(self.read_varint(header=True))
            self.key_result = None
            self.message(self.entry_field)
        else:
            self.skip(wire_type)

    def entry_field(self, field, wire_type):
        if field == 1 and wire_type == WIRE_LENGTH:
            end = self.push(self.read_varint(header=True))
            key = bytes(self.payload[self.position:end])
            self.skip_pushed()
            self.key_result = self.tables.lookup(key) or "miss"
            if self.key_result == "miss":
                self.unmatched = min(self.unmatched + 1, 511)
        elif field == 2 and wire_type == WIRE_LENGTH:
            length = self.read_varint(header=True)
            if self.key_result is None:
                raise WalkError(FLAG_PARSE)
            self.push(length)
            if self.key_result == "miss":
                self.skip_pushed()
            else:
                self.begin_feature()
                self.message(self.feature_field)
                self.end_feature()
        else:
            self.skip(wire_type)

    # Feature and its lists
    def begin_feature(self):
        self.state = STATE_NONE
        self.index, desc = self.key_result
        fields = unpack_descriptor(desc)
        self.type = fields["type"]
        self.offset = fields["offset"]
        self.capacity = fields["capacity"]
        self.count = 0
        self.feature_overflow = False

    def feature_field(self, field, wire_type):
        if field in (LIST_BYTES, LIST_FLOAT, LIST_INT64) and wire_type == WIRE_LENGTH:
            self.push(self.read_varint(header=True))
            same_kind = field == LIST_OF_TYPE[self.type]
            if self.state == STATE_NONE:
                if same_kind:
                    self.start_values()
                else:
                    self.state = STATE_MISMATCH
                    self.unmatched = min(self.unmatched + 1, 511)
            if self.state == STATE_MATCH and same_kind:
                if self.type == TYPE_FLOAT:
                    self.message(self.float_field)
                else:
                    self.message(self.int64_field)
            else:
                self.skip_pushed()
        else:
            self.skip(wire_type)

    def start_values(self):
        if self.index in self.seen:
            raise WalkError(FLAG_DUPLICATE)
        self.seen.add(self.index)
        self.state = STATE_MATCH
        self.matched = min(self.matched + 1, 511)
        if self.offset >= self.out_words:
            self.feature_overflow = True

    def float_field(self, field, wire_type):
        if field == 1 and wire_type == WIRE_LENGTH:
            length = self.read_varint(header=True)
            if length % 4:
                raise WalkError(FLAG_PARSE)
            end = self.push(length)
            while self.position < end:
                self.element(self.read_fixed(4))
            self.levels.pop()
        elif field == 1 and wire_type == WIRE_FIXED32:
            self.element(self.read_fixed(4))
        else:
            self.skip(wire_type)

    def int64_field(self, field, wire_type):
        if field == 1 and wire_type == WIRE_LENGTH:
            end = self.push(self.read_varint(header=True))
            while self.position < end:
                self.element(self.read_varint(header=False))
            self.levels.pop()
        elif field == 1 and wire_type == WIRE_VARINT:
            self.element(self.read_varint(header=False))
        else:
            self.skip(wire_type)

    # Place one element in the slot
    def element(self, value):
        per_word = 4 if self.type == TYPE_FLOAT else 2
        width = 32 if self.type == TYPE_FLOAT else 64
        index = self.count
        self.count += 1
        word = self.offset + 1 + index // per_word
        if index >= self.capacity or word >= self.out_words:
            self.feature_overflow = True
            return
        lane = index % per_word
        self.image[word] = self.image.get(word, 0) | value << (width * lane)

    # Write the count word when the Feature ends
    def end_feature(self):
        if self.state != STATE_MATCH:
            return
        per_word = 4 if self.type == TYPE_FLOAT else 2
        fits = max(0, (self.out_words - self.offset - 1) * per_word)
        written = min(self.count, self.capacity, fits)
        if self.count > written:
            self.feature_overflow = True
        if self.feature_overflow:
            self.overflow = True
        count_word = written | COUNT_PRESENT | (COUNT_OVERFLOW if self.feature_overflow else 0)
        if self.offset < self.out_words:
            self.image[self.offset] = count_word


# Summary word
def summary_word(flags, number=0, length=0, words=0, matched=0, unmatched=0, record_cycles=0, value_cycles=0):
    return (
        flags
        | (number & 0xFFF) << 16
        | length << 28
        | words << 52
        | matched << 63
        | unmatched << 72
        | min(record_cycles, (1 << 22) - 1) << 81
        | min(value_cycles, (1 << 22) - 1) << 103
    )


def summary_fields(word):
    return {
        "flags": word & 0xFFFF,
        "number": word >> 16 & 0xFFF,
        "length": word >> 28 & 0xFFFFFF,
        "words": word >> 52 & 0x7FF,
        "matched": word >> 63 & 0x1FF,
        "unmatched": word >> 72 & 0x1FF,
    }


class RecordResult(NamedTuple):
    flags: int
    length: int
    words: list
    matched: int
    unmatched: int
    walk: object


# Check the framing of one record's bytes and walk its payload
def parse_record(data, tables, out_words=IMAGE_WORDS, cut=False, beat_bad=False):
    flags = 0
    length_field_value = int.from_bytes(data[0:8], "little") if len(data) >= 8 else None
    length = length_field_value if length_field_value is not None and length_field_value < POSITION_LIMIT else 0

    # Check the header
    if len(data) >= 12:
        stored = int.from_bytes(data[8:12], "little")
        if stored != mask_crc(crc32c(bytes(data[0:8]))):
            flags |= FLAG_HEADER_CRC

    # Check the extent
    if (
        cut
        or length_field_value is None
        or length_field_value >= POSITION_LIMIT
        or len(data) != 16 + length_field_value
    ):
        flags |= FLAG_LENGTH

    # Check the payload of a record whose extent is right
    if not flags & FLAG_LENGTH:
        stored = int.from_bytes(data[12 + length:16 + length], "little")
        if stored != mask_crc(crc32c(memoryview(data)[12:12 + length])):
            flags |= FLAG_PAYLOAD_CRC

    # Keep BEAT alone
    if beat_bad:
        flags = FLAG_BEAT

    # Walk only a record with clean framing
    walk = None
    if not flags:
        walk = Walk(memoryview(data)[12:12 + length], tables, out_words).run()
        flags |= walk.error

    # Drop the record or send its image
    if flags & DROP_FLAGS:
        return RecordResult(flags | FLAG_DROPPED, length, [], 0, 0, walk)
    if walk.overflow:
        flags |= FLAG_OVERFLOW
    words = []
    if walk.image:
        highest = max(walk.image)
        words = [walk.image.get(word, 0) for word in range(highest + 1)]
    return RecordResult(flags, length, words, walk.matched, walk.unmatched, walk)


class RecordBytes(NamedTuple):
    data: bytes
    cut: bool
    beat_bad: bool


# Split a beat stream into records the way the ingress sees them
def segment(beats):
    records = []
    current = None
    bad = False
    for beat in beats:
        if beat.start:
            if current is not None:
                records.append(RecordBytes(bytes(current), True, bad))
            current = bytearray()
            bad = False
        elif current is None:
            continue

        # Count 16 bytes on every beat but the last, which ends at its highest enabled lane
        if beat.end:
            enable = beat.byte_enable
            if enable == 0 or enable & (enable + 1):
                bad = True
            current += beat.data[:enable.bit_length()]
            records.append(RecordBytes(bytes(current), False, bad))
            current = None
        else:
            if beat.byte_enable != 0xFFFF:
                bad = True
            current += beat.data
    return records


class Device:
    def __init__(self, tables, out_words=IMAGE_WORDS):
        self.tables = tables
        self.out_words = out_words
        self.stream = []
        self.results = []
        self.record_count = 0
        self.drop_count = 0
        self.reset()

    # Reset the core: numbering restarts and one ABORTED summary leads the stream
    def reset(self):
        self.number = 0
        self.record_count = 0
        self.drop_count = 0
        self.stream.append((1, summary_word(FLAG_ABORTED)))

    def run(self, beats):
        for record in segment(beats):
            result = parse_record(record.data, self.tables, self.out_words, record.cut, record.beat_bad)
            self.results.append(result)
            for word in result.words:
                self.stream.append((0, word))
            summary = summary_word(
                result.flags,
                self.number,
                result.length,
                len(result.words),
                result.matched,
                result.unmatched,
            )
            self.stream.append((1, summary))
            self.number = (self.number + 1) & 0xFFF
            self.record_count = (self.record_count + 1) & MASK32
            if result.flags & FLAG_DROPPED:
                self.drop_count = (self.drop_count + 1) & MASK32
        return self.stream
