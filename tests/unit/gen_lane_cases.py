#!/usr/bin/env python3
import os
import random
import sys

SYMBOLS = 36
DATA_SYMBOLS = 32
CHECK_SYMBOLS = 4
FIELD_POLY = 0x11D

# FIELD TABLES
EXP = [0] * 510
LOG = [0] * 256
value = 1
for e in range(255):
    EXP[e] = value
    LOG[value] = e
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLY
for e in range(255, 510):
    EXP[e] = EXP[e - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha(e):
    return EXP[e % 255]


# GENERATOR POLYNOMIAL, COEFFICIENTS LOWEST DEGREE FIRST
GENERATOR = [1]
for root in range(CHECK_SYMBOLS):
    product = [0] * (len(GENERATOR) + 1)
    for i, coefficient in enumerate(GENERATOR):
        product[i + 1] ^= coefficient
        product[i] ^= mul(coefficient, alpha(root))
    GENERATOR = product
assert all(GENERATOR)


def encode(data):
    """Return the codeword as a list indexed by position (coefficient of x^p)."""
    word = [0] * SYMBOLS
    for j in range(DATA_SYMBOLS):
        word[SYMBOLS - 1 - j] = data[j]
    remainder = word[:]
    for degree in range(SYMBOLS - 1, CHECK_SYMBOLS - 1, -1):
        factor = remainder[degree]
        if factor:
            for i, coefficient in enumerate(GENERATOR):
                remainder[degree - CHECK_SYMBOLS + i] ^= mul(factor, coefficient)
    for p in range(CHECK_SYMBOLS):
        word[p] = remainder[p]
    return word


def syndromes(word):
    result = []
    for m in range(CHECK_SYMBOLS):
        total = 0
        for p, symbol in enumerate(word):
            total ^= mul(symbol, alpha(m * p))
        result.append(total)
    return result


def decode(word):
    """Bounded-distance decoding by search over all error patterns of weight two or less.

    Returns (corrected word, number of symbols changed) or None.
    """
    s = syndromes(word)
    if not any(s):
        return word[:], 0
    found = []
    for p in range(SYMBOLS):
        y = s[0]
        if y and all(s[m] == mul(y, alpha(m * p)) for m in range(CHECK_SYMBOLS)):
            found.append({p: y})
    for p1 in range(SYMBOLS):
        x1 = alpha(p1)
        for p2 in range(p1 + 1, SYMBOLS):
            x2 = alpha(p2)
            y1 = div(s[1] ^ mul(s[0], x2), x1 ^ x2)
            y2 = s[0] ^ y1
            if y1 == 0 or y2 == 0:
                continue
            if all(s[m] == mul(y1, alpha(m * p1)) ^ mul(y2, alpha(m * p2)) for m in (2, 3)):
                found.append({p1: y1, p2: y2})
    if not found:
        return None
    if len(found) > 1:
        raise AssertionError("two codewords within distance two")
    corrected = word[:]
    for p, y in found[0].items():
        corrected[p] ^= y
    return corrected, len(found[0])


def solve(matrix, vector):
    """Gaussian elimination over GF(2^8)."""
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = div(1, rows[column][column])
        rows[column] = [mul(x, scale) for x in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ mul(factor, y) for x, y in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]


def check_pattern(target):
    """Error pattern on positions 0..3 whose syndromes equal target."""
    matrix = [[alpha(m * p) for p in range(CHECK_SYMBOLS)] for m in range(CHECK_SYMBOLS)]
    return solve(matrix, target)


# CASE BUILDING
def random_data(rng):
    return [rng.randrange(256) for _ in range(DATA_SYMBOLS)]


def random_meta(rng, fail=0):
    return (rng.randrange(1 << 11) << 2) | fail


def data_of(word):
    return [word[SYMBOLS - 1 - j] for j in range(DATA_SYMBOLS)]


def add_errors(word, positions, rng):
    received = word[:]
    for p in positions:
        received[p] ^= rng.randrange(1, 256)
    return received


# One case a line, 144 hex digits, most significant first:
#   [575:572] class (0 at most two symbol errors, 1 more than two, 2 fail field set)
#   [571:564] symbol errors injected
#   [563:560] expected flags (bit 0 corrected, bit 1 uncorrectable)
#   [559:544] metadata (13 bits used)
#   [543:512] received check field {P3, P2, P1, P0}
#   [511:256] received data
#   [255:0]   expected data
# The expected flags and data come from the exhaustive search in decode(), which shares
# no algorithm with the RTL.
def pack(case_class, errors, flags, meta, received, expected_data):
    check = 0
    for i in range(CHECK_SYMBOLS):
        check |= received[CHECK_SYMBOLS - 1 - i] << (8 * i)
    data = 0
    for j, symbol in enumerate(data_of(received)):
        data |= symbol << (8 * j)
    expected = 0
    for j, symbol in enumerate(expected_data):
        expected |= symbol << (8 * j)
    word = (case_class << 572) | (errors << 564) | (flags << 560) | (meta << 544)
    word |= (check << 512) | (data << 256) | expected
    return "%0144x" % word


def make_case(meta, original, received, errors):
    fail = meta & 3
    if fail:
        return pack(2, errors, 0, meta, received, data_of(received))
    result = decode(received)
    if errors <= 2:
        assert result is not None and result[0] == original
    if result is None:
        return pack(1, errors, 2, meta, received, data_of(received))
    corrected, changed = result
    flags = 1 if changed else 0
    return pack(0 if errors <= 2 else 1, errors, flags, meta, received, data_of(corrected))


def main():
    rng = random.Random(20261216)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "cases", "lane_cases.hex")
    lines = []
    counts = {}

    def emit(label, meta, original, received, errors):
        lines.append(make_case(meta, original, received, errors))
        counts[label] = counts.get(label, 0) + 1

    # CLEAN SECTORS
    for data in ([0] * 32, [255] * 32, list(range(32))):
        word = encode(data)
        emit("clean", random_meta(rng), word, word, 0)
    for _ in range(40):
        word = encode(random_data(rng))
        emit("clean", random_meta(rng), word, word, 0)

    # ONE ERROR IN EVERY POSITION
    for p in range(SYMBOLS):
        for _ in range(4):
            word = encode(random_data(rng))
            emit("one error", random_meta(rng), word, add_errors(word, [p], rng), 1)

    # TWO ERRORS
    pairs = [(0, 35), (0, 1), (34, 35), (0, 3), (3, 4), (1, 2), (4, 35), (2, 30)]
    pairs += [tuple(sorted(rng.sample(range(SYMBOLS), 2))) for _ in range(600)]
    for pair in pairs:
        word = encode(random_data(rng))
        emit("two errors", random_meta(rng), word, add_errors(word, pair, rng), 2)

    # THREE OR MORE ERRORS
    for count in (3, 4, 5, 6, 8, 12, 20, 36):
        for _ in range(150 if count <= 4 else 60):
            word = encode(random_data(rng))
            positions = rng.sample(range(SYMBOLS), count)
            emit("%d errors" % count, random_meta(rng), word, add_errors(word, positions, rng), count)

    # MISCORRECTION TOWARD A NEIGHBOUR AT DISTANCE FIVE
    for count in (3, 4):
        for _ in range(40):
            word = encode(random_data(rng))
            shift = rng.randrange(SYMBOLS - CHECK_SYMBOLS)
            scale = rng.randrange(1, 256)
            support = [shift + i for i in range(CHECK_SYMBOLS + 1)]
            received = word[:]
            for p in rng.sample(support, count):
                received[p] ^= mul(scale, GENERATOR[p - shift])
            emit("miscorrection %d" % count, random_meta(rng), word, received, count)

    # LOCATOR ROOTS OUTSIDE THE 36 POSITIONS
    for _ in range(60):
        word = encode(random_data(rng))
        outside = rng.randrange(SYMBOLS, 255)
        if rng.randrange(2):
            target = [mul(rng.randrange(1, 256), alpha(m * outside)) for m in range(CHECK_SYMBOLS)]
        else:
            inside = rng.randrange(SYMBOLS)
            y1 = rng.randrange(1, 256)
            y2 = rng.randrange(1, 256)
            target = [mul(y1, alpha(m * inside)) ^ mul(y2, alpha(m * outside)) for m in range(CHECK_SYMBOLS)]
        pattern = check_pattern(target)
        received = word[:]
        for p in range(CHECK_SYMBOLS):
            received[p] ^= pattern[p]
        weight = sum(1 for x in pattern if x)
        emit("root outside", random_meta(rng), word, received, weight)

    # FAIL FIELD PASS-THROUGH
    for fail in (1, 2, 3):
        for count in (0, 1, 2, 3, 6):
            for _ in range(6):
                word = encode(random_data(rng))
                positions = rng.sample(range(SYMBOLS), count)
                emit("fail field", random_meta(rng, fail), word, add_errors(word, positions, rng), count)

    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/gen_lane_cases.py, do not edit.\n")
        for line in lines:
            handle.write(line + "\n")
    for label in sorted(counts):
        print("%-16s %5d" % (label, counts[label]))
    print("%-16s %5d -> %s" % ("total", len(lines), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
