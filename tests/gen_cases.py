#!/usr/bin/env python3
"""Writes the testbench's case files (tests/cases/*.hex) from the reference model."""

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dict_model as dm  # noqa: E402

# Command word: beat data or arguments in bits 127:0, opcode in bits 135:128
(END, BEAT, IDLE, WAIT_OUTPUT, WAIT_IDLE, PULSE, WAIT_PULSE, WINDOW_INFO, MODE, REPLAY, HOLD, LIMIT, RATE,
 REPORT) = range(14)
EXPECT_HIT, EXPECT_MISS = 1, 2
MARK_START, MARK_TAIL, MARK_SAMPLE = 1, 2, 4
MAX_CLASSES = 16384
MAX_WORDS = 32768
MASK64 = dm.MASK64

# Sustained rate of the specification, in both passes, at 60% table load
TARGET_IDS_PER_CYCLE = 1.6

# Shortest resets of the specification: rst_n low at two edges, pwr_iso_en high at one
RESET_MINIMUM = 2
ISOLATION_MINIMUM = 1


def arguments(*values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & dm.MASK32) << (32 * index)
    return word


class Case:
    """One run's command list, built alongside the reference model."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.model = dm.Dictionary()
        self.reference = self.model
        self.used = set()
        self.windows = []
        self.info_at = None
        self.ended = False
        self.order_reason = None
        self.late_free = None

    # keys
    def key(self, bank=None, row=None, avoid=None):
        """A fresh key, in a chosen bank and home row if given, away from rows in avoid."""
        avoid = avoid or {}
        while True:
            if bank is None:
                key = self.rng.getrandbits(64)
            else:
                home = self.rng.randrange(dm.ROWS) if row is None else row
                key = dm.craft_key(bank, home, self.rng.getrandbits(22), self.rng.getrandbits(32))
            if key in self.used or dm.home_row(key) in avoid.get(dm.bank_of(key), ()):
                continue
            self.used.add(key)
            return key

    def keys(self, count, **where):
        return [self.key(**where) for _ in range(count)]

    # beats
    def _meta(self, key):
        classes = self.windows[-1]["classes"] if self.windows else {}
        if key not in classes:
            classes[key] = len(classes)
            if len(classes) > MAX_CLASSES:
                raise ValueError(f"{self.name}: more than {MAX_CLASSES} keys in one window")
        bank, probe, _ = self.reference.find(key)
        return classes[key] | (EXPECT_HIT if probe.found else EXPECT_MISS) << 16 | bank << 18

    def _take(self, data, user, last):
        state = self.model.state
        if not user and state in (dm.READY, dm.BUILT):
            raise ValueError(f"{self.name}: a data beat outside a pass has no specified outcome")
        self.model.beat(data, user, last)
        if not user and state == dm.REWRITE:
            window = self.windows[-1]
            window["looked_up"].update(key for key in (data & MASK64, data >> 64) if self.model.find(key)[1].found)
            if last:
                inserted = set().union(*(bank.local for bank in self.model.banks))
                window["complete"] &= inserted <= window["looked_up"]
        if not user and last and state in (dm.BUILD, dm.REWRITE):
            self.ended = state
        return state

    def send(self, data, user=False, last=False, gap=0, marks=0):
        self._take(data, user, last)
        control = BEAT | user << 8 | last << 9 | gap << 10 | marks << 18
        if not user:
            control |= self._meta(data & MASK64) << 21 | self._meta(data >> 64) << 41
        self._emit(control << 128 | data)

    def edges(self, pairs, last=True, gap=0, marks=None):
        first = len(self.words)
        for index, (lane0, lane1) in enumerate(pairs):
            self.send(dm.data_beat(lane0, lane1), last=last and index == len(pairs) - 1, gap=gap,
                      marks=(marks or {}).get(index, 0))
        return first

    def replay(self, start, count):
        """Send beats again from earlier words, which must still carry the right meta."""
        for index in range(start, start + count):
            word = self.words[index]
            control, data = word >> 128, word & ((1 << 128) - 1)
            user, last = control >> 8 & 1, control >> 9 & 1
            if control & 0xFF != BEAT:
                raise ValueError(f"{self.name}: word {index} is no beat")
            self._take(data, user, last)
            if not user and control >> 21 != self._meta(data & MASK64) | self._meta(data >> 64) << 20:
                raise ValueError(f"{self.name}: beat {index} would replay with another outcome")
        self._emit(REPLAY << 128 | arguments(start, count))

    # configuration packets
    def configure(self, opcode, base=0, last=False, in_drain=False):
        """Send a configuration packet. With in_drain it follows the last build beat at once, so the
        block holds it until the offsets are summed."""
        if in_drain and self.ended != dm.BUILD:
            raise ValueError(f"{self.name}: no build pass is draining")
        held = (opcode == dm.REWRITE_START or in_drain) and self.ended == dm.BUILD
        if self.ended and not held:
            self.wait_output()
        self.ended = False
        if opcode == dm.WINDOW_START:
            self._finish_window()
        self.send(dm.config_packet(opcode, base), user=True, last=last)
        if opcode == dm.WINDOW_START:
            self.reference = self.model
            self.windows.append({"classes": {}, "looked_up": set(), "complete": True, "drained": [],
                                 "outputs_from": len(self.model.outputs)})
            self.info_at = len(self.words)
            self._emit(WINDOW_INFO << 128)

    def window(self, base):
        self.configure(dm.WINDOW_START, base)

    def window_under_isolation(self, base, cycles):
        """A window start offered in the cycle in which pwr_iso_en rises."""
        self._emit(PULSE << 128 | arguments(0, 0, 0, cycles))
        self.window(base)
        self._finish_window()
        self.reference = copy.deepcopy(self.model)
        self.model.isolate()

    def window_under_reset(self, base):
        """A window start offered at the first edge of a minimum-length rst_n, which discards it."""
        if self.ended:
            self.wait_output()
        self._emit(PULSE << 128 | arguments(0, RESET_MINIMUM, 0, 0))
        self.window(base)
        self._finish_window()
        self.reference = copy.deepcopy(self.model)
        self.model.reset()

    def build(self):
        self.configure(dm.BUILD_START)

    def rewrite(self):
        self.configure(dm.REWRITE_START)

    def noop(self):
        self.configure(dm.NO_OPERATION)

    def _finish_window(self):
        if self.info_at is None:
            return
        model, window = self.model, self.windows[-1]
        reported = any(isinstance(output, dm.Status) and output.kind in (dm.BUILD_DONE, dm.REWRITE_DONE)
                       for output in model.outputs[window.get("outputs_from", 0):])
        if reported and not model.order_free() and not self.order_reason and not self.late_free:
            raise ValueError(f"{self.name}: the stash or late count depends on the order of inserts")
        counts = model.counts()
        info = sum(count << (12 * bank) for bank, count in enumerate(counts))
        info |= model.overflow_bits() << 48 | model.late() << 52 | window["complete"] << 68
        info |= bool(self.late_free) << 69
        self.words[self.info_at] = WINDOW_INFO << 128 | info
        window["counts"], window["late"], window["overflow"] = counts, model.late(), model.overflow_bits()
        self.info_at = None
        self.order_reason = None
        self.late_free = None

    # host and bench control
    def idle(self, cycles):
        self._emit(IDLE << 128 | arguments(cycles))

    def wait_output(self, extra=0):
        self.ended = False
        self._emit(WAIT_OUTPUT << 128 | arguments(extra))

    def wait_idle(self, busy_at_least=0):
        if self.model.state == dm.BUILD:
            self.windows[-1]["drained"].append(set().union(*(bank.local for bank in self.model.banks)))
        self._emit(WAIT_IDLE << 128 | arguments(busy_at_least))

    def pulse(self, reset=None, isolation=None, settle=True):
        """rst_n low and pwr_iso_en high for (delay, cycles) each, while the host goes on.

        The reset acts from the edge after the first low one up to the first
        high one, and a rise of pwr_iso_en in that span starts no abort.
        Without settle, an isolation may meet a rewrite pass whose results
        have not all left.
        """
        if isolation and settle and self.ended == dm.REWRITE:
            self.wait_output()
        self._finish_window()
        self.reference = copy.deepcopy(self.model)
        if isolation and (not reset or isolation[0] < reset[0]):
            self.model.isolate()
        if reset:
            self.model.reset()
        if reset and isolation and isolation[0] > reset[0] + reset[1]:
            self.model.isolate()
        self.ended = False
        reset_delay, reset_cycles = reset or (0, 0)
        isolation_delay, isolation_cycles = isolation or (0, 0)
        self._emit(PULSE << 128 | arguments(reset_delay, reset_cycles, isolation_delay, isolation_cycles))

    def wait_pulse(self):
        self._emit(WAIT_PULSE << 128)

    def mode(self, ready_percent=100, gap_percent=0, longest_gap=0):
        self._emit(MODE << 128 | arguments(ready_percent, gap_percent, longest_gap))

    def hold_output(self, cycles):
        self._emit(HOLD << 128 | arguments(cycles))

    def latency_limit(self, cycles):
        self._emit(LIMIT << 128 | arguments(cycles))

    def latency_report(self, crafted=False):
        slots = dm.BANKS * dm.TABLE_KEYS
        load = (sum(self.model.counts()) * 1000 + slots // 2) // slots
        self._emit(REPORT << 128 | arguments(load, crafted))

    def latency_bound(self, key, stash_fixed=False):
        """Most cycles a lookup of key may take alone, over every order of inserts.

        A key in the table lands no later than where it would land inserted
        last among the keys sent before the banks last drained after it, so
        the bound is the chain end of that table without the key. A miss
        reads to the chain end of the whole table. The stash only takes keys
        out of the rows. With stash_fixed the case sent each stash key after
        its rows were full, so it is in the stash in every order.
        """
        bank = self.model.banks[dm.bank_of(key)]
        home = dm.home_row(key)
        keys = set(bank.local)
        if key in keys:
            if stash_fixed and key in bank.stash:
                return dm.HOME_ROW_LATENCY
            keys = next((drained & keys for drained in self.windows[-1]["drained"] if key in drained), keys)
            keys.discard(key)
        if stash_fixed:
            keys.difference_update(bank.stash)
        homes = [0] * dm.ROWS
        for other in keys:
            homes[dm.home_row(other)] += 1
        return dm.HOME_ROW_LATENCY + dm.open_row_depth(homes, home)

    def rate_floor(self, ids_per_cycle):
        self._emit(RATE << 128 | arguments(round(1000 * ids_per_cycle)))

    def power_on(self, cycles):
        self.pulse(reset=(0, cycles))

    def _emit(self, word):
        self.words.append(word)
        if len(self.words) >= MAX_WORDS:
            raise ValueError(f"{self.name}: over {MAX_WORDS} words")

    def finish(self):
        self._finish_window()
        self.wait_output(16)
        self._emit(END << 128)

    def write(self, folder):
        text = [f"// Generated by tests/gen_cases.py from model/dict_model.py; do not edit. Run: {self.name}"]
        text += [f"{word:048x}" for word in self.words]
        (folder / f"{self.name}.hex").write_text("\n".join(text) + "\n")

    def summary(self):
        windows = " ".join(f"[{sum(w.get('counts', [0]))} ids, late {w.get('late', 0)}, ovf {w.get('overflow', 0):x}]"
                           for w in self.windows)
        return f"{self.name:12} {len(self.words):6} words  windows {windows}"


def pairs_of(keys):
    """Two keys a beat, the last key paired with itself when the count is odd."""
    keys = list(keys)
    if len(keys) % 2:
        keys.append(keys[-1])
    return list(zip(keys[0::2], keys[1::2]))


def shuffled(case, items):
    items = list(items)
    case.rng.shuffle(items)
    return items


def repeat_beats(case, keys, count, density):
    """Rewrite beats in count groups, of which about the share density hold repeats.

    A group is one plain beat, or a run of one key in lane 0, twins (one key
    in both lanes), a run in lane 1, a beat repeated whole, or a twin
    followed by a lane 0 copy.
    """
    rng = case.rng
    beats = []
    for _ in range(count):
        a, b, c = rng.sample(keys, 3)
        if rng.random() > density:
            beats.append((a, b))
            continue
        kind = rng.randrange(5)
        if kind == 0:
            beats += [(a, b)] + [(a, rng.choice(keys)) for _ in range(rng.randrange(1, 5))]
        elif kind == 1:
            beats += [(a, a)] * rng.randrange(1, 3)
        elif kind == 2:
            beats += [(c, a), (b, a), (b, a)]
        elif kind == 3:
            beats += [(a, b), (a, b)]
        else:
            beats += [(a, a), (a, c)]
    return beats


# Workload: 4,915 distinct IDs (60% of 8,192 slots), 6,144 edges a pass
def workload_edges(case, distinct=4915, beats=6144, stretches=5):
    """Random edges mixed with source-ordered stretches (one vertex in lane 0).

    New vertices appear at an even rate over the pass, so the table load
    rises steadily and the last third of the pass takes it from 40 to 60%.
    """
    rng = case.rng
    lengths = [rng.randrange(250, 600) for _ in range(stretches)]
    cuts = sorted(rng.sample(range(beats - sum(lengths) + 1), stretches))
    sources, position = {}, 0
    for cut, length in zip(cuts, lengths):
        start = cut + position
        sources.update({beat: start for beat in range(start, start + length)})
        position += length
    slots = [None] * (2 * beats)
    vertices = case.keys(distinct)
    stretch_vertex = dict(zip(sorted(set(sources.values())), vertices[:stretches]))
    fresh = vertices[stretches:]
    free = [slot for slot in range(2 * beats) if slot % 2 or slot // 2 not in sources]
    introduce = {free[index * len(free) // len(fresh)]: key for index, key in enumerate(fresh)}
    pool = []
    for slot in range(2 * beats):
        beat = slot // 2
        if slot % 2 == 0 and beat in sources:
            vertex = stretch_vertex[sources[beat]]
            if beat == sources[beat]:
                pool.append(vertex)
        elif slot in introduce:
            vertex = introduce[slot]
            pool.append(vertex)
        else:
            vertex = rng.choice(pool)
        slots[slot] = vertex
    return list(zip(slots[0::2], slots[1::2]))


def case_workload():
    case = Case("workload", 1)
    case.power_on(8)
    case.rate_floor(TARGET_IDS_PER_CYCLE)
    case.window(0x0100_0000)
    case.build()
    edges = workload_edges(case)
    tail = 2 * len(edges) // 3
    first = case.edges(edges, marks={0: MARK_START, tail: MARK_TAIL})
    case.rewrite()
    case.replay(first, len(edges))
    case.finish()
    return case


# Latency: one ID at a time, over crafted chains and random tables at and above the target load
def lookup_alone(case, keys, stash_fixed=False):
    """Each key alone, as both lanes of its beat, under its own latency bound.

    Lane 1 is a repeat, so only lane 0 goes to a bank and both leave together.
    Only lane 0 counts in the latency report. The pass starts after the
    build status beat, since a lookup taken while the build pass drains
    waits behind it.
    """
    case.wait_output()
    case.rewrite()
    for index, key in enumerate(keys):
        case.latency_limit(case.latency_bound(key, stash_fixed))
        case.send(dm.data_beat(key, key), last=index == len(keys) - 1, marks=MARK_SAMPLE)
        case.wait_output(2)


def crafted_chains(case):
    """Chains whose stash keys arrive after their rows are full, so each sits in the stash in every order.

    Bank 0 fills rows 100 to 105 with keys of home row 100, then its stash,
    then twelve late keys in rows 106 and 107. Bank 1 fills rows 30 to 34, so
    a miss of home row 30 reads five rows more. Bank 2 fills rows 200 to 205
    and three stash entries. In bank 3, nine keys of home row 60 and eight of
    each of rows 61 to 64 leave one key in row 65, so the last rows of the
    chain hold keys of several home rows.
    """
    rows = {0: 100, 1: 30, 2: 200}
    full_rows = {0: 6, 1: 5, 2: 6}
    first = [key for bank, row in rows.items() for key in case.keys(full_rows[bank] * dm.SLOTS, bank=bank, row=row)]
    first += case.keys(dm.SLOTS + 1, bank=3, row=60)
    first += [key for row in range(61, 65) for key in case.keys(dm.SLOTS, bank=3, row=row)]
    stashed = case.keys(dm.STASH_ENTRIES, bank=0, row=100) + case.keys(3, bank=2, row=200)
    late = case.keys(12, bank=0, row=100)
    misses = [key for bank, row in rows.items() for key in case.keys(4, bank=bank, row=row)]
    misses += [key for row in range(60, 66) for key in case.keys(2, bank=3, row=row)] + case.keys(8)

    case.window(0x2000_0000)
    case.order_reason = ("each chain of more than five full rows holds keys of one home row, and its stash keys "
                         "and late keys come after the rows are full, so any order gives the same stash and late count")
    case.build()
    case.edges(pairs_of(shuffled(case, first)), last=False)
    case.wait_idle()
    case.edges(pairs_of(stashed), last=False)
    case.wait_idle()
    case.edges(pairs_of(late))
    lookup_alone(case, shuffled(case, first + stashed + late + misses), stash_fixed=True)
    case.latency_report(crafted=True)


def random_load(case, base, load, hits, misses):
    """A table of random keys at this share of the 8,192 slots, and a fair draw of its keys and of misses.

    The chains fall as the hash puts them. Where a key met six full rows,
    the stash and late count depend on the order of inserts, so the bench
    leaves the late count of the window free.
    """
    keys = case.keys(round(load * dm.BANKS * dm.TABLE_KEYS))
    case.window(base)
    case.build()
    case.edges(pairs_of(keys))
    if not case.model.order_free():
        case.late_free = "a random table with six full rows in a row"
    drawn = case.rng.sample(keys, hits) + case.keys(misses)
    lookup_alone(case, shuffled(case, drawn))
    case.latency_report()


def case_latency():
    case = Case("latency", 2)
    case.power_on(4)
    crafted_chains(case)
    random_load(case, 0x2100_0000, 0.60, 400, 200)
    random_load(case, 0x2200_0000, 0.75, 500, 250)
    random_load(case, 0x2300_0000, 0.90, 600, 300)
    case.finish()
    return case


def full_window(case, base, distinct, extra_lookups=0, gap=0):
    """A window that is built and rewritten and checked in full."""
    keys = case.keys(distinct)
    case.window(base)
    case.build()
    edges = pairs_of(shuffled(case, keys + case.rng.choices(keys, k=distinct // 2)))
    case.edges(edges, gap=gap)
    case.rewrite()
    lookups = shuffled(case, keys + case.rng.choices(keys, k=extra_lookups))
    case.edges(pairs_of(lookups))
    case.wait_output()
    return keys


# Resets at their minimum lengths from drawn states
RESET_KINDS = ("reset", "isolation", "both")
START_STATES = ("build", "drain", "rewrite", "built", "window clear", "power sequence")
FIRST_ACCESSES = ("window start", "data beat", "build start", "rewrite start")
DRAWS_PER_STATE = 2
SWEEP_CYCLES = 16
QUIET_CYCLES = 16 + 4 + 256 + 64

# Edges held by a minimum reset of each kind, and edges from its release to the
# rise of pwr_dict_ready. The rise is the RTL's, measured in simulation, so these
# must be measured again when the power sequence changes, or the reset placed on
# it misses that edge without any check failing.
PULSE_EDGES = {"reset": RESET_MINIMUM, "isolation": ISOLATION_MINIMUM, "both": RESET_MINIMUM}
READY_AFTER_RELEASE = {"reset": 283, "isolation": 282, "both": 283}


def minimum_pulse(case, kind, offset=0):
    """One reset at its minimum length. With both, pwr_iso_en rises offset edges after rst_n falls."""
    if kind == "reset":
        case.pulse(reset=(0, RESET_MINIMUM))
    elif kind == "isolation":
        case.pulse(isolation=(0, ISOLATION_MINIMUM))
    else:
        case.pulse(reset=(max(0, -offset), RESET_MINIMUM), isolation=(max(0, offset), ISOLATION_MINIMUM))


def random_start(case, kind, start, go_on=True):
    """Traffic that takes the block to the named start state, then one reset of the given kind.

    The start is a point in a build pass, its drain, a rewrite pass with
    repeats, a built window, a window-start clear or the clear of an earlier
    power sequence. Output readiness, input gaps, output holds, the pass
    length and the idle cycles before the reset are drawn, so that requests
    sit at any stage of the block. With go_on the host may offer more beats
    of the pass during the reset. Returns the keys of the window.
    """
    rng = case.rng
    offset = rng.randrange(-1, 3)
    case.mode(rng.choice((100, 90, 60, 30)), rng.choice((0, 0, 25)), 4)
    keys = case.keys(rng.randrange(40, 300))
    edges = pairs_of(shuffled(case, keys + rng.choices(keys, k=len(keys) // 3)))
    if start == "power sequence":
        minimum_pulse(case, rng.choice(RESET_KINDS), rng.randrange(-1, 3))
        case.idle(rng.randrange(3, 300))
    elif start == "window clear":
        # Sometimes a second window start waits in the input slice behind the first one's clear
        case.window(rng.getrandbits(32))
        if rng.random() < 0.5:
            case.window(rng.getrandbits(32))
        case.idle(rng.randrange(0, 260))
    else:
        case.window(rng.getrandbits(32))
        case.build()
        if start == "build":
            case.edges(edges[:rng.randrange(1, len(edges))], last=False)
        else:
            case.edges(edges)
        if start == "rewrite":
            case.rewrite()
            hold = rng.choice((0, 0, 30, 120))
            if hold:
                case.hold_output(hold)
            case.edges(repeat_beats(case, keys, rng.randrange(10, 120), rng.random()), last=False)
        elif start == "built":
            case.wait_output(rng.randrange(0, 20))
        case.idle(rng.choice((0, rng.randrange(1, 24))))
    minimum_pulse(case, kind, offset)

    # The host may go on with the pass; those beats are discarded
    if go_on and start in ("build", "rewrite") and rng.random() < 0.5:
        case.edges(rng.sample(edges, min(len(edges), rng.randrange(1, 8))), last=rng.random() < 0.5)
    return keys


def first_access(case, access, keys):
    """An access in the first cycle after the reset ends, then a window checked in full.

    Pass starts and data beats before the window start arrive in the no-window
    state and must change nothing. The rewrite pass also looks up keys of the
    window before the reset, which must miss.
    """
    rng = case.rng
    case.mode(rng.choice((100, 80, 50)), 0, 0)
    case.wait_pulse()
    stale = rng.sample(keys, min(len(keys), 20))
    if access == "data beat":
        case.edges(pairs_of(stale[:4]), last=False)
    elif access == "build start":
        case.build()
        case.edges(pairs_of(stale[:6]))
    elif access == "rewrite start":
        case.rewrite()
        case.edges(pairs_of(stale[:6]))
    fresh = case.keys(rng.randrange(30, 160))
    case.window(rng.getrandbits(32))
    case.build()
    case.edges(pairs_of(shuffled(case, fresh + rng.choices(fresh, k=len(fresh) // 4))))
    case.rewrite()
    case.edges(pairs_of(shuffled(case, fresh + stale)))
    case.wait_output()
    return fresh


def reset_at_ready(case, kind):
    """A minimum reset, then another of its kind at the edge at which pwr_dict_ready first reads high.

    The output is always ready, so that no abort beat holds up the earlier
    sequence and ready rises at its measured edge.
    """
    case.mode(100, 0, 0)
    case.wait_output()
    minimum_pulse(case, kind)
    case.idle(PULSE_EDGES[kind] + READY_AFTER_RELEASE[kind])
    minimum_pulse(case, kind)


def sweep_trial(case, kind, rewrite_pass, offset, keys):
    """A window with one beat in flight, and a reset offset cycles after its handshake.

    The banks are idle when the beat goes in, so over the offsets the reset
    meets its two keys at every stage between the input and the output. The
    keys of the earlier window are looked up again and must miss.
    """
    fresh = case.keys(24)
    probe = case.keys(2)
    case.wait_pulse()
    case.window(case.rng.getrandbits(32))
    case.build()
    if rewrite_pass:
        case.edges(pairs_of(fresh))
        case.rewrite()
        case.edges(pairs_of(fresh + keys), last=False)
        case.wait_output()
        case.edges([(fresh[0], fresh[-1])], last=False)
    else:
        case.edges(pairs_of(fresh), last=False)
        case.wait_idle()
        case.edges([tuple(probe)], last=False)
    case.idle(offset)
    minimum_pulse(case, kind)
    return fresh + probe


# Resets: rst_n, pwr_iso_en and both at their minimum lengths, in mid-traffic
# and from drawn states, with an access in the first cycle after each
def case_resets():
    case = Case("resets", 3)
    case.power_on(1)

    # Reset in the build pass; the held beats arrive in no window and vanish
    keys = case.keys(500)
    case.window(0x0000_0100)
    case.build()
    edges = pairs_of(keys + case.rng.choices(keys, k=300))
    case.edges(edges[:200], last=False)
    case.pulse(reset=(0, 5))
    case.edges(edges[200:])
    case.rewrite()
    case.edges(pairs_of(keys[:100]))
    case.wait_output(40)

    full_window(case, 0x0001_0000, 400)

    # Reset at its minimum length while results are leaving
    keys = case.keys(300)
    case.window(0x0002_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    lookups = pairs_of(shuffled(case, keys + keys))
    case.edges(lookups[:150], last=False)
    case.pulse(reset=(0, 2))
    case.edges(lookups[150:])

    # Reset while the output is stalled with results in it
    keys = case.keys(200)
    case.window(0x0002_8000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(pairs_of(keys)[:60], last=False)
    case.hold_output(40)
    case.idle(20)
    case.pulse(reset=(0, 3))
    case.edges(pairs_of(keys)[60:])

    # A configuration packet in the first cycle after reset
    case.pulse(reset=(3, 2))
    case.wait_pulse()
    full_window(case, 0x0003_0000, 300)

    # Reset right after the build pass ends, and during a window-start clear
    keys = case.keys(200)
    case.window(0x0004_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.pulse(reset=(2, 3))
    case.wait_pulse()
    case.window(0x0005_0000)
    case.pulse(reset=(120, 2))
    case.wait_pulse()

    # Reset during the clear of the power sequence
    case.pulse(reset=(0, 4))
    case.idle(150)
    case.pulse(reset=(0, 2))
    full_window(case, 0x0006_0000, 350, extra_lookups=100)

    # A window start at the first edge of rst_n is discarded, so the data
    # beat and the passes after it find no window
    keys = full_window(case, 0x0007_0000, 120)
    case.mode(100, 0, 0)
    case.window_under_reset(0x0008_0000)
    case.edges(pairs_of(keys[:4]), last=False)
    case.rewrite()
    case.edges(pairs_of(keys[:10]))
    case.build()
    case.edges(pairs_of(keys[10:20]))
    case.wait_pulse()

    # Each reset at its minimum length from drawn states, with an access in
    # the first cycle after it ends
    trial = 0
    for _ in range(DRAWS_PER_STATE):
        for start in START_STATES:
            for kind in RESET_KINDS:
                keys = random_start(case, kind, start)
                first_access(case, FIRST_ACCESSES[trial % len(FIRST_ACCESSES)], keys)
                trial += 1

    # Each reset in mid-traffic with no beat offered until well after the
    # sequence, while no bank may have work
    for kind in RESET_KINDS:
        for start in ("build", "rewrite"):
            keys = random_start(case, kind, start, go_on=False)
            case.wait_pulse()
            case.idle(QUIET_CYCLES)
            first_access(case, "window start", keys)

    # Each reset in every cycle of one beat's path, in both passes
    keys = []
    for kind in RESET_KINDS:
        for rewrite_pass in (False, True):
            for offset in range(SWEEP_CYCLES):
                keys = sweep_trial(case, kind, rewrite_pass, offset, keys)
    keys = first_access(case, "window start", keys)

    # Each reset with its first edge at the rise of pwr_dict_ready after an
    # earlier reset of its kind
    for access, kind in zip(FIRST_ACCESSES, ("reset", "both", "isolation")):
        reset_at_ready(case, kind)
        keys = first_access(case, access, keys)

    # pwr_iso_en rising at the last edge at which the reset acts (no abort
    # beat), at the first edge after it and later (one beat each), for one
    # cycle and for twenty
    base = 0x0009_0000
    for length in (RESET_MINIMUM, RESET_MINIMUM + 1):
        for delay in range(length, length + 4):
            for cycles in (ISOLATION_MINIMUM, 20):
                case.pulse(reset=(0, length), isolation=(delay, cycles))
                case.wait_pulse()
                full_window(case, base, 40)
                base += 0x100
    case.finish()
    return case


# Abort beats owed together
GAPS = range(1, 25)
SATURATION_RISES = 260
DRAIN_RISES = 100


def double_isolation(case, gap):
    """pwr_iso_en high at one edge, low for gap edges, then high at one more."""
    case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)
    case.idle(gap + 1)
    case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)


def results_waiting(case, base, count, last, hold):
    """A window whose rewrite results wait, from the last rewrite beat on, at an output held for hold cycles."""
    keys = case.keys(count)
    case.window(base)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    beats = pairs_of(shuffled(case, keys))
    case.edges(beats[:-1], last=False)
    case.hold_output(hold)
    case.edges(beats[-1:], last=last)


def open_pass(case, base, rewrite_pass):
    keys = case.keys(16)
    case.window(base)
    case.build()
    if rewrite_pass:
        case.edges(pairs_of(keys))
        case.rewrite()
    case.edges(pairs_of(keys), last=False)


def isolation_gaps(case):
    """Two rises of pwr_iso_en 1 to 24 cycles apart, mid-pass and with no window, with the output held and free.

    Each rise owes its own abort beat. With the output held, the second rise
    meets the first one's beat still waiting.
    """
    for gap in GAPS:
        case.mode(100, 0, 0)
        results_waiting(case, 0x0020_0000 + gap, 16, False, gap + 40)
        case.idle(4)
        double_isolation(case, gap)
        case.wait_pulse()
        case.wait_output()

        open_pass(case, 0x0021_0000 + gap, gap % 2 == 0)
        double_isolation(case, gap)
        case.wait_pulse()
        case.wait_output()

        for hold in (gap + 20, 0):
            case.noop()
            if hold:
                case.hold_output(hold)
            double_isolation(case, gap)
            case.wait_pulse()
            case.wait_output()


def slice_sweep(case):
    """A sequence error in an open pass, with pwr_iso_en rising 0 to 5 cycles after it is offered.

    Either beat may stand for the other only while the packet is in the input
    slice, so with more than one beat accepted after it both abort beats come.
    """
    for delay in range(6):
        for followers in range(3):
            open_pass(case, 0x0024_0000 + 4 * delay + followers, (delay + followers) % 2 == 1)
            case.pulse(isolation=(delay, ISOLATION_MINIMUM), settle=False)
            case.configure(dm.BUILD_START)
            for _ in range(followers):
                case.noop()
            case.wait_pulse()
            case.wait_output()


# Isolation: pwr_iso_en alone, with rst_n, and the first access after each
def case_isolation():
    case = Case("isolation", 4)
    case.power_on(6)

    # Isolation mid-build; the host keeps offering beats
    keys = case.keys(500)
    case.window(0x0010_0000)
    case.build()
    edges = pairs_of(keys + case.rng.choices(keys, k=300))
    case.edges(edges[:250], last=False)
    case.pulse(isolation=(0, 30))
    case.edges(edges[250:])
    case.wait_output(40)

    # A one-cycle pulse while rewrite results are leaving
    keys = case.keys(300)
    case.window(0x0011_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    lookups = pairs_of(shuffled(case, keys + keys))
    case.edges(lookups[:120], last=False)
    case.pulse(isolation=(0, 1))
    case.edges(lookups[120:])
    case.wait_output(40)

    # Isolation in the ready state, then a window start as soon as it ends
    case.window(0x0012_0000)
    case.wait_idle()
    case.pulse(isolation=(0, 20))
    case.wait_pulse()
    full_window(case, 0x0013_0000, 300)

    # Both together, mid-build
    keys = case.keys(300)
    case.window(0x0014_0000)
    case.build()
    case.edges(pairs_of(keys[:200]), last=False)
    case.pulse(reset=(0, 4), isolation=(0, 4))
    case.wait_pulse()
    full_window(case, 0x0015_0000, 300)

    # Reset inside a long isolation, mid-rewrite
    keys = case.keys(300)
    case.window(0x0016_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(pairs_of(keys)[:80], last=False)
    case.pulse(reset=(25, 3), isolation=(0, 60))
    case.wait_pulse()
    full_window(case, 0x0017_0000, 250)

    # Isolation while the output is stalled with repeats waiting; the abort
    # beat waits for the output, and the repeat queue must be empty after it
    keys = case.keys(300)
    case.window(0x0018_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(repeat_beats(case, keys, 30, 0.7), last=False)
    case.hold_output(150)
    case.pulse(isolation=(4, 6))
    case.wait_pulse()
    case.idle(200)

    # Isolation in the cycle after a window start: the block ends with no window
    keys = case.keys(100)
    case.window(0x001B_0000)
    case.pulse(isolation=(0, 10))
    case.wait_pulse()
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(pairs_of(keys))
    case.wait_output(40)

    # A window start taken in the cycle in which isolation begins
    case.window_under_isolation(0x001B_8000, 8)
    case.wait_pulse()
    case.build()
    case.edges(pairs_of(keys[:40]))
    case.rewrite()
    case.edges(pairs_of(keys[:40]))
    case.wait_output(40)

    # The output stalls for longer than the whole sequence
    keys = case.keys(200)
    case.window(0x001C_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(pairs_of(keys)[:40], last=False)
    case.hold_output(450)
    case.pulse(isolation=(4, 6))
    case.wait_pulse()
    case.idle(500)

    # Isolation during the power-sequence clear and during a window-start clear
    case.pulse(isolation=(0, 3))
    case.idle(150)
    case.pulse(isolation=(0, 2))
    case.wait_pulse()
    case.window(0x0019_0000)
    case.pulse(isolation=(100, 5))
    case.wait_pulse()
    full_window(case, 0x001A_0000, 400, extra_lookups=100)

    # Two one-cycle pulses three edges apart while the last results of a
    # rewrite pass wait at a held output: two abort beats after them
    results_waiting(case, 0x001D_0000, 40, True, 48)
    case.idle(4)
    double_isolation(case, 2)
    case.wait_pulse()
    case.wait_output()

    # A sequence error in a rewrite pass whose results wait, then isolation
    # 20 cycles later. Two no-operation packets follow the error, so that it
    # has left the input slice before the rise.
    results_waiting(case, 0x001E_0000, 40, False, 60)
    case.build()
    case.noop()
    case.noop()
    case.idle(17)
    case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)
    case.wait_pulse()
    case.wait_output()

    # More rises than abort beats can wait, with a result beat held at the output
    results_waiting(case, 0x001F_0000, 40, True, 2 * SATURATION_RISES + 80)
    case.idle(4)
    for _ in range(SATURATION_RISES):
        case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)
        case.idle(2)
    case.wait_pulse()
    case.wait_output()

    # The same rises with the output register empty at the first: its beat
    # loads there and 255 more wait behind it (256 abort beats)
    case.hold_output(2 * SATURATION_RISES + 80)
    case.idle(4)
    for _ in range(SATURATION_RISES):
        case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)
        case.idle(2)
    case.wait_pulse()
    case.wait_output()

    # Rises that go on while the output takes the abort beats owed, so that
    # a new one arrives as an owed one leaves
    results_waiting(case, 0x0023_0000, 40, True, DRAIN_RISES)
    case.idle(4)
    for _ in range(DRAIN_RISES):
        case.pulse(isolation=(0, ISOLATION_MINIMUM), settle=False)
        case.idle(2)
    case.wait_pulse()
    case.wait_output()

    isolation_gaps(case)
    slice_sweep(case)
    full_window(case, 0x0022_0000, 200)
    case.finish()
    return case


# Overflow: every bank with exactly 2,056 keys, then with 2,057
# A dropped key reads all 256 rows; the margin allows for any probe pipeline
DROP_BUSY = 200


def fill_bank(case, bank):
    """Eight keys a row for every row, so no chain forms whatever the order."""
    return [case.key(bank=bank, row=row) for row in range(dm.ROWS) for _ in range(dm.SLOTS)]


def case_overflow():
    case = Case("overflow", 5)
    case.power_on(4)
    for base, extra in ((0x0000_0000, 0), (0xFFFF_F800, 1)):
        table = [key for bank in range(dm.BANKS) for key in fill_bank(case, bank)]
        # The stash keys come after a full table, so their local IDs run
        # from 2,048 to 2,055 in every bank
        stash = [case.key(bank=bank) for bank in range(dm.BANKS) for _ in range(dm.STASH_ENTRIES)]
        dropped = [case.key(bank=bank) for bank in range(dm.BANKS) for _ in range(extra)]
        case.window(base)
        case.order_reason = "the tables fill without chains before the stash keys and the dropped keys arrive"
        case.build()
        case.edges(pairs_of(shuffled(case, table)), last=False)
        case.wait_idle()
        case.edges(pairs_of(stash), last=not dropped)
        if dropped:
            case.wait_idle()
            case.edges(pairs_of(dropped), last=False)
            case.wait_idle(DROP_BUSY)
            # Each dropped key once more, now in the other lane
            case.edges(pairs_of(dropped[1:] + dropped[:1]))
            case.wait_idle(DROP_BUSY)
        case.rewrite()
        lookups = shuffled(case, table + stash + dropped * 2)
        case.edges(pairs_of(lookups))
        case.wait_output()

    # The overflow bits are cleared by the next window start
    full_window(case, 0x0000_4000, 200)
    case.finish()
    return case


# Duplicates of new keys and chains into rows with inserts in flight (R1)
def duplicate_bursts(case, bank, rows):
    """Beats that send keys to one bank twice, a few cycles apart, and into busy rows."""
    beats = []
    for row in rows:
        a, b, c, d = case.keys(4, bank=bank, row=row)
        beats += [(a, b), (b, a), (c, d), (d, c)]
        e, f = case.keys(2, bank=bank)
        filler = case.keys(3)
        beats += [(e, filler[0]), (filler[1], e), (f, filler[2]), (filler[0], f), (e, f)]
        # A key of the full row chains into the next row while that row takes an insert
        chain, next_row = case.key(bank=bank, row=row), case.key(bank=bank, row=(row + 1) % dm.ROWS)
        beats += [(chain, next_row), (next_row, chain)]
        chain2, next_row2 = case.key(bank=bank, row=row), case.key(bank=bank, row=(row + 1) % dm.ROWS)
        beats += [(next_row2, case.key()), (chain2, case.key()), (case.key(), chain2)]
    return beats


def tracker_storm(case, bank, rows):
    """Four new keys for each row, each sent three times a few places apart."""
    keys = [case.key(bank=bank, row=row) for row in rows for _ in range(4)]
    places = sorted((index * 3 + case.rng.randrange(9), key) for index, key in enumerate(keys) for _ in range(3))
    return pairs_of([key for _, key in places])


def cluster_storm(case, bank, first_row):
    """Five adjacent rows with three keys each, then six new keys a row, each twice.

    The rows fill up and keys chain into the next row while it takes its
    own inserts. The run of full rows stays at five, so no key reaches the
    stash in any order.
    """
    rows = range(first_row, first_row + 5)
    prefill = [case.key(bank=bank, row=row) for row in rows for _ in range(3)]
    fresh = [case.key(bank=bank, row=row) for row in rows for _ in range(6)]
    return prefill, pairs_of(shuffled(case, fresh + fresh))


def row_piles(case, bank, rows):
    """Six new keys for each row in a row, so most of them park, with copies of earlier ones."""
    beats = []
    for row in rows:
        keys = [case.key(bank=bank, row=row) for _ in range(6)]
        beats += pairs_of(keys)
        beats += [(keys[0], keys[3]), (keys[5], keys[1])]
    return beats


def double_repeats(keys):
    """Both lanes repeat the beat before, then one key in both lanes twice."""
    first, second = keys[0], keys[1]
    return [(first, second), (first, second), (first, second), (second, second), (second, second)]


def case_duplicates():
    case = Case("duplicates", 6)
    case.power_on(3)
    for base, gap_percent in ((0x4000_0000, 0), (0x5000_0000, 30)):
        case.mode(100, gap_percent, 3)
        rows = {bank: sorted(case.rng.sample(range(0, 192, 4), 12)) for bank in range(dm.BANKS)}
        storms = [cluster_storm(case, bank, 210 + 4 * bank) for bank in range(dm.BANKS)]
        prefill = []
        for bank, chosen in rows.items():
            for index, row in enumerate(chosen):
                prefill += [case.key(bank=bank, row=row) for _ in range(dm.SLOTS - index % 2)]
        avoid = {bank: {r + d for r in chosen for d in range(-2, 6)} | set(range(200, 256)) for bank, chosen in rows.items()}
        background = case.keys(300, avoid=avoid)
        prefill += [key for storm, _ in storms for key in storm]
        case.window(base)
        case.build()
        case.edges(pairs_of(shuffled(case, prefill + background)), last=False)
        case.wait_idle()
        bursts = []
        for bank, chosen in rows.items():
            bursts += duplicate_bursts(case, bank, chosen[:6])
        # Every key three times within a few beats, all in one bank, to fill the tracker
        for bank, chosen in rows.items():
            bursts += tracker_storm(case, bank, chosen[6:])
        for _, beats in storms:
            bursts += beats
        for bank in range(dm.BANKS):
            bursts += row_piles(case, bank, [236 + 3 * step for step in range(6)])
        # Twenty new keys for one row at once: a chain of three rows under the tracker
        crowd = case.keys(20, bank=1, row=(rows[1][-1] + 2) % dm.ROWS)
        bursts += pairs_of(crowd + crowd[::-1])
        case.edges(bursts)
        case.mode(100, 0, 0)
        case.rewrite()
        keys = list(case.windows[-1]["classes"])
        case.edges(pairs_of(shuffled(case, keys)))
        case.wait_output()
    case.finish()
    return case


# Tracker: every entry of every bank in use (R1)
def hit_pile(case, bank, row, other, phases):
    """Copies of the keys of one full row for the build pass, with new keys among them.

    A copy hits without a write, so one row's probes finish more slowly than
    the bank takes new ones, and they park one behind the other until every
    tracker entry is taken. Each phase gives a length, how often a new key
    (of the row, the next row or the other row) comes, and whether copies of
    the other row's keys are mixed in. New keys of the full row end the pile,
    so the last keys of the pass are parked inserts.
    """
    rng = case.rng
    full = case.keys(dm.SLOTS, bank=bank, row=row)
    near = case.keys(5, bank=bank, row=other)
    pile = []
    for length, new_every, mixed in phases:
        for index in range(length):
            if new_every and index % new_every == new_every - 1:
                pile.append(case.key(bank=bank, row=rng.choice([row, row + 1, other])))
            elif mixed and index % 3 == 1:
                pile.append(near[index % len(near)])
            else:
                pile.append(full[index % dm.SLOTS])
    pile += case.keys(3, bank=bank, row=row)
    return full + near, pile


def stash_pile(case, bank):
    """Piles of parked keys in a bank whose stash is full, in three batches.

    Keys of home row 10 fill rows 10 to 15 and the stash, and keys of home
    row 30 then fill rows 30 to 45 as late keys. Rows 16 and 46 hold eight
    keys of their own home row each, and rows 80 and 81 sixteen keys of home
    row 80, built first. Keys of home row 60 fill rows 60 to 64, and the
    first eight of them, sent alone, sit in row 60.

    The piles send copies of row 60's keys with sixteen new keys of home row
    60, which park and walk the five full rows. Eight of them land in row
    65, one row short of late, and eight in row 66 as late keys. Copies of
    the keys of rows 16 and 46 then keep those rows busy while sixteen new
    keys of home rows 10 and 30 each arrive along their chains. These park
    there, six and sixteen rows out, and land in the next two rows as late
    keys.
    """
    short_chain = case.keys(2 * dm.SLOTS, bank=bank, row=80)
    first_row = case.keys(dm.SLOTS, bank=bank, row=60)
    blockers = {row: case.keys(dm.SLOTS, bank=bank, row=row) for row in (16, 46)}
    first = first_row + short_chain + blockers[16] + blockers[46]
    stash_chain = case.keys(dm.STASH_ENTRIES + 6 * dm.SLOTS, bank=bank, row=10)
    stash_chain += case.keys(4 * dm.SLOTS, bank=bank, row=60)
    long_chain = case.keys(16 * dm.SLOTS, bank=bank, row=30)

    fresh = case.keys(2 * dm.SLOTS, bank=bank, row=60)
    pile = [first_row[index % dm.SLOTS] for index in range(50)]
    for index in range(80):
        pile.append(fresh.pop() if index % 2 and fresh else first_row[index % dm.SLOTS])
    pile += fresh

    # Each bank spaces its arrivals differently, so that they park in other entries
    every = 4 + bank % 3
    for row, home in ((16, 10), (46, 30)):
        arrivals = case.keys(2 * dm.SLOTS, bank=bank, row=home)
        pile += [blockers[row][index % dm.SLOTS] for index in range(30 + 7 * bank)]
        for index in range(every * len(arrivals)):
            pile.append(arrivals.pop() if index % every == every - 1 else blockers[row][index % dm.SLOTS])
    return first, stash_chain, long_chain, pile


def pair_pile(case, bank, blocks=10, row=20):
    """Piles of copies of one full row, each followed by pairs of new keys of a fresh row.

    The pile holds most tracker entries, so the first key of a pair takes
    whichever entry is the lowest free one, and the second key checks its row
    in the next cycle while the first is alone there and not yet written. It
    must park behind it. The pile and pair counts vary from block to block,
    which over four banks puts the first key in every entry from 0 to 22.
    Entry 23 cannot take part, because the second key needs a free entry too.
    """
    rng = case.rng
    full = case.keys(dm.SLOTS, bank=bank, row=row)
    rows = list(range(row + 10, dm.ROWS)) * 3
    rng.shuffle(rows)
    pile, copies = [], 0
    for _ in range(blocks):
        for _ in range(rng.choice([24, 48, 72])):
            copies += 1
            pile.append(full[copies % dm.SLOTS])
        for _ in range(rng.choice([8, 16])):
            pile += case.keys(2, bank=bank, row=rows.pop())
            for _ in range(rng.choice([1, 1, 2, 3])):
                copies += 1
                pile.append(full[copies % dm.SLOTS])
    return full, pile


def case_tracker():
    case = Case("tracker", 11)
    case.power_on(2)

    # Piles of build hits in one bank after the other, in two patterns
    plans = ([(60, 0, False), (60, 8, False), (60, 0, True), (20, 4, True)],
             [(70, 0, False), (50, 6, True), (40, 0, True), (30, 3, False)])
    base_rows, piles = [], []
    for plan, (row, other) in zip(plans, ((194, 200), (120, 126))):
        for bank in range(dm.BANKS):
            first, pile = hit_pile(case, bank, row, other, plan)
            base_rows += first
            piles += pairs_of(pile)
    case.window(0x0600_0A37)
    case.build()
    case.edges(pairs_of(base_rows), last=False)
    case.wait_idle()
    case.edges(piles)
    case.rewrite()
    case.edges(pairs_of(shuffled(case, list(case.windows[-1]["classes"]))))
    case.wait_output()

    # Piles in banks with a full stash, where a parked key that resumes its
    # chain with a wrong row count would change the late count
    batches, piles = [[], [], []], []
    for bank in range(dm.BANKS):
        *parts, pile = stash_pile(case, bank)
        for batch, part in zip(batches, parts):
            batch += part
        piles += pairs_of(pile)
    case.window(0x0700_05D1)
    case.order_reason = ("every chain that reaches the stash holds keys of one home row, and the batches fill "
                         "the stash from home row 10 alone, so any order fills the rows and the stash alike")
    case.build()
    for batch in batches:
        case.edges(pairs_of(shuffled(case, batch)), last=False)
        case.wait_idle()
    case.edges(piles)
    case.rewrite()
    case.edges(pairs_of(shuffled(case, list(case.windows[-1]["classes"]))))
    case.wait_output()

    # Pairs of new keys of one row, issued back to back beside a pile
    rows, piles = [], []
    for bank in range(dm.BANKS):
        full, pile = pair_pile(case, bank)
        rows += full
        piles += pairs_of(pile)
    case.window(0x0800_0C11)
    case.build()
    case.edges(pairs_of(rows), last=False)
    case.wait_idle()
    case.edges(piles)
    case.rewrite()
    case.edges(pairs_of(shuffled(case, list(case.windows[-1]["classes"]))))
    case.wait_output()
    case.finish()
    return case


# Two windows in one job, no power cut (R2)
def case_two_windows():
    case = Case("two_windows", 7)
    case.power_on(4)
    first = full_window(case, 0x0000_1000, 900, extra_lookups=200)

    # The second window reuses half of the first one's keys; the rest must miss
    kept = case.rng.sample(first, 450)
    fresh = case.keys(450) + [0, MASK64]
    keys = kept + fresh
    case.window(0xFFFF_FF00)
    case.build()
    case.edges(pairs_of(shuffled(case, keys + case.rng.choices(keys, k=300))))
    case.rewrite()
    gone = [key for key in first if key not in kept]
    case.edges(pairs_of(shuffled(case, keys + gone[:200])))
    case.wait_output()
    case.rewrite()
    case.edges(pairs_of(shuffled(case, keys)))
    case.wait_output()

    # A window started in the middle of a build pass, then a small one
    half = case.keys(300)
    case.window(0x0000_8000)
    case.build()
    case.edges(pairs_of(half), last=False)
    full_window(case, 0x7FFF_FFF0, 120)
    case.finish()
    return case


# Misses (R7): keys never inserted, late keys, rewrite in the ready state
def case_misses():
    case = Case("misses", 8)
    case.power_on(4)
    chain = (case.keys(206, bank=3, row=40) + case.keys(161, bank=1, row=100) + case.keys(100, bank=0, row=160)
             + case.keys(100, bank=2, row=200))
    band = {3: set(range(28, 80)), 1: set(range(88, 140)), 0: set(range(148, 184)), 2: set(range(188, 224))}
    keys = case.keys(400, avoid=band)
    case.window(0x0300_0000)
    case.order_reason = ("each chain holds keys of one home row, so any order stores 48, stashes 8 and "
                         "leaves the rest late: 150 in bank 3, 105 in bank 1 and 44 in banks 0 and 2")
    case.build()
    case.edges(pairs_of(shuffled(case, keys + chain)))
    case.rewrite()
    strangers = case.keys(150, avoid=band) + case.keys(10, bank=3, row=40) + [0, MASK64]
    lookups = shuffled(case, keys + chain + strangers)
    beats = pairs_of(lookups)
    beats += double_repeats(keys[:2]) + double_repeats(strangers[:2]) + double_repeats([keys[2], strangers[2]])
    # Repeated misses in each bank: the same key in both lanes, then in each lane again
    for bank in range(dm.BANKS):
        for stranger in [key for key in strangers if dm.bank_of(key) == bank][:2]:
            beats += [(stranger, stranger), (stranger, case.rng.choice(keys)), (case.rng.choice(keys), stranger),
                      (case.rng.choice(keys), stranger)]
    case.edges(beats)
    case.wait_output()

    # The same chains with every key inverted: the fold is unchanged, so each
    # stash entry now holds the complement of its earlier key
    inverted = [key ^ MASK64 for key in chain]
    case.used.update(inverted)
    case.window(0x0350_0000)
    case.order_reason = "the chains are those of the previous window with each key inverted"
    case.build()
    case.edges(pairs_of(inverted))
    case.rewrite()
    case.edges(pairs_of(shuffled(case, inverted + chain[:40])))
    case.wait_output()

    # A rewrite pass straight after the window start: every lookup misses.
    # With 560 misses the status count carries past its low byte twice.
    case.window(0x0400_0000)
    case.rewrite()
    case.edges(pairs_of(keys + strangers[:160]))
    case.wait_output()
    case.rewrite()
    case.edges(pairs_of(keys[100:160]))
    case.finish()
    return case


# Configuration mid-pass, sequence errors and discarded beats
def stale_result_repeats(case, base):
    """Rewrite repeats whose first copy's tag still stands in a bank's result register.

    Each pass restarts the tags at 0, and the result registers keep the last
    lookup's tag, key outcome and local ID. In bank b the pair of passes
    first leaves tag 0 in bank b+1 and tag 1 in bank b, then sends a miss of
    bank b as tag 0 with a twin and two repeats, then a hit of bank b in the
    same way. The repeats must wait for their own bank's result.
    """
    hits = [case.keys(6, bank=bank) for bank in range(4)]
    misses = [case.key(bank=bank) for bank in range(4)]
    case.window(base)
    case.build()
    case.edges(pairs_of([key for group in hits for key in group]))
    for bank in range(4):
        other = (bank + 1) % 4
        case.rewrite()
        case.edges([(hits[other][0], hits[bank][1])])
        for leader in (misses[bank], hits[bank][2]):
            case.rewrite()
            case.edges([(leader, leader), (leader, leader)])
    case.wait_output()


def deep_hit_repeats(case, base):
    """Repeats of keys that hit past their home row, with several first copies in flight.

    A repeat leaves with its first copy's global ID and miss bit, which come
    only from the last row that the first copy's lookup reads. Two new keys
    of two banks a beat, each sent again in the next beat, keep several first
    copies of all four banks waiting at once. A last pass sends each key in
    both lanes and again in lane 0 of the next beat, beside a key of another
    bank.
    """
    chains = [case.keys(20, bank=bank, row=40 + 16 * bank) for bank in range(4)]
    keys = [chains[index % 4][index // 4] for index in range(80)]
    case.window(base)
    case.build()
    case.edges(pairs_of(chains[0] + chains[1] + chains[2] + chains[3]))
    for hold in (0, 40):
        case.rewrite()
        if hold:
            case.hold_output(hold)
        beats = []
        for lane0, lane1 in pairs_of(shuffled(case, keys)):
            beats += [(lane0, lane1), (lane0, lane1)]
        case.edges(beats)
    case.rewrite()
    order = shuffled(case, keys)
    beats = []
    for index, key in enumerate(order):
        other = next(candidate for candidate in order[index + 1:] + order
                     if dm.bank_of(candidate) != dm.bank_of(key))
        beats += [(key, key), (key, other)]
    case.edges(beats)
    case.wait_output()


def drain_packets(case, base):
    """Each kind of configuration packet right after the last build beat, while the pass drains.

    The block holds the packet until the offsets are summed, and it then acts
    as in the built state: a no-operation packet does nothing, a window start
    begins a new window, a rewrite start opens the rewrite pass, and a build
    start is a sequence error (abort beat, no window).
    """
    for opcode in (dm.NO_OPERATION, dm.WINDOW_START, dm.REWRITE_START, dm.BUILD_START):
        keys = case.keys(300)
        case.window(base + opcode)
        case.build()
        case.edges(pairs_of(keys))
        case.configure(opcode, base=base + 0x10 + opcode, in_drain=True)
        if opcode == dm.NO_OPERATION:
            case.rewrite()
            case.edges(pairs_of(shuffled(case, keys)))
        elif opcode == dm.WINDOW_START:
            case.build()
            case.edges(pairs_of(keys[:100]))
            case.rewrite()
            case.edges(pairs_of(shuffled(case, keys)))
        elif opcode == dm.REWRITE_START:
            case.edges(pairs_of(shuffled(case, keys)))
        else:
            case.rewrite()
            case.edges(pairs_of(keys[:40]))
        case.wait_output(40)


def case_sequence():
    case = Case("sequence", 9)
    case.power_on(3)

    # Repeats whose first copy's tag is still in another bank's result register
    stale_result_repeats(case, 0x08F0_0000)
    deep_hit_repeats(case, 0x08F8_0000)

    # No-operation packets inside both passes, tlast on a configuration packet
    keys = case.keys(200)
    case.window(0x0900_0000)
    case.configure(dm.BUILD_START, last=True)
    edges = pairs_of(keys)
    case.edges(edges[:50], last=False)
    case.noop()
    case.edges(edges[50:])
    case.rewrite()
    case.edges(edges[:60], last=False)
    case.noop()
    case.edges(edges[60:])
    case.wait_output()
    case.rewrite()
    lookups = pairs_of(shuffled(case, keys))
    case.edges(lookups)
    last_key = lookups[-1][0]

    # A window start mid-build aborts; its first key equals the key before it
    partial = case.keys(120)
    case.window(0x0A00_0000)
    case.build()
    case.edges(pairs_of([last_key] + partial), last=False)
    fresh = case.keys(150)
    case.window(0x0B00_0000)
    case.build()
    case.edges(pairs_of([partial[-1]] + fresh))
    case.rewrite()
    case.edges(pairs_of(shuffled(case, [partial[-1]] + fresh + partial[:60])))
    case.wait_output()

    # Build start while building; the rest of the pass is discarded
    keys = case.keys(150)
    case.window(0x0C00_0000)
    case.build()
    case.edges(pairs_of(keys[:80]), last=False)
    case.build()
    case.edges(pairs_of(keys[80:]))
    case.build()
    case.edges(pairs_of(keys[:30]))
    case.rewrite()
    case.edges(pairs_of(keys[:40]))
    case.wait_output(40)

    # Rewrite start while building
    keys = case.keys(150)
    case.window(0x0D00_0000)
    case.build()
    case.edges(pairs_of(keys[:80]), last=False)
    case.rewrite()
    case.edges(pairs_of(keys[80:]))
    case.wait_output(40)

    # Rewrite start and build start inside a rewrite pass
    for second in (dm.REWRITE_START, dm.BUILD_START):
        keys = case.keys(150)
        case.window(0x0E00_0000)
        case.build()
        case.edges(pairs_of(keys))
        case.rewrite()
        case.edges(pairs_of(keys)[:50], last=False)
        case.configure(second)
        case.edges(pairs_of(keys)[50:])
        case.wait_output(40)

    # Build start in the built state is a sequence error; later packets are ignored
    keys = case.keys(100)
    case.window(0x0F00_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.wait_output()
    case.build()
    case.rewrite()
    case.edges(pairs_of(keys[:40]))
    case.wait_output(40)

    # The last build beat after a pause: offsets only count once it is in
    keys = case.keys(300)
    late_keys = [case.key(bank=0), case.key(bank=1)]
    case.window(0x1000_0000)
    case.build()
    edges = pairs_of(keys)
    case.edges(edges, last=False)
    case.wait_idle()
    case.idle(100)
    case.edges([tuple(late_keys)])
    case.rewrite()
    case.edges([tuple(late_keys)] + pairs_of(shuffled(case, keys)))
    case.wait_output()

    # A window start while bank 0 is backed up with inserts of one row
    crowd = [case.key(bank=0, row=row) for row in range(16, 80, 8) for _ in range(7)]
    case.window(0x1280_0000)
    case.build()
    case.edges(pairs_of(crowd), last=False)
    fresh = case.keys(100)
    case.window(0x12C0_0000)
    case.build()
    case.edges(pairs_of(fresh))
    case.rewrite()
    case.edges(pairs_of(shuffled(case, fresh + crowd)))
    case.wait_output()

    # A window start mid-rewrite with the output held
    keys = case.keys(200)
    case.window(0x12E0_0000)
    case.build()
    case.edges(pairs_of(keys))
    case.rewrite()
    case.edges(pairs_of(keys)[:70], last=False)
    case.hold_output(60)
    full_window(case, 0x12F0_0000, 120)

    # Two window starts back to back: the second base counts
    case.window(0x1300_0000)
    full_window(case, 0x1400_0000, 150)

    # Configuration packets that arrive while the build pass drains
    drain_packets(case, 0x1500_0000)

    # A rewrite pass in the ready state, then a build start in the built state
    case.window(0x1100_0000)
    case.rewrite()
    case.edges(pairs_of(keys[:30]))
    case.wait_output()
    case.build()
    full_window(case, 0x1200_0000, 200)
    case.finish()
    return case


# Output backpressure and input gaps
def bank_pair_stretches(case, base, beats=3072, length=64, new_share=0.8, noop_every=32):
    """A build to 60% load in stretches that load two banks at a time.

    Lane 0 goes to bank 0 and lane 1 to bank 1 for a stretch, then lane 0 to
    bank 2 and lane 1 to bank 3. Four keys in five are new, the rest are
    copies of earlier keys of the same bank. An insert holds the bank for
    two cycles, so the two loaded banks fall behind by about half a stretch
    and catch up during the next one. Only the bucket buffers keep the input
    at full rate meanwhile. A bucket buffer that stops storing brings the
    build rate from about 1.8 to about 1.4 IDs a cycle.

    Both passes carry the specification's rate floor and a no-operation
    packet after every noop_every beats. Such a packet must cost no more than
    its own beat, also while results are leaving.
    """
    rng = case.rng
    seen = {bank: [] for bank in range(dm.BANKS)}
    edges = []
    for stretch in range(beats // length):
        first = 2 * (stretch % 2)
        for _ in range(length):
            pair = []
            for bank in (first, first + 1):
                if seen[bank] and rng.random() >= new_share:
                    pair.append(rng.choice(seen[bank]))
                else:
                    seen[bank].append(case.key(bank=bank))
                    pair.append(seen[bank][-1])
            edges.append(tuple(pair))

    case.window(base)
    case.rate_floor(TARGET_IDS_PER_CYCLE)
    for start_pass in (case.build, case.rewrite):
        start_pass()
        for first in range(0, len(edges), noop_every):
            if first:
                case.noop()
            case.edges(edges[first:first + noop_every], last=first + noop_every >= len(edges),
                       marks={0: MARK_START} if first == 0 else None)
    case.wait_output()
    case.rate_floor(0)


def case_backpressure():
    case = Case("backpressure", 10)
    case.power_on(5)
    keys = case.keys(2000)
    bursts = [[case.key(bank=bank, row=row) for row in range(64, 128, 8) for _ in range(7)] for bank in range(dm.BANKS)]
    case.window(0x0B0B_0C6B)
    case.build()
    case.edges([pair for burst in bursts for pair in pairs_of(burst)], last=False)
    case.mode(50, 20, 5)
    edges = pairs_of(shuffled(case, keys + case.rng.choices(keys, k=1000)))
    case.edges(edges)
    keys += [key for burst in bursts for key in burst]
    case.mode(100, 0, 0)
    case.rewrite()
    case.edges([pair for burst in bursts for pair in pairs_of(burst)], last=False)
    case.mode(40, 10, 3)
    lookups = pairs_of(shuffled(case, keys + case.rng.choices(keys, k=600)))
    case.edges(lookups[:300], last=False)
    case.hold_output(300)
    case.edges(lookups[300:900], last=False)
    case.mode(90, 40, 8)
    case.edges(lookups[900:])
    case.wait_output()

    # A second rewrite pass full of repeats. Each stretch sets the output
    # ready rate, a hold at its start and how many beat groups repeat.
    stretches = [(25, 200, 0.5, 0), (50, 200, 0.5, 100), (75, 200, 0.5, 0), (10, 200, 0.6, 0), (35, 200, 0.8, 60)]
    stretches += [(20, 40, 0.5, 30), (50, 40, 0.9, 40), (30, 40, 0.4, 30), (60, 40, 0.7, 80), (15, 40, 0.6, 20),
                  (45, 40, 0.5, 30), (25, 40, 1.0, 30), (70, 40, 0.5, 120), (35, 40, 0.3, 30), (50, 40, 0.6, 50)] * 2
    case.rewrite()
    for ready, count, density, hold in stretches:
        case.mode(ready, 10, 3)
        if hold:
            case.hold_output(hold)
        case.edges(repeat_beats(case, keys, count, density), last=False)
    case.edges(pairs_of(case.rng.sample(keys, 10)))
    case.wait_output()
    case.mode(100, 0, 0)
    full_window(case, 0x0C0C_0000, 200)
    bank_pair_stretches(case, 0x0D0D_0000)
    case.finish()
    return case


CASES = [case_workload, case_latency, case_resets, case_isolation, case_overflow, case_duplicates,
         case_two_windows, case_misses, case_sequence, case_backpressure, case_tracker]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    options = parser.parse_args()
    folder = pathlib.Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        if options.names and make.__name__[5:] not in options.names:
            continue
        case = make()
        case.write(folder)
        print(case.summary())


if __name__ == "__main__":
    main()
