#!/usr/bin/env python3
"""Reference model of the read-return ECC and replay block."""

import argparse
import os
import random
import sys
from collections import deque

# GALOIS FIELD

FIELD_POLY = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(power):
    return EXP[power % 255]


# LINK CRC

CRC_POLY = 0x07


def crc8_lane(data, lane):
    """CRC-8 of one byte lane of a 32-byte burst, bits in the interface order."""
    crc = 0
    for beat in range(16):
        byte = data[2 * beat + lane]
        for bit in range(8):
            feedback = ((crc >> 7) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def burst_edc(data):
    return crc8_lane(data, 0) | (crc8_lane(data, 1) << 8)


def crc_ok(data, edc):
    return burst_edc(data) == edc


# RS(36,32) CODE

DATA_BYTES = 32
CHECK_BYTES = 4
CODE_BYTES = DATA_BYTES + CHECK_BYTES


def _generator():
    poly = [1]  # highest power first
    for root in range(CHECK_BYTES):
        factor = [1, gf_pow(root)]
        product = [0] * (len(poly) + 1)
        for i, a in enumerate(poly):
            for j, b in enumerate(factor):
                product[i + j] ^= gf_mul(a, b)
        poly = product
    return poly


GENERATOR = _generator()


def rs_encode(data):
    """Check symbols P0..P3 of a 32-byte sector."""
    remainder = [0] * CHECK_BYTES
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(CHECK_BYTES):
                remainder[i] ^= gf_mul(feedback, GENERATOR[i + 1])
    return remainder


def locator(position):
    """Locator of codeword position 0..35 (position 0 is D0, the x^35 term)."""
    return gf_pow(CODE_BYTES - 1 - position)


def syndromes(word):
    result = []
    for j in range(CHECK_BYTES):
        total = 0
        for position, symbol in enumerate(word):
            total ^= gf_mul(symbol, gf_pow(j * (CODE_BYTES - 1 - position)))
        result.append(total)
    return result


CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def rs_decode(word):
    """Bounded-distance decode of a 36-symbol word.

    Returns (result, data) with data the codeword's 32 data bytes, or the
    received data bytes when the word is uncorrectable.
    """
    word = list(word)
    s0, s1, s2, s3 = syndromes(word)
    if not (s0 or s1 or s2 or s3):
        return CLEAN, word[:DATA_BYTES]

    # single error
    if s0 and s1:
        x = gf_div(s1, s0)
        if gf_mul(s1, x) == s2 and gf_mul(s2, x) == s3:
            power = LOG[x]
            if power < CODE_BYTES:
                position = CODE_BYTES - 1 - power
                word[position] ^= s0
                return CORRECTED, word[:DATA_BYTES]

    # two errors, Peterson
    det = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    if det == 0:
        return UNCORRECTABLE, word[:DATA_BYTES]
    sigma1 = gf_div(gf_mul(s0, s3) ^ gf_mul(s1, s2), det)
    sigma2 = gf_div(gf_mul(s2, s2) ^ gf_mul(s1, s3), det)
    roots = []
    for position in range(CODE_BYTES):
        x = locator(position)
        if gf_mul(x, x) ^ gf_mul(sigma1, x) ^ sigma2 == 0:
            roots.append(position)
    if len(roots) != 2:
        return UNCORRECTABLE, word[:DATA_BYTES]
    x1, x2 = locator(roots[0]), locator(roots[1])
    e1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
    e2 = s0 ^ e1
    if e1 == 0 or e2 == 0:
        return UNCORRECTABLE, word[:DATA_BYTES]
    word[roots[0]] ^= e1
    word[roots[1]] ^= e2
    if any(syndromes(word)):
        return UNCORRECTABLE, word[:DATA_BYTES]
    return CORRECTED, word[:DATA_BYTES]


def rs_decode_exhaustive(word):
    """Reference decode by trying every error support of size two or less.

    Each candidate is accepted only when the corrected data re-encodes to the
    corrected check symbols, so this does not depend on the syndrome algebra.
    """
    word = list(word)
    if rs_encode(word[:DATA_BYTES]) == word[DATA_BYTES:]:
        return CLEAN, word[:DATA_BYTES]
    s0, s1, s2, s3 = syndromes(word)
    found = []
    for first in range(CODE_BYTES):
        x1 = locator(first)
        # one error at first
        if s0 and gf_mul(s0, x1) == s1:
            candidate = list(word)
            candidate[first] ^= s0
            if rs_encode(candidate[:DATA_BYTES]) == candidate[DATA_BYTES:]:
                found.append(candidate)
        for second in range(first + 1, CODE_BYTES):
            x2 = locator(second)
            e1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
            e2 = s0 ^ e1
            if e1 == 0 or e2 == 0:
                continue
            candidate = list(word)
            candidate[first] ^= e1
            candidate[second] ^= e2
            if rs_encode(candidate[:DATA_BYTES]) == candidate[DATA_BYTES:]:
                found.append(candidate)
    unique = {tuple(c) for c in found}
    if len(unique) > 1:
        raise AssertionError("two codewords within distance two")
    if unique:
        return CORRECTED, list(unique.pop())[:DATA_BYTES]
    return UNCORRECTABLE, word[:DATA_BYTES]


def inject_symbol_errors(word, count, rng):
    word = list(word)
    for position in rng.sample(range(CODE_BYTES), count):
        word[position] ^= rng.randrange(1, 256)
    return word


# BURST FORMATS

def bytes_to_int(values):
    return sum(v << (8 * i) for i, v in enumerate(values))


def int_to_bytes(value, count):
    return [(value >> (8 * i)) & 0xFF for i in range(count)]


def check_burst(sectors):
    """Check burst of a group from its eight 32-byte sectors."""
    burst = []
    for sector in sectors:
        burst.extend(rs_encode(sector))
    return burst


# COMMAND FORMATS

NEW_CHECK, NEW_DATA, REPLAY_CHECK, REPLAY_DATA = range(4)


def read_cmd(kind, sector=0, slot=0, generation=0, tag=0, address=0):
    return ((kind << 62) | (sector << 59) | (slot << 51) | (generation << 50)
            | (tag << 34) | address)


def reissue_fields(cmd):
    return {
        "channel": (cmd >> 47) & 1,
        "slot": (cmd >> 39) & 0xFF,
        "generation": (cmd >> 38) & 1,
        "sector": (cmd >> 35) & 7,
        "link": (cmd >> 34) & 1,
        "address": cmd & ((1 << 34) - 1),
    }


# STATUS, COUNTERS AND LOG CODES

STATUS_CORRECTED, STATUS_REPLAYED, STATUS_POISONED = 1, 2, 4

COUNT_CRC, COUNT_UNMATCHED, COUNT_DISCARDED, COUNT_CORRECTED = 0, 1, 2, 3
COUNT_UNCORRECTABLE, COUNT_POISONED, COUNT_STALE, COUNT_REISSUED = 4, 5, 6, 7

LOG_DATA_CRC, LOG_CHECK, LOG_DFI_RESET = 1, 2, 3
LOG_UNCORRECTABLE, LOG_POISONED, LOG_STALE = 4, 5, 6

SLOTS = 256
FIFO_READS = 64
LOG_RECORDS = 128


# CHANNEL MODEL

class Sector:
    def __init__(self, slot, sector, tag, address, generation):
        self.slot = slot
        self.sector = sector
        self.tag = tag
        self.address = address
        self.generation = generation
        self.waiting = "first"      # first, replay, done
        self.status = 0
        self.data = None


class Channel:
    """Transaction-level model of one channel, without cycle timing.

    Reads enter through issue(), bursts through burst() in acceptance order,
    and the model keeps the release queue, reissue queue, counters and log.
    """

    def __init__(self, number=0):
        self.number = number
        self.generations = [0] * SLOTS
        self.counters = [0] * 8
        self.log_enable = True
        self.log = []
        self.core_reset(owed=0)

    # RESETS

    def core_reset(self, owed=None):
        if owed is None:
            owed = len(self.owed)
        self.base = 0
        self.reserved = 0
        self.slots = {}
        self.group = -1
        self.group_sectors = 0
        self.group_slot = 0
        self.checks = {}
        self.release_queue = deque()
        self.reissues = deque()
        self.owed = deque(["discard"] * owed)
        self.discard_until_check = True
        self.pair_check = None
        self.generations = [0] * SLOTS
        self.counters = [0] * 8
        self.log_enable = True
        self.log = []
        self.returned = []

    def dfi_reset(self):
        self.checks = {}
        self.pair_check = None
        lost = list(self.owed)
        self.owed.clear()
        for read in lost:
            if isinstance(read, dict) and read["kind"] in (NEW_DATA, REPLAY_DATA):
                record = self.slots.get(read["slot"])
                if record is None:
                    continue
                if read["kind"] == NEW_DATA:
                    self._fail(record, LOG_DFI_RESET, replay=False, link=True,
                               data=[0] * DATA_BYTES)
                elif record.waiting == "replay" and record.generation == read["generation"]:
                    self._fail(record, LOG_DFI_RESET, replay=True, link=True,
                               data=[0] * DATA_BYTES)
        self._release()

    # ISSUE

    def slot_ok(self):
        return SLOTS - self.reserved >= 8

    def issue(self, cmd):
        kind = (cmd >> 62) & 3
        sector = (cmd >> 59) & 7
        if self.discard_until_check and kind != NEW_CHECK:
            self.owed.append("discard")
            return
        self.discard_until_check = False
        read = {"kind": kind, "sector": sector}
        if kind == NEW_CHECK:
            if not self.slot_ok():
                raise AssertionError("new check read without slot_ok")
            self.group += 1
            self.group_slot = self.base
            self.base = (self.base + 8) % SLOTS
            self.reserved += 8
            self.group_sectors = 0
            read["group"] = self.group
            self.checks.pop(self.group, None)
        elif kind == NEW_DATA:
            slot = (self.group_slot + sector) % SLOTS
            record = Sector(slot, sector, (cmd >> 34) & 0xFFFF,
                            cmd & ((1 << 34) - 1), self.generations[slot])
            self.slots[slot] = record
            self.release_queue.append(record)
            read.update(slot=slot, group=self.group, generation=record.generation)
        else:
            read["slot"] = (cmd >> 51) & 0xFF
            read["generation"] = (cmd >> 50) & 1
        self.owed.append(read)

    # BURSTS

    def burst(self, data, edc):
        if not self.owed:
            self.counters[COUNT_UNMATCHED] += 1
            return
        read = self.owed.popleft()
        if read == "discard":
            self.counters[COUNT_DISCARDED] += 1
            return
        link_ok = crc_ok(data, edc)
        if not link_ok:
            self.counters[COUNT_CRC] += 1
        kind = read["kind"]
        if kind == NEW_CHECK:
            self.checks[read["group"]] = data if link_ok else None
            return
        if kind == REPLAY_CHECK:
            self.pair_check = (read["slot"], read["generation"], data if link_ok else None)
            return
        slot = read["slot"]
        record = self.slots.get(slot)
        replay = kind == REPLAY_DATA
        if replay:
            pair = self.pair_check
            self.pair_check = None
            if (record is None or record.waiting != "replay"
                    or record.generation != read["generation"]):
                self.counters[COUNT_STALE] += 1
                self._log(LOG_STALE, slot, read["generation"], read["sector"], True)
                return
            check = pair[2] if pair and pair[:2] == (slot, read["generation"]) else None
        else:
            check = self.checks.get(read["group"])
        sector = read["sector"]
        if not link_ok:
            self._fail(record, LOG_DATA_CRC, replay, True, data)
        elif check is None:
            self._fail(record, LOG_CHECK, replay, True, data)
        else:
            word = list(data) + list(check[4 * sector:4 * sector + 4])
            result, decoded = rs_decode(word)
            if result == UNCORRECTABLE:
                if not replay:
                    self.counters[COUNT_UNCORRECTABLE] += 1
                self._fail(record, LOG_UNCORRECTABLE, replay, False, data)
            else:
                record.waiting = "done"
                record.data = decoded
                if result == CORRECTED:
                    record.status |= STATUS_CORRECTED
        self._release()

    def _fail(self, record, event, replay, link, data):
        self._log(event, record.slot, record.generation, record.sector, replay)
        if record.waiting == "first":
            record.generation ^= 1
            self.generations[record.slot] = record.generation
            record.waiting = "replay"
            record.status |= STATUS_REPLAYED
            self.reissues.append({
                "channel": self.number, "slot": record.slot,
                "generation": record.generation, "sector": record.sector,
                "link": int(link), "address": record.address})
        else:
            record.waiting = "done"
            record.status |= STATUS_POISONED
            record.data = list(data)
            self.counters[COUNT_POISONED] += 1
            self._log(LOG_POISONED, record.slot, record.generation, record.sector, True)

    def _log(self, event, slot, generation, sector, replay):
        if self.log_enable and len(self.log) < LOG_RECORDS:
            sequence = len(self.log)
            self.log.append((event << 29) | (slot << 21) | (generation << 20)
                            | (sector << 17) | (int(replay) << 16) | sequence)

    # REISSUE AND RELEASE

    def take_reissue(self):
        if not self.reissues:
            return None
        self.counters[COUNT_REISSUED] += 1
        return self.reissues.popleft()

    def _release(self):
        while self.release_queue and self.release_queue[0].waiting == "done":
            record = self.release_queue.popleft()
            self.slots.pop(record.slot, None)
            self.reserved -= 1
            if record.status & STATUS_CORRECTED:
                self.counters[COUNT_CORRECTED] += 1
            self.returned.append((record.tag, record.data, record.status))


# TEST STIMULUS

def sector_data(address, salt=0):
    """Deterministic 32-byte content of a sector address."""
    state = (address * 0x9E3779B97F4A7C15 + salt * 0xD1B54A32D192ED03) & ((1 << 64) - 1)
    out = []
    for _ in range(4):
        state ^= state >> 31
        state = (state * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
        state ^= state >> 27
        out.extend(int_to_bytes(state, 8))
    return out


class Memory:
    """PHY stand-in for the self-test: answers reads with sector data."""

    def __init__(self, channel):
        self.channel = channel

    def group(self, group_address):
        return [sector_data(group_address + k) for k in range(8)]

    def send_check(self, group_address, corrupt_crc=False, errors=None):
        burst = check_burst(self.group(group_address))
        for position, value in (errors or []):
            burst[position] ^= value
        edc = burst_edc(burst) ^ (1 if corrupt_crc else 0)
        self.channel.burst(burst, edc)

    def send_data(self, address, corrupt_crc=False, errors=None):
        data = sector_data(address)
        for position, value in (errors or []):
            data[position] ^= value
        edc = burst_edc(data) ^ (0x100 if corrupt_crc else 0)
        self.channel.burst(data, edc)
        return data


def issue_group(channel, group_address, tag):
    channel.issue(read_cmd(NEW_CHECK))
    for k in range(8):
        channel.issue(read_cmd(NEW_DATA, sector=k, tag=tag + k, address=group_address + k))


def issue_pair(channel, request):
    for kind in (REPLAY_CHECK, REPLAY_DATA):
        channel.issue(read_cmd(kind, sector=request["sector"], slot=request["slot"],
                               generation=request["generation"],
                               address=request["address"]))


# SELF-TEST

class SelfTest:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            print("FAIL " + text)

    def codes(self, rng):
        self.expect(crc8_lane([0] * 32, 0) == 0, "CRC of zeros")
        one = [0] * 32
        one[0] = 0x01
        self.expect(crc8_lane(one, 0) != 0 and crc8_lane(one, 1) == 0, "CRC lane split")
        for _ in range(20):
            data = [rng.randrange(256) for _ in range(DATA_BYTES)]
            word = data + rs_encode(data)
            self.expect(not any(syndromes(word)), "codeword syndromes zero")
        # brute-force comparison on small random samples
        for count in (0, 1, 2, 3, 4, 6):
            for _ in range(12 if count <= 2 else 40):
                data = [rng.randrange(256) for _ in range(DATA_BYTES)]
                word = inject_symbol_errors(data + rs_encode(data), count, rng)
                fast = rs_decode(word)
                slow = rs_decode_exhaustive(word)
                self.expect(fast == slow, "decode against exhaustive search, %d errors" % count)
                if count <= 2:
                    self.expect(fast[1] == data, "decode restores data, %d errors" % count)
                    self.expect(fast[0] == (CLEAN if count == 0 else CORRECTED),
                                "decode result, %d errors" % count)
        word, _ = miscorrected_word(rng)
        self.expect(rs_decode(word) == rs_decode_exhaustive(word)
                    and rs_decode(word)[0] == CORRECTED, "miscorrection of three errors")

    def channel_clean(self):
        channel = Channel()
        memory = Memory(channel)
        issue_group(channel, 0x100, 0x10)
        memory.send_check(0x100)
        for k in range(8):
            memory.send_data(0x100 + k, errors=[(k, 0x5A)] if k == 3 else None)
        self.expect(len(channel.returned) == 8, "clean group returns eight sectors")
        self.expect([r[0] for r in channel.returned] == list(range(0x10, 0x18)), "tag order")
        self.expect(all(r[1] == sector_data(0x100 + i) for i, r in enumerate(channel.returned)),
                    "clean group data")
        self.expect(channel.returned[3][2] == STATUS_CORRECTED, "corrected status")
        self.expect(channel.counters[COUNT_CORRECTED] == 1, "corrected counter")

    def channel_replay(self):
        channel = Channel()
        memory = Memory(channel)
        channel.issue(read_cmd(NEW_CHECK))
        for k in range(5):
            channel.issue(read_cmd(NEW_DATA, sector=k, tag=0x20 + k, address=0x200 + k))
        memory.send_check(0x200)
        for k in range(5):
            memory.send_data(0x200 + k, corrupt_crc=(k == 1))
        request = channel.take_reissue()
        self.expect(request is not None and request["slot"] == 1 and request["link"] == 1
                    and request["generation"] == 1 and request["address"] == 0x201,
                    "reissue on data CRC failure")
        # pair lands between sectors 4 and 5
        issue_pair(channel, request)
        for k in range(5, 8):
            channel.issue(read_cmd(NEW_DATA, sector=k, tag=0x20 + k, address=0x200 + k))
        memory.send_check(0x200)
        memory.send_data(0x201)
        for k in range(5, 8):
            memory.send_data(0x200 + k)
        self.expect(len(channel.returned) == 8, "group with pair returns eight sectors")
        self.expect([r[2] for r in channel.returned] == [0, 2, 0, 0, 0, 0, 0, 0],
                    "only the replayed sector is marked")
        self.expect(channel.take_reissue() is None, "exactly one reissue")

    def channel_poison(self, rng):
        channel = Channel()
        memory = Memory(channel)
        issue_group(channel, 0x300, 0x30)
        memory.send_check(0x300)
        bad = [(0, 1), (1, 2), (2, 3), (3, 4), (4, 5)]
        for k in range(8):
            memory.send_data(0x300 + k, errors=bad if k == 0 else None)
        request = channel.take_reissue()
        self.expect(request is not None and request["link"] == 0, "reissue on uncorrectable")
        self.expect(channel.counters[COUNT_UNCORRECTABLE] == 1, "uncorrectable counter")
        issue_pair(channel, request)
        memory.send_check(0x300, corrupt_crc=True)
        raw = memory.send_data(0x300)
        self.expect(len(channel.returned) == 8, "poisoned group releases")
        status, data = channel.returned[0][2], channel.returned[0][1]
        self.expect(status == STATUS_REPLAYED | STATUS_POISONED, "poisoned status")
        self.expect(data == raw, "poisoned data as received")
        events = [record >> 29 for record in channel.log]
        self.expect(events == [LOG_UNCORRECTABLE, LOG_CHECK, LOG_POISONED], "log events")
        self.expect([record & 0xFFFF for record in channel.log] == [0, 1, 2], "log sequence")

    def channel_stale(self):
        channel = Channel()
        memory = Memory(channel)
        issue_group(channel, 0x400, 0x40)
        memory.send_check(0x400, corrupt_crc=True)
        for k in range(8):
            memory.send_data(0x400 + k)
        requests = [channel.take_reissue() for _ in range(8)]
        self.expect(all(r is not None and r["link"] == 1 for r in requests),
                    "check burst failure reissues every sector")
        for request in requests:
            issue_pair(channel, request)
            memory.send_check(0x400)
            memory.send_data(request["address"])
        # a duplicate of the last pair, corrupted
        issue_pair(channel, requests[-1])
        memory.send_check(0x400)
        memory.send_data(requests[-1]["address"], corrupt_crc=True)
        self.expect(channel.counters[COUNT_STALE] == 1, "duplicate return dropped")
        self.expect(all(r[2] == STATUS_REPLAYED for r in channel.returned), "replayed status")

    def channel_resets(self):
        channel = Channel()
        memory = Memory(channel)
        issue_group(channel, 0x500, 0x50)
        memory.send_check(0x500)
        memory.send_data(0x500)
        channel.dfi_reset()
        requests = []
        while True:
            request = channel.take_reissue()
            if request is None:
                break
            requests.append(request)
        self.expect(len(requests) == 7 and all(r["link"] for r in requests),
                    "dfi reset turns lost reads into first failures")
        for request in requests:
            issue_pair(channel, request)
            memory.send_check(0x500)
            memory.send_data(request["address"])
        self.expect([r[2] for r in channel.returned] == [0] + [STATUS_REPLAYED] * 7,
                    "lost reads replayed")
        # core reset with nine reads owed
        issue_group(channel, 0x600, 0x60)
        channel.core_reset()
        channel.issue(read_cmd(NEW_DATA, sector=3, address=0x603))
        for _ in range(10):
            channel.burst([0] * 32, 0)
        self.expect(channel.counters[COUNT_DISCARDED] == 10, "owed bursts discarded")
        issue_group(channel, 0x700, 0x70)
        memory.send_check(0x700)
        for k in range(8):
            memory.send_data(0x700 + k)
        self.expect([r[0] for r in channel.returned] == list(range(0x70, 0x78)),
                    "traffic after core reset")

    def run(self, seed):
        rng = random.Random(seed)
        self.codes(rng)
        self.channel_clean()
        self.channel_replay()
        self.channel_poison(rng)
        self.channel_stale()
        self.channel_resets()
        return self.failures


# TEST CASE FILES

def miscorrected_word(rng):
    """A word three symbols from one codeword and two from another."""
    while True:
        data = [rng.randrange(256) for _ in range(DATA_BYTES)]
        word = inject_symbol_errors(data + rs_encode(data), 3, rng)
        result, decoded = rs_decode(word)
        if result == CORRECTED:
            return word, data


VECTOR_WIDTH_HEX = 160  # 640 bits


def vector_line(kind, errors, word, original):
    """One line: kind, errors, result, received word, decoded data, check, EDC."""
    result, decoded = rs_decode(word)
    value = 0
    value |= kind << 632
    value |= errors << 624
    value |= result << 616
    value |= bytes_to_int(word) << 328
    value |= bytes_to_int(decoded) << 72
    value |= bytes_to_int(rs_encode(original)) << 40
    value |= burst_edc(word[:DATA_BYTES]) << 8
    return "%0*x" % (VECTOR_WIDTH_HEX, value)


def write_cases(folder, seed):
    rng = random.Random(seed)
    lines = ["// Generated by python3 model/rrp_model.py --write-cases, do not edit."]
    for _ in range(40):
        data = [rng.randrange(256) for _ in range(DATA_BYTES)]
        lines.append(vector_line(0, 0, data + rs_encode(data), data))
    for count, total in ((1, 40), (2, 40), (3, 40), (4, 24), (5, 8), (8, 8), (36, 4)):
        for _ in range(total):
            data = [rng.randrange(256) for _ in range(DATA_BYTES)]
            word = inject_symbol_errors(data + rs_encode(data), count, rng)
            lines.append(vector_line(1, count, word, data))
    for _ in range(6):
        word, data = miscorrected_word(rng)
        lines.append(vector_line(1, 3, word, data))
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "rs_vectors.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, len(lines) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--write-cases", action="store_true", help="write tests/cases files")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    if not (args.self_test or args.write_cases):
        parser.print_help()
        return 2
    status = 0
    if args.self_test:
        failures = SelfTest().run(args.seed)
        print("SELF-TEST %s (%d failures)" % ("PASS" if failures == 0 else "FAIL", failures))
        status = 1 if failures else 0
    if args.write_cases:
        path, count = write_cases(os.path.normpath(args.out), args.seed)
        print("wrote %d vectors to %s" % (count, path))
    return status


if __name__ == "__main__":
    sys.exit(main())
