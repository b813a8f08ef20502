#!/usr/bin/env python3
"""Reference model of the hash ID dictionary (id_dict), as seen at its ports."""

import sys

MULTIPLIER = 0x9E3779B1
INVERSE = pow(MULTIPLIER, -1, 1 << 32)
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

BANKS = 4
ROWS = 256
SLOTS = 8
STASH_ENTRIES = 8
LAST_ROW_BEFORE_STASH = 5
TABLE_KEYS = ROWS * SLOTS
BANK_KEYS = TABLE_KEYS + STASH_ENTRIES

# Rewrite latency with no contention: home row, plus one cycle per further row
HOME_ROW_LATENCY = 10

# Configuration opcodes and status kinds
NO_OPERATION, WINDOW_START, BUILD_START, REWRITE_START = range(4)
BUILD_DONE, REWRITE_DONE, ABORT = 1, 2, 3

# Window states
NO_WINDOW, READY, BUILD, BUILT, REWRITE = "no window", "ready", "build", "built", "rewrite"


def fold(key):
    return ((key >> 32) ^ key) & MASK32


def hash_value(key):
    return (fold(key) * MULTIPLIER) & MASK32


def bank_of(key):
    return hash_value(key) >> 30


def home_row(key):
    return (hash_value(key) >> 22) & 0xFF


def craft_key(bank, row, low_bits=0, upper=0):
    """A key whose hash selects this bank and home row.

    The multiplier is odd, so it has an inverse modulo 2^32 and any hash can
    be reached. The upper word is free because the fold XORs it away.
    """
    wanted = (bank << 30) | (row << 22) | (low_bits & 0x3FFFFF)
    folded = (wanted * INVERSE) & MASK32
    upper &= MASK32
    return (upper << 32) | (folded ^ upper)


def config_packet(opcode, base=0):
    return (base & MASK32) << 32 | opcode


def data_beat(lane0, lane1):
    return (lane1 & MASK64) << 64 | (lane0 & MASK64)


def status_word(kind, overflow=0, misses=0, late=0, counts=(0, 0, 0, 0)):
    word = kind | (overflow & 0xF) << 2 | (misses & 0xFFFFFF) << 8
    word |= (sum(counts) & MASK32) << 32 | (late & 0xFFFF) << 64
    for bank, count in enumerate(counts):
        word |= (count & 0xFFF) << (80 + 12 * bank)
    return word


def result_lane(tag, global_id, miss):
    return (1 << 56 if miss else 0) | (tag & 0xFFFFFF) << 32 | (0 if miss else global_id & MASK32)


def open_row_depth(homes, home):
    """Rows after the first that a probe from home reads, in a table without the stash.

    homes gives the number of keys of each home row. Linear probing leaves the
    same number of keys in every row whatever the order of inserts, and one
    more key only adds one to one row, so the table of any subset of these
    keys ends the chain from home no later.
    """
    occupied = [0] * ROWS
    carry = 0
    for row in range(ROWS):
        total = homes[row] + carry
        occupied[row] = min(SLOTS, total)
        carry = total - occupied[row]
    row = 0
    while carry and row < ROWS:
        total = occupied[row] + carry
        occupied[row] = min(SLOTS, total)
        carry = total - occupied[row]
        row += 1
    for depth in range(ROWS):
        if occupied[(home + depth) % ROWS] < SLOTS:
            return depth
    return ROWS - 1


class Probe:
    """Outcome of one key in a bank: hit, insert, stash, drop or miss."""

    def __init__(self, outcome, local=None, depth=0):
        self.outcome = outcome
        self.local = local
        self.depth = depth

    @property
    def found(self):
        return self.local is not None

    def latency(self):
        return HOME_ROW_LATENCY + self.depth


class Bank:
    """One bank's table: 256 rows of eight slots, linear probing, and the stash."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = [[] for _ in range(ROWS)]
        self.stash = []
        self.where = {}
        self.local = {}
        self.count = 0
        self.late = 0
        self.overflow = False

    def _take(self, key, place):
        self.local[key] = self.count
        self.where[key] = place
        self.count += 1
        return self.local[key]

    def insert(self, key, home):
        """A build probe in the order in which the bank takes its keys."""
        if key in self.local:
            place = self.where[key]
            return Probe("hit", self.local[key], 0 if place == "stash" else place[1])
        for depth in range(ROWS):
            row = (home + depth) % ROWS
            if len(self.rows[row]) < SLOTS:
                self.rows[row].append(key)
                local = self._take(key, (row, depth))
                if depth > LAST_ROW_BEFORE_STASH:
                    self.late += 1
                return Probe("insert", local, depth)
            if depth == LAST_ROW_BEFORE_STASH and len(self.stash) < STASH_ENTRIES:
                self.stash.append(key)
                return Probe("stash", self._take(key, "stash"), depth)
        self.overflow = True
        return Probe("drop", None, ROWS - 1)

    def lookup(self, key, home):
        """A rewrite probe: the stash is compared with every row read."""
        if key in self.local:
            place = self.where[key]
            return Probe("hit", self.local[key], 0 if place == "stash" else place[1])
        for depth in range(ROWS):
            if len(self.rows[(home + depth) % ROWS]) < SLOTS:
                return Probe("miss", None, depth)
        return Probe("miss", None, ROWS - 1)

    def longest_full_run(self):
        full = [len(row) == SLOTS for row in self.rows]
        if all(full):
            return ROWS
        longest = run = 0
        for index in range(2 * ROWS):
            run = run + 1 if full[index % ROWS] else 0
            longest = max(longest, min(run, ROWS))
        return longest

    def placement_is_order_free(self):
        """True when no key could have met six full rows, whatever the order.

        Rows only fill up, so a run of six full rows at any time is still
        there at the end. Without one, the stash was never used and no key is
        late, and the count does not depend on the order of inserts.
        """
        return not self.stash and self.longest_full_run() <= LAST_ROW_BEFORE_STASH


class Result:
    def __init__(self, tag, key, bank, probe, global_id):
        self.tag = tag
        self.key = key
        self.bank = bank
        self.probe = probe
        self.miss = not probe.found
        self.global_id = 0 if self.miss else global_id

    def lane(self):
        return result_lane(self.tag, self.global_id, self.miss)


class Status:
    """A status beat. An abort of an isolation has zero overflow and count fields."""

    def __init__(self, kind, word, isolation=False):
        self.kind = kind
        self.word = word
        self.isolation = isolation


class Dictionary:
    """The block at transaction level: window and pass states, repeats, four banks.

    Each bank takes its keys in the order in which they arrive. The block may
    finish inserts in another order, which changes the local IDs (their order
    is free) and, where keys met six full rows, the stash and late counts.
    """

    def __init__(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.outputs = []
        self.repeats = 0
        self.bank_requests = [0] * BANKS
        self.reset()

    # state changes
    def reset(self):
        self.state = NO_WINDOW
        self.base = 0
        self.offsets = [0] * BANKS
        self._clear_tables()
        self._open_pass()

    def isolate(self):
        """A rise of pwr_iso_en, which sends an abort beat in every state."""
        self.outputs.append(Status(ABORT, status_word(ABORT), True))
        self.state = NO_WINDOW
        self._clear_tables()
        self._forget_previous()

    def _clear_tables(self):
        for bank in self.banks:
            bank.clear()

    def _forget_previous(self):
        self.previous = [None, None]

    def _open_pass(self):
        self.tag = 0
        self.misses = 0
        self._forget_previous()

    def _abort(self):
        self.outputs.append(Status(ABORT, self._status(ABORT)))
        self.state = NO_WINDOW
        self._forget_previous()

    # figures of the window
    def counts(self):
        return [bank.count for bank in self.banks]

    def late(self):
        return sum(bank.late for bank in self.banks)

    def overflow_bits(self):
        return sum(1 << index for index, bank in enumerate(self.banks) if bank.overflow)

    def order_free(self):
        return all(bank.placement_is_order_free() for bank in self.banks)

    def _status(self, kind):
        misses = self.misses if kind == REWRITE_DONE else 0
        return status_word(kind, self.overflow_bits(), misses, self.late(), self.counts())

    # the input stream
    def beat(self, data, user=False, last=False):
        """Take one accepted beat; status beats and results go to outputs."""
        if user:
            self._configure(data & 3, (data >> 32) & MASK32)
        elif self.state == BUILD:
            self._build(data, last)
        elif self.state == REWRITE:
            self._rewrite(data, last)

    def _configure(self, opcode, base):
        if opcode == WINDOW_START:
            if self.state in (BUILD, REWRITE):
                self._abort()
            self._clear_tables()
            self.base = base
            self.offsets = [0] * BANKS
            self.state = READY
            self._open_pass()
        elif opcode == BUILD_START:
            if self.state == READY:
                self.state = BUILD
                self._open_pass()
            elif self.state != NO_WINDOW:
                self._abort()
        elif opcode == REWRITE_START:
            if self.state in (READY, BUILT):
                self.state = REWRITE
                self._open_pass()
            elif self.state != NO_WINDOW:
                self._abort()

    def _new_keys(self, data):
        """The keys of a data beat that go to a bank, by the repeat rule."""
        keys = [data & MASK64, (data >> 64) & MASK64]
        repeat = [keys[0] == self.previous[0], keys[1] == keys[0] or keys[1] == self.previous[1]]
        self.previous = keys
        self.repeats += sum(repeat)
        return keys, repeat

    def _build(self, data, last):
        keys, repeat = self._new_keys(data)
        for key, again in zip(keys, repeat):
            if not again:
                self.bank_requests[bank_of(key)] += 1
                self.banks[bank_of(key)].insert(key, home_row(key))
        self.tag += 2
        if last:
            counts = self.counts()
            self.offsets = [sum(counts[:bank]) for bank in range(BANKS)]
            self.outputs.append(Status(BUILD_DONE, self._status(BUILD_DONE)))
            self.state = BUILT

    def find(self, key):
        bank = bank_of(key)
        probe = self.banks[bank].lookup(key, home_row(key))
        global_id = (self.base + self.offsets[bank] + (probe.local or 0)) & MASK32
        return bank, probe, global_id

    def _rewrite(self, data, last):
        keys, repeat = self._new_keys(data)
        for lane, key in enumerate(keys):
            bank, probe, global_id = self.find(key)
            if not repeat[lane]:
                self.bank_requests[bank] += 1
            result = Result(self.tag + lane, key, bank, probe, global_id)
            self.misses += result.miss
            self.outputs.append(result)
        self.tag += 2
        if last:
            self.outputs.append(Status(REWRITE_DONE, self._status(REWRITE_DONE)))
            self.state = BUILT


def main(arguments):
    """Print the bank and home row of each key given in hexadecimal."""
    for text in arguments:
        key = int(text, 16)
        print(f"{key:016x} fold {fold(key):08x} hash {hash_value(key):08x} bank {bank_of(key)} row {home_row(key)}")


if __name__ == "__main__":
    main(sys.argv[1:])
