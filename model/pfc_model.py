#!/usr/bin/env python3
import argparse
import random
import sys
import zlib

KEY_BYTES = 40
BUCKETS = 256
WAYS = 4
AGE_MAX = 15
PARITY_COUNT_MAX = 0xFFFF

# RING FRAME FIELDS
STATUS_REQUEST, STATUS_DONE, STATUS_RETRY, STATUS_ERROR = 0, 1, 2, 3
OP_READ, OP_WRITE, OP_SET_SEQUENCE, OP_RESERVED = 0, 1, 2, 3

# RING REGISTERS
MATRIX_DATA = 0x000
MATRIX_COMMIT = 0x008
EPOCH_ADVANCE = 0x009
STATUS = 0x010
PARITY_ERRORS = 0x011
MATRIX_READ = 0x800


def _crc_table(polynomial):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
        table.append(value)
    return table


_CRC32C_TABLE = _crc_table(0x82F63B78)


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = _CRC32C_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# HASH

def key_bytes(key):
    return key.to_bytes(KEY_BYTES, "little")


def signature(key):
    return crc32c(key_bytes(key))


def hash_index(key):
    return zlib.crc32(key_bytes(key))


def bank_and_bucket(index, num_banks):
    return ((index & 0xFFFF) * num_banks) >> 16, (index >> 16) & 0xFF


def result_index(bank, bucket):
    return (bank << 8) | bucket


# ENTRY

def parity_of(value):
    return bin(value).count("1") & 1


def pack_entry(sig, source, destination, verdict, epoch, age, valid=1):
    entry = (sig & 0xFFFFFFFF)
    entry |= (source & 0x7F) << 32
    entry |= (destination & 0x7F) << 39
    entry |= (verdict & 0xF) << 46
    entry |= (epoch & 0xFF) << 50
    entry |= (age & 0xF) << 58
    entry |= (valid & 1) << 62
    return entry | (parity_of(entry) << 63)


def unpack_entry(entry):
    return {
        "sig": entry & 0xFFFFFFFF,
        "source": (entry >> 32) & 0x7F,
        "destination": (entry >> 39) & 0x7F,
        "verdict": (entry >> 46) & 0xF,
        "epoch": (entry >> 50) & 0xFF,
        "age": (entry >> 58) & 0xF,
        "valid": (entry >> 62) & 1,
        "parity_good": parity_of(entry) == 0,
    }


def matrix_address(source, destination):
    return ((source & 0x7F) << 1) | ((destination >> 6) & 1)


def matrix_verdict(row, destination):
    return (row >> (4 * (destination & 0x3F))) & 0xF


class Result:
    __slots__ = ("tag", "hit", "stale", "verdict", "index", "sig")

    def __init__(self, tag, hit, stale, verdict, index, sig):
        self.tag = tag
        self.hit = hit
        self.stale = stale
        self.verdict = verdict
        self.index = index
        self.sig = sig

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.__slots__)

    def __repr__(self):
        return "Result(%s)" % ", ".join("%s=%r" % (name, getattr(self, name)) for name in self.__slots__)


class FlowCache:
    def __init__(self, num_banks=4):
        if not 3 <= num_banks <= 6:
            raise ValueError("NUM_BANKS must be 3 to 6")
        self.num_banks = num_banks
        self.reset()
        self.ring_reset()

    # RESET AND STATE

    def reset(self):
        # macro words: [bank][half][bucket], half 0 holds ways 0 and 1, half 1 ways 2 and 3
        self.words = [[[0] * BUCKETS for _ in range(2)] for _ in range(self.num_banks)]
        self.lookup_matrix = [0] * 256
        self.walker_matrix = [0] * 256
        self.epoch = 0
        self.advance_pending = False
        self.sweep_position = None      # next (bank, bucket) of a running sweep
        self.parity_errors = 0
        self.staged_row = [0] * 8
        self.init_done = True
        self.memory_busy = False

    def ring_reset(self):
        self.sequence_valid = False
        self.expected_sequence = 0
        self.crossing_busy = False
        self.held_read = None           # (address, data)

    def entry(self, bank, bucket, way):
        word = self.words[bank][way >> 1][bucket]
        return (word >> (64 * (way & 1))) & 0xFFFFFFFFFFFFFFFF

    def set_entry(self, bank, bucket, way, entry):
        half = way >> 1
        shift = 64 * (way & 1)
        word = self.words[bank][half][bucket]
        word &= ~(0xFFFFFFFFFFFFFFFF << shift)
        self.words[bank][half][bucket] = word | (entry << shift)

    def sweep_busy(self):
        return self.sweep_position is not None

    # LOOKUP

    def find_way(self, bank, bucket, sig):
        for way in range(WAYS):
            fields = unpack_entry(self.entry(bank, bucket, way))
            if fields["valid"] and fields["parity_good"] and fields["sig"] == sig:
                return way
        return None

    def lookup(self, key, tag=0):
        sig = signature(key)
        bank, bucket = bank_and_bucket(hash_index(key), self.num_banks)
        index = result_index(bank, bucket)
        way = self.find_way(bank, bucket, sig)
        if way is None:
            return Result(tag, 0, 0, 0, index, sig)

        fields = unpack_entry(self.entry(bank, bucket, way))
        if fields["epoch"] == self.epoch:
            return Result(tag, 1, 0, fields["verdict"], index, sig)

        # stale hit: new verdict, refreshed entry written back with age 0
        row = self.lookup_matrix[matrix_address(fields["source"], fields["destination"])]
        verdict = matrix_verdict(row, fields["destination"])
        refreshed = pack_entry(sig, fields["source"], fields["destination"], verdict, self.epoch, 0)
        self.set_entry(bank, bucket, way, refreshed)
        return Result(tag, 1, 1, verdict, index, sig)

    # FILL

    def choose_way(self, bank, bucket, sig):
        way = self.find_way(bank, bucket, sig)
        if way is not None:
            return way
        entries = [unpack_entry(self.entry(bank, bucket, way)) for way in range(WAYS)]
        for way, fields in enumerate(entries):
            if not fields["valid"] or not fields["parity_good"]:
                return way
        oldest = max(fields["age"] for fields in entries)
        return min(way for way, fields in enumerate(entries) if fields["age"] == oldest)

    def fill(self, index, sig, source, destination):
        bank = (index >> 8) & 0x7
        bucket = index & 0xFF
        if bank >= self.num_banks:
            return None
        row = self.lookup_matrix[matrix_address(source, destination)]
        verdict = matrix_verdict(row, destination)
        way = self.choose_way(bank, bucket, sig)
        self.set_entry(bank, bucket, way, pack_entry(sig, source, destination, verdict, self.epoch, 0))
        return way

    # EPOCH AND WALKER

    def advance(self):
        if self.sweep_busy():
            self.advance_pending = True
            return
        self.epoch = (self.epoch + 1) & 0xFF
        self.sweep_position = (0, 0)

    def walker_step(self):
        if not self.sweep_busy():
            return False
        bank, bucket = self.sweep_position
        self.sweep_bucket(bank, bucket)
        bucket += 1
        if bucket == BUCKETS:
            bank, bucket = bank + 1, 0
        if bank == self.num_banks:
            self.sweep_position = None
            if self.advance_pending:
                self.advance_pending = False
                self.advance()
        else:
            self.sweep_position = (bank, bucket)
        return True

    def sweep_bucket(self, bank, bucket):
        for way in range(WAYS):
            fields = unpack_entry(self.entry(bank, bucket, way))
            if not fields["parity_good"]:
                self.set_entry(bank, bucket, way, 0)
                self.parity_errors = min(self.parity_errors + 1, PARITY_COUNT_MAX)
                continue
            if not fields["valid"] or fields["epoch"] == self.epoch:
                continue
            row = self.walker_matrix[matrix_address(fields["source"], fields["destination"])]
            verdict = matrix_verdict(row, fields["destination"])
            age = min(fields["age"] + 1, AGE_MAX)
            refreshed = pack_entry(fields["sig"], fields["source"], fields["destination"], verdict, self.epoch, age)
            self.set_entry(bank, bucket, way, refreshed)

    def finish_sweeps(self):
        while self.walker_step():
            pass

    # RING REGISTERS

    def register_write(self, address, data):
        if MATRIX_DATA <= address < MATRIX_DATA + 8:
            self.staged_row[address - MATRIX_DATA] = data & 0xFFFFFFFF
        elif address == MATRIX_COMMIT:
            row = 0
            for lane, value in enumerate(self.staged_row):
                row |= value << (32 * lane)
            self.lookup_matrix[data & 0xFF] = row
            self.walker_matrix[data & 0xFF] = row
        elif address == EPOCH_ADVANCE:
            self.advance()
        else:
            return False
        return True

    def register_read(self, address):
        if address == STATUS:
            return (self.epoch | (int(self.sweep_busy()) << 8) | (int(self.advance_pending) << 9)
                    | (int(self.init_done) << 10) | (int(self.memory_busy) << 11))
        if address == PARITY_ERRORS:
            return self.parity_errors
        if MATRIX_READ <= address <= 0xFFF:
            row = (address >> 3) & 0xFF
            lane = address & 0x7
            return (self.lookup_matrix[row] >> (32 * lane)) & 0xFFFFFFFF
        return None

    # RING NODE

    def ring_node(self, frame, node_in_reset=False):
        status = (frame >> 62) & 3
        hops = (frame >> 56) & 0xF
        if status != STATUS_REQUEST:
            return frame
        if hops != 0:
            return (frame & ~(0xF << 56)) | ((hops - 1) << 56)

        op = (frame >> 60) & 3
        sequence = (frame >> 52) & 0xF
        address = (frame >> 32) & 0xFFF
        data = frame & 0xFFFFFFFF
        status, data = self.ring_request(op, sequence, address, data, node_in_reset)
        return (frame & ~((3 << 62) | 0xFFFFFFFF)) | (status << 62) | data

    def ring_request(self, op, sequence, address, data, node_in_reset):
        if node_in_reset:
            return STATUS_RETRY, data

        if op == OP_SET_SEQUENCE:
            self.expected_sequence = sequence
            self.sequence_valid = True
            return STATUS_DONE, data

        if op == OP_WRITE:
            if (not self.sequence_valid or not self.init_done or self.memory_busy or self.crossing_busy
                    or sequence != self.expected_sequence):
                return STATUS_RETRY, data
            self.expected_sequence = (self.expected_sequence + 1) & 0xF
            if not self.register_write(address, data):
                return STATUS_ERROR, data
            self.held_read = None
            return STATUS_DONE, data

        if op == OP_READ:
            if self.register_read(address) is None:
                return STATUS_ERROR, data
            if self.held_read is not None and self.held_read[0] == address:
                value = self.held_read[1]
                self.held_read = None
                return STATUS_DONE, value
            if not self.crossing_busy and self.init_done and self.held_read is None:
                self.held_read = (address, self.register_read(address))
            return STATUS_RETRY, data

        return STATUS_ERROR, data


def make_frame(op, address, data=0, sequence=0, hops=0, status=STATUS_REQUEST):
    return ((status << 62) | (op << 60) | (hops << 56) | (sequence << 52)
            | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF))


# SELF-TEST

class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def equal(self, name, seen, expected):
        self.count += 1
        if seen != expected:
            self.failures.append("%s: expected %r, seen %r" % (name, expected, seen))


def ring_write(cache, address, data, sequence):
    return (cache.ring_node(make_frame(OP_WRITE, address, data, sequence)) >> 62) & 3


def ring_read(cache, address):
    first = cache.ring_node(make_frame(OP_READ, address))
    second = cache.ring_node(make_frame(OP_READ, address))
    return (first >> 62) & 3, (second >> 62) & 3, second & 0xFFFFFFFF


def load_matrix(cache, rows, start_sequence=0):
    sequence = start_sequence
    cache.ring_node(make_frame(OP_SET_SEQUENCE, 0, sequence=sequence))
    for row_address, row in rows.items():
        for lane in range(8):
            ring_write(cache, MATRIX_DATA + lane, (row >> (32 * lane)) & 0xFFFFFFFF, sequence)
            sequence = (sequence + 1) & 0xF
        ring_write(cache, MATRIX_COMMIT, row_address, sequence)
        sequence = (sequence + 1) & 0xF
    return sequence


def row_with(destination, verdict, base=0):
    shift = 4 * (destination & 0x3F)
    return (base & ~(0xF << shift)) | (verdict << shift)


def keys_in_one_bucket(cache, count, seed=7):
    generator = random.Random(seed)
    found = {}
    while True:
        key = generator.getrandbits(320)
        target = bank_and_bucket(hash_index(key), cache.num_banks)
        found.setdefault(target, []).append(key)
        if len(found[target]) == count:
            return target, found[target]


def self_test(model_class):
    check = Checker()

    # hash definitions
    check.equal("crc32c check value", crc32c(b"123456789"), 0xE3069283)
    check.equal("crc32 check value", zlib.crc32(b"123456789"), 0xCBF43926)
    check.equal("signature of key 0", signature(0), crc32c(bytes(40)))
    key = int.from_bytes(bytes(range(40)), "little")
    check.equal("key byte order", key_bytes(key)[0:3], bytes([0, 1, 2]))
    check.equal("bank of index 0xFFFF", bank_and_bucket(0xFFFF, 4)[0], 3)
    check.equal("bank of index 0x5555 at 3 banks", bank_and_bucket(0x5555, 3)[0], 0)
    check.equal("bucket from index[23:16]", bank_and_bucket(0xAB0000, 4)[1], 0xAB)

    # entry layout
    entry = pack_entry(0xDEADBEEF, 0x55, 0x2A, 0x9, 0x81, 0x3)
    fields = unpack_entry(entry)
    check.equal("entry round trip", (fields["sig"], fields["source"], fields["destination"], fields["verdict"],
                                     fields["epoch"], fields["age"], fields["valid"], fields["parity_good"]),
                (0xDEADBEEF, 0x55, 0x2A, 0x9, 0x81, 0x3, 1, True))
    check.equal("parity even over 64 bits", parity_of(entry), 0)
    check.equal("verdict nibble", matrix_verdict(row_with(0x47, 0xC), 0x47), 0xC)
    check.equal("matrix address", matrix_address(0x7F, 0x40), 0xFF)

    # miss, fill, hit
    cache = model_class()
    source, destination = 0x12, 0x45
    load_matrix(cache, {matrix_address(source, destination): row_with(destination, 0x7)})
    key = 0x1234_5678_9ABC_DEF0
    miss = cache.lookup(key, tag=3)
    check.equal("miss", (miss.hit, miss.stale, miss.verdict), (0, 0, 0))
    cache.fill(miss.index, miss.sig, source, destination)
    check.equal("hit after fill", cache.lookup(key, tag=4), Result(4, 1, 0, 0x7, miss.index, miss.sig))

    # stale hit refreshes once
    sequence = load_matrix(cache, {matrix_address(source, destination): row_with(destination, 0xA)}, 4)
    check.equal("advance accepted", ring_write(cache, EPOCH_ADVANCE, 0, sequence), STATUS_DONE)
    check.equal("epoch after advance", cache.epoch, 1)
    check.equal("stale hit", cache.lookup(key), Result(0, 1, 1, 0xA, miss.index, miss.sig))
    check.equal("second lookup of the flow is current", cache.lookup(key), Result(0, 1, 0, 0xA, miss.index, miss.sig))
    bank, bucket = bank_and_bucket(hash_index(key), cache.num_banks)
    way = cache.find_way(bank, bucket, miss.sig)
    check.equal("refresh stamps epoch and age 0", (unpack_entry(cache.entry(bank, bucket, way))["epoch"],
                                                   unpack_entry(cache.entry(bank, bucket, way))["age"]), (1, 0))

    # way choice and duplicate fill
    cache = model_class()
    (bank, bucket), keys = keys_in_one_bucket(cache, 6)
    index = result_index(bank, bucket)
    ways = [cache.fill(index, signature(key), 1, 2) for key in keys[:4]]
    check.equal("fills take the lowest invalid way", ways, [0, 1, 2, 3])
    check.equal("duplicate fill replaces", cache.fill(index, signature(keys[2]), 3, 4), 2)
    check.equal("full bucket, all ages 0, lowest way", cache.fill(index, signature(keys[4]), 1, 2), 0)
    cache.set_entry(bank, bucket, 1, pack_entry(signature(keys[1]), 1, 2, 0, 0, 9))
    cache.set_entry(bank, bucket, 3, pack_entry(signature(keys[3]), 1, 2, 0, 0, 9))
    check.equal("largest age, lowest way on a tie", cache.fill(index, signature(keys[5]), 1, 2), 1)
    cache.set_entry(bank, bucket, 2, cache.entry(bank, bucket, 2) ^ 1)
    check.equal("bad parity never hits", cache.lookup(keys[2]).hit, 0)
    check.equal("bad parity way is taken by a fill", cache.fill(index, signature(keys[1]), 1, 2), 2)

    # walker sweep
    cache = model_class()
    source, destination = 0x21, 0x0A
    sequence = load_matrix(cache, {matrix_address(source, destination): row_with(destination, 0x3)})
    (bank, bucket), keys = keys_in_one_bucket(cache, 3)
    index = result_index(bank, bucket)
    for key in keys:
        cache.fill(index, signature(key), source, destination)
    cache.set_entry(bank, bucket, 2, cache.entry(bank, bucket, 2) ^ (1 << 40))
    cache.set_entry(bank, bucket, 3, 1 << 5)
    sequence = load_matrix(cache, {matrix_address(source, destination): row_with(destination, 0x5)}, sequence)
    ring_write(cache, EPOCH_ADVANCE, 0, sequence)
    sequence = (sequence + 1) & 0xF
    check.equal("sweep busy after advance", cache.sweep_busy(), True)
    ring_write(cache, EPOCH_ADVANCE, 0, sequence)
    sequence = (sequence + 1) & 0xF
    ring_write(cache, EPOCH_ADVANCE, 0, sequence)
    sequence = (sequence + 1) & 0xF
    check.equal("advances merge into one pending", (cache.epoch, cache.advance_pending), (1, True))
    status = ring_read(cache, STATUS)
    check.equal("status read: retry, then done", status[:2], (STATUS_RETRY, STATUS_DONE))
    check.equal("status fields", status[2], 1 | (1 << 8) | (1 << 9) | (1 << 10))
    while cache.sweep_position is not None and cache.epoch == 1:
        cache.walker_step()
    check.equal("pending advance applied at sweep end", (cache.epoch, cache.advance_pending, cache.sweep_busy()),
                (2, False, True))
    entry = unpack_entry(cache.entry(bank, bucket, 0))
    check.equal("walker refresh", (entry["verdict"], entry["epoch"], entry["age"]), (0x5, 1, 1))
    check.equal("walker invalidates bad parity", cache.entry(bank, bucket, 2), 0)
    check.equal("invalid entry with bad parity cleared", cache.entry(bank, bucket, 3), 0)
    check.equal("parity error count", cache.register_read(PARITY_ERRORS), 2)
    check.equal("fill to a bank beyond NUM_BANKS is dropped", cache.fill(result_index(5, 0), 1, 1, 1), None)
    cache.finish_sweeps()
    entry = unpack_entry(cache.entry(bank, bucket, 1))
    check.equal("second sweep ages again", (entry["epoch"], entry["age"]), (2, 2))
    check.equal("walker result is current", cache.lookup(keys[1]).stale, 0)

    # ring sequence rules
    cache = model_class()
    check.equal("write before set sequence retries", ring_write(cache, MATRIX_DATA, 1, 0), STATUS_RETRY)
    cache.ring_node(make_frame(OP_SET_SEQUENCE, 0, sequence=5))
    check.equal("wrong sequence retries", ring_write(cache, MATRIX_DATA, 1, 6), STATUS_RETRY)
    check.equal("expected sequence accepted", ring_write(cache, MATRIX_DATA, 1, 5), STATUS_DONE)
    cache.crossing_busy = True
    check.equal("busy crossing retries", ring_write(cache, EPOCH_ADVANCE, 0, 6), STATUS_RETRY)
    cache.crossing_busy = False
    check.equal("retried advance accepted later", ring_write(cache, EPOCH_ADVANCE, 0, 6), STATUS_DONE)
    check.equal("write to a read-only register", ring_write(cache, STATUS, 0, 7), STATUS_ERROR)
    check.equal("error consumes the sequence", ring_write(cache, MATRIX_DATA, 0, 8), STATUS_DONE)
    cache.memory_busy = True
    check.equal("memory busy retries", ring_write(cache, MATRIX_DATA, 0, 9), STATUS_RETRY)
    cache.memory_busy = False
    check.equal("node in reset retries", (cache.ring_node(make_frame(OP_WRITE, 0, 0, 9), True) >> 62) & 3,
                STATUS_RETRY)
    cache.ring_reset()
    check.equal("after ring reset writes retry", ring_write(cache, MATRIX_DATA, 0, 9), STATUS_RETRY)
    frame = make_frame(OP_WRITE, 0, 0, 0, hops=3)
    check.equal("other node: hop count decremented", cache.ring_node(frame), make_frame(OP_WRITE, 0, 0, 0, hops=2))
    done = make_frame(OP_WRITE, 0, 0, 0, status=STATUS_DONE)
    check.equal("response passes unchanged", cache.ring_node(done), done)
    check.equal("unknown read address", (cache.ring_node(make_frame(OP_READ, 0x100)) >> 62) & 3, STATUS_ERROR)

    # a write that is taken releases a held read result
    cache = model_class()
    cache.ring_node(make_frame(OP_SET_SEQUENCE, 0, sequence=3))
    cache.ring_node(make_frame(OP_READ, STATUS))
    check.equal("advance taken while a read result is held", ring_write(cache, EPOCH_ADVANCE, 0, 3), STATUS_DONE)
    first, second, status = ring_read(cache, STATUS)
    check.equal("read after the advance is launched again", (first, second), (STATUS_RETRY, STATUS_DONE))
    check.equal("read after the advance shows the new epoch", status & 0xFF, 1)

    # matrix read-back
    cache = model_class()
    row = int.from_bytes(bytes(range(32)), "little")
    load_matrix(cache, {0x9C: row})
    check.equal("matrix read-back lane 5", ring_read(cache, MATRIX_READ | (0x9C << 3) | 5)[2],
                (row >> 160) & 0xFFFFFFFF)
    check.equal("walker copy written by the commit", cache.walker_matrix[0x9C], row)
    return check


# MODEL FAULTS FOR THE SELF-TEST
# The self-test must fail on each of these, which shows that its checks can see a fault.

class StaleWithoutWriteBack(FlowCache):
    def set_entry(self, bank, bucket, way, entry):
        fields = unpack_entry(entry)
        current = unpack_entry(self.entry(bank, bucket, way))
        if current["valid"] and fields["sig"] == current["sig"] and fields["age"] == 0 and fields["epoch"] != current["epoch"]:
            return
        super().set_entry(bank, bucket, way, entry)


class HighestInvalidWay(FlowCache):
    def choose_way(self, bank, bucket, sig):
        way = self.find_way(bank, bucket, sig)
        if way is not None:
            return way
        for way in reversed(range(WAYS)):
            if not unpack_entry(self.entry(bank, bucket, way))["valid"]:
                return way
        return 0


class AdvanceNotMerged(FlowCache):
    def advance(self):
        self.epoch = (self.epoch + 1) & 0xFF
        self.sweep_position = (0, 0)


class WriteKeepsReadResult(FlowCache):
    def ring_request(self, op, sequence, address, data, node_in_reset):
        held = self.held_read
        status, data = super().ring_request(op, sequence, address, data, node_in_reset)
        if op == OP_WRITE:
            self.held_read = held
        return status, data


FAULTS = {
    "stale_without_write_back": StaleWithoutWriteBack,
    "highest_invalid_way": HighestInvalidWay,
    "advance_not_merged": AdvanceNotMerged,
    "write_keeps_read_result": WriteKeepsReadResult,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do; use --self-test")

    check = self_test(FAULTS.get(arguments.fault, FlowCache))
    for failure in check.failures:
        print("FAIL " + failure)
    label = "with fault %s" % arguments.fault if arguments.fault else "reference"
    print("pfc_model self-test %s: %d checks, %d failed" % (label, check.count, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
