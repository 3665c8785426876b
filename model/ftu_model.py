#!/usr/bin/env python3
import math
import random
import struct
import sys
from collections import namedtuple

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# fp32 patterns
SIGN_BIT = 0x80000000
MAGNITUDE_MASK = 0x7FFFFFFF
MANTISSA_MASK = 0x007FFFFF
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
SMALLEST_NORMAL = 0x00800000
EXPONENT_BIAS = 127
MANTISSA_BITS = 23

# fixed point of the log path
PRODUCT_FRACTION_BITS = 35

OP_BUCKET = 0
OP_LOG_BUCKET = 1
OP_HASH = 2

TABLE_CONFIG = 0
TABLE_SEPARATOR = 1
TABLE_BOUNDARY = 2

FEATURES = 64
GROUPS = 8
GROUP_WIDTH = 8
BOUNDARIES = 63
LAST_BUCKET = 63
SLOTS = 8
MAX_LENGTH_LIMIT = MASK16

MIX_SHIFT = 33
MIX_MULTIPLIER_1 = 0xFF51AFD7ED558CCD
MIX_MULTIPLIER_2 = 0xC4CEB9FE1A85EC53

# configuration row fields: (lsb, width)
CONFIG_FIELDS = {
    "op": (0, 2),
    "scale": (16, 16),
    "clamp_low": (32, 32),
    "clamp_high": (64, 32),
    "salt": (96, 64),
    "table_size": (160, 32),
    "max_length": (192, 16),
}
CONFIG_RESERVED = (((1 << 14) - 1) << 2) | (((1 << 48) - 1) << 208)

Config = namedtuple("Config", CONFIG_FIELDS.keys())
Tables = namedtuple("Tables", "config separator boundary")
Entry = namedtuple("Entry", "feature length offset last")
Descriptor = namedtuple("Descriptor", "length feature last")
Beat = namedtuple("Beat", "count slots")
Commit = namedtuple("Commit", "before_list table feature group row")

# A commit is taken in a decision that issues nothing. That empty slot reaches
# lane stage L0 after the decision register, the issue register and the two
# feed stages, and the slice writes one cycle after its registered strobe.
DECISION_TO_L0 = 5
TABLE_READ_STAGE = {TABLE_CONFIG: 0, TABLE_SEPARATOR: 4, TABLE_BOUNDARY: 6}
COMMIT_WRITE_CYCLES = 12
StreamResult = namedtuple("StreamResult", "indices entries open_list unused_elements")
Division = namedtuple("Division", "owned batches open_batch")


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def word32(row, index):
    return (row >> (32 * index)) & MASK32


def join32(words):
    row = 0
    for index, word in enumerate(words):
        row |= (word & MASK32) << (32 * index)
    return row


# configuration rows

def unpack_config(row):
    return Config(**{name: (row >> lsb) & ((1 << width) - 1) for name, (lsb, width) in CONFIG_FIELDS.items()})


def pack_config(op, scale=0, clamp_low=QUIET_NAN, clamp_high=QUIET_NAN, salt=0, table_size=0,
                max_length=0, reserved=0):
    values = {"op": op, "scale": scale, "clamp_low": clamp_low, "clamp_high": clamp_high,
              "salt": salt, "table_size": table_size, "max_length": max_length}
    row = reserved & CONFIG_RESERVED
    for name, (lsb, width) in CONFIG_FIELDS.items():
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} 0x{value:x} does not fit in {width} bits")
        row |= value << lsb
    return row


# fp32 order

def is_nan(bits):
    return (bits & MAGNITUDE_MASK) > POSITIVE_INFINITY


def order_key(bits):
    if is_nan(bits):
        return None
    if bits == SIGN_BIT:
        bits = 0
    if bits & SIGN_BIT:
        return ~bits & MASK32
    return bits ^ SIGN_BIT


def at_or_below(boundary, value):
    if is_nan(boundary):
        return False
    if is_nan(value):
        return True
    return order_key(boundary) <= order_key(value)


# normalization

def truncate_to_float(product):
    if product == 0:
        return 0
    sign = SIGN_BIT if product < 0 else 0
    magnitude = abs(product)
    top = magnitude.bit_length() - 1
    exponent = top - PRODUCT_FRACTION_BITS + EXPONENT_BIAS
    if not 0 < exponent < 255:
        raise ValueError(f"product 0x{product:x} is outside the normal range")
    if top >= MANTISSA_BITS:
        mantissa = magnitude >> (top - MANTISSA_BITS)
    else:
        mantissa = magnitude << (MANTISSA_BITS - top)
    return sign | (exponent << MANTISSA_BITS) | (mantissa & MANTISSA_MASK)


def normalize(bits, scale):
    magnitude = bits & MAGNITUDE_MASK
    if magnitude > POSITIVE_INFINITY:
        return QUIET_NAN
    if magnitude == POSITIVE_INFINITY:
        return POSITIVE_INFINITY
    if magnitude < SMALLEST_NORMAL:
        return NEGATIVE_INFINITY
    log2_fixed = magnitude - ONE
    return truncate_to_float(log2_fixed * scale)


def clamp(bits, low, high):
    if is_nan(bits):
        return bits
    if not is_nan(low) and order_key(bits) < order_key(low):
        return low
    if not is_nan(high) and order_key(bits) > order_key(high):
        return high
    return bits


# bucket search

def bucket(separator_row, group_rows, value):
    first = sum(at_or_below(word32(separator_row, j), value) for j in range(GROUP_WIDTH))
    group = min(first, GROUPS - 1)
    second = sum(at_or_below(word32(group_rows[group], i), value) for i in range(GROUP_WIDTH))
    return min(GROUP_WIDTH * group + second, LAST_BUCKET)


def pack_boundaries(boundaries):
    boundaries = [bits & MASK32 for bits in boundaries]
    if len(boundaries) > BOUNDARIES:
        raise ValueError(f"{len(boundaries)} boundaries, at most {BOUNDARIES}")
    if any(is_nan(bits) for bits in boundaries):
        raise ValueError("a used boundary is NaN")
    keys = [order_key(bits) for bits in boundaries]
    if any(later < earlier for earlier, later in zip(keys, keys[1:])):
        raise ValueError("boundaries are not ascending")
    padded = boundaries + [QUIET_NAN] * (GROUPS * GROUP_WIDTH - len(boundaries))
    separator_row = join32(padded[GROUP_WIDTH * j + GROUP_WIDTH - 1] for j in range(GROUPS))
    group_rows = [join32(padded[GROUP_WIDTH * g:GROUP_WIDTH * (g + 1)]) for g in range(GROUPS)]
    return separator_row, group_rows


def count_at_or_below(boundaries, value):
    return sum(at_or_below(bits, value) for bits in boundaries)


# hash

def mix(word):
    word &= MASK64
    word ^= word >> MIX_SHIFT
    word = (word * MIX_MULTIPLIER_1) & MASK64
    word ^= word >> MIX_SHIFT
    word = (word * MIX_MULTIPLIER_2) & MASK64
    word ^= word >> MIX_SHIFT
    return word


def multiply_high(word, table_size):
    return ((word & MASK64) * (table_size & MASK32)) >> 64


def hash_index(identifier, salt, table_size):
    return multiply_high(mix(identifier ^ salt), table_size)


# lane

def lane_result(config_row, separator_row, group_rows, element, position):
    config = unpack_config(config_row)
    keep = position < config.max_length and config.table_size != 0
    if config.op >= OP_HASH:
        index = hash_index(element & MASK64, config.salt, config.table_size)
    else:
        value = element & MASK32
        if config.op == OP_LOG_BUCKET:
            value = clamp(normalize(value, config.scale), config.clamp_low, config.clamp_high)
        index = bucket(separator_row, group_rows, value)
    return keep, index


def kept_length(config_row, length):
    config = unpack_config(config_row)
    if config.table_size == 0:
        return 0
    return min(length, config.max_length)


# tables

def empty_tables():
    return Tables([0] * FEATURES, [0] * FEATURES, [[0] * GROUPS for _ in range(FEATURES)])


def copy_tables(tables):
    return Tables(list(tables.config), list(tables.separator), [list(rows) for rows in tables.boundary])


def write_row(tables, table, feature, group, row):
    if table == TABLE_CONFIG:
        tables.config[feature] = row
    elif table == TABLE_SEPARATOR:
        tables.separator[feature] = row
    elif table == TABLE_BOUNDARY:
        tables.boundary[feature][group] = row


def write_feature(tables, feature, config_row, separator_row, group_rows):
    tables.config[feature] = config_row
    tables.separator[feature] = separator_row
    tables.boundary[feature] = list(group_rows)


def feature_result(tables, feature, element, position):
    return lane_result(tables.config[feature], tables.separator[feature], tables.boundary[feature],
                       element, position)


# streams

def beat_elements(beats):
    for beat in beats:
        yield from beat.slots[:min(beat.count, SLOTS)]


def next_offset(offset, length, last):
    if last:
        return 0
    return (offset + length) & MASK32


def commit_schedule(table, taken):
    """cycles of the strobe and of the write for a commit taken in decision 'taken'"""
    write = taken + DECISION_TO_L0 + TABLE_READ_STAGE[table]
    return write - 1, write


def run_streams(tables, beats, descriptors, commits=()):
    tables = copy_tables(tables)
    elements = list(beat_elements(beats))
    pending_commits = sorted(commits, key=lambda commit: commit.before_list)
    indices = []
    entries = []
    offset = 0
    cursor = 0
    open_list = None

    for number, descriptor in enumerate(descriptors):
        while pending_commits and pending_commits[0].before_list <= number:
            commit = pending_commits.pop(0)
            write_row(tables, commit.table, commit.feature, commit.group, commit.row)

        # a list with elements starts with its first element
        if descriptor.length > 0 and cursor == len(elements):
            open_list = number
            break

        length = kept_length(tables.config[descriptor.feature], descriptor.length)
        entries.append(Entry(descriptor.feature, length, offset, descriptor.last))
        offset = next_offset(offset, length, descriptor.last)

        available = min(descriptor.length, len(elements) - cursor)
        kept = 0
        for position in range(available):
            keep, index = feature_result(tables, descriptor.feature, elements[cursor + position], position)
            if keep:
                indices.append(index)
                kept += 1
        cursor += available

        if available < descriptor.length:
            open_list = number
            break
        assert kept == length, f"list {number} keeps {kept} elements against a length entry of {length}"

    return StreamResult(indices, entries, open_list, len(elements) - cursor)


# The lookup engine's view: each entry owns the next length indices of the
# sequence, and a batch runs up to an entry with last set.
def divide(indices, entries):
    owned = []
    batches = []
    batch = []
    cursor = 0
    offset = 0
    for number, entry in enumerate(entries):
        if entry.offset != offset:
            raise ValueError(f"entry {number} has offset {entry.offset}, its batch puts it at {offset}")
        if cursor + entry.length > len(indices):
            raise ValueError(f"entry {number} owns {entry.length} indices, {len(indices) - cursor} are left")
        share = indices[cursor:cursor + entry.length]
        owned.append(share)
        batch.extend(share)
        cursor += entry.length
        offset = next_offset(offset, entry.length, entry.last)
        if entry.last:
            batches.append(batch)
            batch = []
    if cursor != len(indices):
        raise ValueError(f"{len(indices) - cursor} indices are owned by no entry")
    return Division(owned, batches, batch)


def beat_slots(first, count):
    return [(position // SLOTS, position % SLOTS) for position in range(first, first + count)]


def pack_entry(entry):
    return entry.feature | (entry.length << 6) | (entry.offset << 22) | (int(entry.last) << 54)


def pack_descriptor(descriptor):
    return descriptor.length | (descriptor.feature << 16) | (int(descriptor.last) << 24)


def pack_beat(beat):
    return (beat.count << 512) | join64(beat.slots)


def join64(words):
    data = 0
    for index, word in enumerate(words):
        data |= (word & MASK64) << (64 * index)
    return data


# self-test

def self_test():
    failures = []
    checks = 0

    def check(name, got, expected):
        nonlocal checks
        checks += 1
        if got != expected:
            failures.append(name)
            print(f"FAIL {name}: got {format_value(got)}, expected {format_value(expected)}")

    # log2 and truncating conversion
    check("log2 of 8.0", normalize(0x41000000, 0x1000), 0x40400000)
    check("log2 of 0.25 at scale 0.5", normalize(0x3E800000, 0x0800), 0xBF800000)
    check("log2 of 3.0 between powers", normalize(0x40400000, 0x1000), 0x3FC00000)
    check("log2 of -8.0", normalize(0xC1000000, 0x1000), 0x40400000)
    check("log2 of 1.0", normalize(0x3F800000, 0x1000), 0x00000000)
    check("scale 0", normalize(0x41000000, 0x0000), 0x00000000)
    check("truncation", normalize(0x3FFFFFFF, 0x1001), 0x3F8007FE)
    check("largest product", normalize(0x7F7FFFFF, 0xFFFF), 0x44FFFEFF)
    check("-0 to -inf", normalize(0x80000000, 0x1000), NEGATIVE_INFINITY)
    check("denormal to -inf", normalize(0x007FFFFF, 0x1000), NEGATIVE_INFINITY)
    check("-inf to +inf", normalize(NEGATIVE_INFINITY, 0x1000), POSITIVE_INFINITY)
    check("NaN stays NaN", normalize(0xFFC00001, 0x1000), QUIET_NAN)

    # clamp
    check("clamp above", clamp(0x41200000, 0xC0000000, 0x40800000), 0x40800000)
    check("clamp below", clamp(NEGATIVE_INFINITY, 0xC0000000, 0x40800000), 0xC0000000)
    check("clamp at bound", clamp(0x40800000, 0xC0000000, 0x40800000), 0x40800000)
    check("clamp -0 against +0", clamp(0x80000000, 0x00000000, 0x40800000), 0x80000000)
    check("clamp NaN value", clamp(QUIET_NAN, 0xC0000000, 0x40800000), QUIET_NAN)
    check("clamp NaN bounds", clamp(0x41200000, QUIET_NAN, 0xFFFFFFFF), 0x41200000)
    check("clamp crossed bounds", clamp(0x40E00000, 0x40A00000, 0x3F800000), 0x3F800000)

    # bucket search
    one_to_four, one_to_four_groups = pack_boundaries([0x3F800000, 0x40000000, 0x40400000, 0x40800000])
    plain = pack_config(OP_BUCKET, table_size=64, max_length=100)
    log_unit = pack_config(OP_LOG_BUCKET, scale=0x1000, table_size=64, max_length=100)
    log_clamped = pack_config(OP_LOG_BUCKET, scale=0x1000, clamp_low=0xC0000000, clamp_high=0x40800000,
                              table_size=64, max_length=100)
    check("bucket at 2.0", lane_result(plain, one_to_four, one_to_four_groups, 0x40000000, 0), (True, 2))
    check("bucket below 2.0", lane_result(plain, one_to_four, one_to_four_groups, 0x3FFFFFFF, 0), (True, 1))
    check("bucket of log2(8) at 3.0", lane_result(log_unit, one_to_four, one_to_four_groups, 0x41000000, 0),
          (True, 3))
    check("bucket of 1024.0 clamped to 4.0",
          lane_result(log_clamped, one_to_four, one_to_four_groups, 0x44800000, 0), (True, 4))
    check("bucket of 0.0 clamped to -2.0",
          lane_result(log_clamped, one_to_four, one_to_four_groups, 0x00000000, 0), (True, 0))
    check("bucket of NaN", lane_result(plain, one_to_four, one_to_four_groups, 0x7FC00000, 0), (True, 4))
    check("bucket of NaN unclamped",
          lane_result(log_clamped, one_to_four, one_to_four_groups, 0xFFFFFFFF, 0), (True, 4))
    check("bucket ignores the upper word",
          lane_result(plain, one_to_four, one_to_four_groups, 0xFFFFFFFF40000000, 0), (True, 2))

    signed_zero, signed_zero_groups = pack_boundaries([0xBF800000, 0x00000000, 0x3F800000])
    check("bucket of -0", lane_result(plain, signed_zero, signed_zero_groups, 0x80000000, 0), (True, 2))
    check("bucket of +inf", lane_result(plain, signed_zero, signed_zero_groups, POSITIVE_INFINITY, 0), (True, 3))
    check("bucket of -inf", lane_result(plain, signed_zero, signed_zero_groups, NEGATIVE_INFINITY, 0), (True, 0))
    check("bucket of log2(-0)", lane_result(log_unit, signed_zero, signed_zero_groups, 0x80000000, 0), (True, 0))

    integers = [float_bits(float(value)) for value in range(-31, 32)]
    full, full_groups = pack_boundaries(integers)
    check("full table separators", word32(full, 3), float_bits(0.0))
    check("full table last separator", word32(full, 7), QUIET_NAN)
    check("full table at 0.0", bucket(full, full_groups, 0x00000000), 32)
    check("full table below 0.0", bucket(full, full_groups, 0xBF000000), 31)
    check("full table at 31.0", bucket(full, full_groups, 0x41F80000), 63)
    check("full table at -31.0", bucket(full, full_groups, 0xC1F80000), 1)
    check("full table of NaN", bucket(full, full_groups, QUIET_NAN), 63)
    empty, empty_groups = pack_boundaries([])
    check("empty table", bucket(empty, empty_groups, 0x3F800000), 0)
    check("empty table of NaN", bucket(empty, empty_groups, QUIET_NAN), 0)
    check("raw rows limited to 63", bucket(join32([NEGATIVE_INFINITY] * 8), [join32([0] * 8)] * 8, 0), 63)

    # hash
    check("multiply-high half", multiply_high(0x8000000000000000, 10), 5)
    check("multiply-high largest", multiply_high(MASK64, MASK32), 0xFFFFFFFE)
    check("mix of 0", mix(0), 0)
    check("mix of 1", mix(1), 0xB456BCFC34C2CB2C)
    check("hash of 1", hash_index(1, 0, 1000003), 704450)
    one_entry = pack_config(OP_HASH, salt=0, table_size=1, max_length=10)
    check("hash into table size 1", lane_result(one_entry, 0, [0] * 8, 0x0123456789ABCDEF, 3), (True, 0))
    salted = pack_config(3, salt=0x0123456789ABCDEF, table_size=1000, max_length=10)
    check("hash of the salt", lane_result(salted, 0, [0] * 8, 0x0123456789ABCDEF, 0), (True, 0))

    # keep rule
    no_table = pack_config(OP_HASH, table_size=0, max_length=10)
    check("table size 0 drops", lane_result(no_table, 0, [0] * 8, 5, 0)[0], False)
    bucket_no_table = pack_config(OP_BUCKET, table_size=0, max_length=10)
    check("table size 0 drops buckets", lane_result(bucket_no_table, 0, [0] * 8, 5, 0)[0], False)
    short = pack_config(OP_HASH, table_size=9, max_length=5)
    check("position below max_length", lane_result(short, 0, [0] * 8, 5, 4)[0], True)
    check("position at max_length", lane_result(short, 0, [0] * 8, 5, 5)[0], False)
    check("max_length 0", lane_result(pack_config(OP_HASH, table_size=9), 0, [0] * 8, 5, 0)[0], False)
    longest = pack_config(OP_HASH, table_size=9, max_length=65535)
    check("max_length 65535 keeps 65534", lane_result(longest, 0, [0] * 8, 5, 65534)[0], True)
    check("max_length 65535 drops 65535", lane_result(longest, 0, [0] * 8, 5, 65535)[0], False)
    check("configuration fields", unpack_config(pack_config(2, 0x1234, 1, 2, 3, 4, 5, reserved=MASK64 << 192)),
          Config(2, 0x1234, 1, 2, 3, 4, 5))

    # stream
    tables = empty_tables()
    write_feature(tables, 3, pack_config(OP_BUCKET, table_size=64, max_length=2), one_to_four, one_to_four_groups)
    write_feature(tables, 5, pack_config(OP_HASH, table_size=1, max_length=100), 0, [0] * 8)
    write_feature(tables, 7, pack_config(OP_HASH, table_size=0, max_length=100), 0, [0] * 8)
    descriptors = [Descriptor(3, 3, 0), Descriptor(0, 5, 0), Descriptor(2, 5, 1), Descriptor(1, 7, 1),
                   Descriptor(0, 3, 1), Descriptor(8, 5, 1)]
    junk = 0xDEADBEEFDEADBEEF
    beats = [Beat(2, [0x3F000000, 0x40200000] + [junk] * 6),
             Beat(0, [junk] * 8),
             Beat(12, [0x41100000, 11, 12, 13, 14, 15, 16, 17]),
             Beat(4, [18, 19, 20, 21] + [junk] * 4)]
    result = run_streams(tables, beats, descriptors)
    check("stream indices", result.indices, [0, 2, 0, 0] + [0] * 8)
    check("stream entries", result.entries,
          [Entry(3, 2, 0, 0), Entry(5, 0, 2, 0), Entry(5, 2, 2, 1), Entry(7, 0, 0, 1), Entry(3, 0, 0, 1),
           Entry(5, 8, 0, 1)])
    check("stream leftovers", (result.open_list, result.unused_elements), (None, 0))
    division = divide(result.indices, result.entries)
    check("stream batches", (division.batches, division.open_batch), ([[0, 2, 0, 0], [], [], [0] * 8], []))

    commit = Commit(5, TABLE_CONFIG, 5, 0, pack_config(OP_HASH, table_size=0, max_length=100))
    result = run_streams(tables, beats, descriptors, [commit])
    check("commit between lists", (result.indices, result.entries[5]), ([0, 2, 0, 0], Entry(5, 0, 0, 1)))
    check("configuration write at L0", commit_schedule(TABLE_CONFIG, 100), (104, 105))
    check("separator write at L4", commit_schedule(TABLE_SEPARATOR, 100), (108, 109))
    check("group write at L6", commit_schedule(TABLE_BOUNDARY, 100), (110, 111))
    check("last write before completion", commit_schedule(TABLE_BOUNDARY, 0)[1] < COMMIT_WRITE_CYCLES, True)
    result = run_streams(tables, beats[:3], descriptors)
    check("open list", (result.indices, result.open_list, result.entries[-1]), ([0, 2, 0, 0] + [0] * 4, 5,
                                                                                Entry(5, 8, 0, 1)))

    # entries divide the index sequence, as in the interface's example
    entries = [Entry(1, 3, 0, 1), Entry(1, 0, 0, 1), Entry(1, 2, 0, 1), Entry(1, 12, 0, 0)]
    division = divide(list(range(17)), entries)
    check("owned indices", [beat_slots(share[0], len(share)) if share else [] for share in division.owned],
          [beat_slots(0, 3), [], beat_slots(3, 2), beat_slots(5, 12)])
    check("owned beats of the last entry", (beat_slots(5, 12)[0], beat_slots(5, 12)[-1]), ((0, 5), (2, 0)))
    check("example batches", (division.batches, division.open_batch), ([[0, 1, 2], [], [3, 4]], list(range(5, 17))))
    division = divide(list(range(8)), [Entry(2, 1, 0, 1)] * 8)
    check("eight one-element batches", division.batches, [[k] for k in range(8)])

    # a division that does not fit is refused
    for name, indices, entries in [("one index short", [1, 2], [Entry(0, 3, 0, 1)]),
                                   ("an index left over", [1, 2, 3], [Entry(0, 2, 0, 1)]),
                                   ("wrong offset", [1, 2], [Entry(0, 1, 0, 0), Entry(0, 1, 0, 1)])]:
        try:
            divide(indices, entries)
            refused = False
        except ValueError:
            refused = True
        check(f"division with {name}", refused, True)

    # the offset wraps at 2^32, and restarts after a batch end
    offset = 0
    for _ in range(65538):
        offset = next_offset(offset, 65535, 0)
    check("offset of list 65,539", offset, 65534)
    check("offset after a batch end", next_offset(offset, 65535, 1), 0)

    # the well-formed search counts boundaries, and the conversion truncates
    generator = random.Random(1)
    mismatch = None
    for _ in range(2000):
        boundaries = [generator.getrandbits(32) for _ in range(generator.randrange(64))]
        boundaries = sorted((bits for bits in boundaries if not is_nan(bits)), key=order_key)
        value = generator.choice(boundaries + [generator.getrandbits(32)])
        separator_row, group_rows = pack_boundaries(boundaries)
        if bucket(separator_row, group_rows, value) != count_at_or_below(boundaries, value):
            mismatch = (boundaries, value)
            break
    check("well-formed search", mismatch, None)

    mismatch = None
    for _ in range(2000):
        product = generator.randrange(-(1 << 46), 1 << 46) >> generator.randrange(47)
        fraction, exponent = math.frexp(abs(product) / 2.0 ** PRODUCT_FRACTION_BITS)
        expected = float_bits(math.copysign(math.floor(fraction * 2 ** 24) * 2.0 ** (exponent - 24), product))
        if product != 0 and truncate_to_float(product) != expected:
            mismatch = product
            break
    check("truncating conversion", mismatch, None)

    print(f"self-test: {checks} checks, {len(failures)} failed")
    return not failures


def format_value(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return f"0x{value:x}"
    return repr(value)


def main(arguments):
    if arguments == ["--self-test"]:
        return 0 if self_test() else 1
    print("usage: ftu_model.py --self-test", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
