import argparse
import bisect
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

COLS = 4
TILE_ROWS = 3
TILE_COLS = 4
TILES = TILE_ROWS * TILE_COLS
LANES = TILES * COLS
ACT_N = 16
ACT_W = 8
GROUPS = ACT_N // 4
ENTRIES = 2 * GROUPS
VAL_W = 8
POS_W = 2
COLSUM_W = 19
PSUM_W = 20
CSW_W = 11 if COLS > 4 else 10
CHECKSUM_W = 22

SETS = 21
SET_W = 5
ROWS_W = 16
POS_SRAMS = -(-COLS * ENTRIES * POS_W // 64)
CSW_SRAM_COUNT = -(-ACT_N * CSW_W // 64)
SRAMS = COLS + POS_SRAMS + CSW_SRAM_COUNT
SRAM_SLOTS = 8
SRAM_WORDS = 256
SRAM_W = 64
FILL_PTR_W = 11
POS_SRAM = COLS
CSW_SRAMS = tuple(range(COLS + POS_SRAMS, SRAMS))
LOAD_GROUPS = 3
LOAD_W = 192
GROUP_SRAMS = ((0, 1) + tuple(range(COLS, COLS + POS_SRAMS)), tuple(range(2, COLS)), CSW_SRAMS)
LOAD_CYCLES = TILE_COLS * LOAD_GROUPS

DEPTH_T0 = 2
DEPTH_T2 = DEPTH_T0 + 2
DEPTH_OUT = 8
LOAD_DEPTH = 3
LOAD_DELAY = DEPTH_T2 - LOAD_DEPTH - 1

# a set's first slice waits 12 edges after its load starts, because the load's
# last group lands 14 edges after the start and positions are read right after T0
FIRST_SLICE_GAP = LOAD_CYCLES - 1 + LOAD_DEPTH - DEPTH_T0

# the first slice of a run waits for the last bank write of the first load
RUN_START_GAP = LOAD_CYCLES + LOAD_DEPTH

COLSUM_MAX = ENTRIES * 128 * 128
COLSUM_MIN = -ENTRIES * 128 * 127

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sge_pkg.sv"


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# slice function

@dataclass
class WeightSet:
    values: list
    positions: list
    checksum: list = field(default_factory=lambda: [0] * ACT_N)


def gather_index(j, p):
    return 4 * (j // 2) + p


def column_sums(weights, a):
    sums = []
    for c in range(COLS):
        total = 0
        for j in range(ENTRIES):
            total += weights.values[c][j] * a[gather_index(j, weights.positions[c][j])]
        assert fits(total, COLSUM_W)
        sums.append(total)
    return sums


def dense_matrix(weights):
    dense = [[0] * ACT_N for c in range(COLS)]
    for c in range(COLS):
        for j in range(ENTRIES):
            dense[c][gather_index(j, weights.positions[c][j])] += weights.values[c][j]
    return dense


def consistent_checksum(weights):
    dense = dense_matrix(weights)
    return [sum(dense[c][i] for c in range(COLS)) for i in range(ACT_N)]


def checksum(weights, a):
    z = sum(k * x for k, x in zip(weights.checksum, a))
    assert fits(z, CHECKSUM_W)
    return z


def tile_outputs(weights, a):
    sums = column_sums(weights, a)
    fault = to_signed(checksum(weights, a), CHECKSUM_W) != to_signed(sum(sums), CHECKSUM_W)
    return sums, fault


def engine_outputs(tile_weights, a, tile_en):
    flags = 0
    psum = 0
    for t in range(TILES):
        if not tile_en >> t & 1:
            continue
        sums, fault = tile_outputs(tile_weights[t], a)
        flags |= int(fault) << t
        for c, total in enumerate(sums):
            psum |= to_unsigned(total, PSUM_W) << (PSUM_W * (COLS * t + c))
    return flags, psum


def lane(psum, index):
    return to_signed(psum >> (PSUM_W * index), PSUM_W)


def slice_word(a):
    return sum(to_unsigned(x, ACT_W) << (ACT_W * i) for i, x in enumerate(a))


def slice_values(word):
    return [to_signed(word >> (ACT_W * i), ACT_W) for i in range(ACT_N)]


# weight memory map

def sram_row(s, t):
    return 12 * s + t


def encode_set(weights):
    words = [0] * SRAMS
    for c in range(COLS):
        for j in range(ENTRIES):
            words[c] |= to_unsigned(weights.values[c][j], VAL_W) << (8 * j)
            words[POS_SRAM] |= weights.positions[c][j] << (16 * c + 2 * j)
    wide = 0
    for i, k in enumerate(weights.checksum):
        assert fits(k, CSW_W)
        wide |= to_unsigned(k, CSW_W) << (CSW_W * i)
    for n, index in enumerate(CSW_SRAMS):
        words[index] = (wide >> (SRAM_W * n)) & ((1 << SRAM_W) - 1)
    return words


def decode_set(words):
    values = [[to_signed(words[c] >> (8 * j), VAL_W) for j in range(ENTRIES)] for c in range(COLS)]
    positions = [[(words[POS_SRAM] >> (16 * c + 2 * j)) & 3 for j in range(ENTRIES)] for c in range(COLS)]
    wide = sum(words[index] << (SRAM_W * n) for n, index in enumerate(CSW_SRAMS))
    weights = [to_signed(wide >> (CSW_W * i), CSW_W) for i in range(ACT_N)]
    return WeightSet(values, positions, weights)


def fill_address(ptr):
    return ptr & 7, (ptr >> 3) & 0xFF


def fill_pointer(sram, row):
    return (row << 3) | sram


class Memory:
    def __init__(self):
        self.words = {}

    def write(self, ptr, data):
        sram, row = fill_address(ptr)
        if sram < SRAMS:
            self.words[(sram, row)] = data & ((1 << SRAM_W) - 1)

    def read(self, sram, row):
        return self.words.get((sram, row), 0)

    def store_set(self, s, t, weights):
        for sram, word in enumerate(encode_set(weights)):
            self.words[(sram, sram_row(s, t))] = word

    def weight_set(self, s, t):
        return decode_set([self.read(sram, sram_row(s, t)) for sram in range(SRAMS)])

    def beats(self, sets):
        rows = [sram_row(s, t) for s in sets for t in range(TILES)]
        # every pointer of a row is streamed, so that the bench can rely on the pointer's increment; a
        # slot above the last SRAM takes a zero word, which the engine drops
        return [(fill_pointer(sram, row), self.read(sram, row)) for row in rows for sram in range(SRAM_SLOTS)]


# load schedule

def load_tile(k, r):
    return TILE_COLS * r + k // 3


def load_group(k, r):
    return (k + r) % 3


def group_row(s, g, k):
    return sram_row(s, 4 * ((g - k) % 3) + k // 3)


def load_schedule(s, tile_en):
    cycles = []
    for k in range(LOAD_CYCLES):
        beats = []
        for r in range(TILE_ROWS):
            t = load_tile(k, r)
            g = load_group(k, r)
            beats.append({"row": r, "tile": t, "group": g, "sram_row": sram_row(s, t),
                          "enabled": bool(tile_en >> t & 1)})
        cycles.append(beats)
    return cycles


def sram_reads(s, tile_en):
    reads = []
    for beats in load_schedule(s, tile_en):
        cycle = [None] * SRAMS
        for beat in beats:
            if beat["enabled"]:
                for sram in GROUP_SRAMS[beat["group"]]:
                    cycle[sram] = beat["sram_row"]
        reads.append(cycle)
    return reads


def load_bus(memory, s, t, g):
    words = [memory.read(sram, sram_row(s, t)) for sram in GROUP_SRAMS[g]]
    return sum(word << (SRAM_W * n) for n, word in enumerate(words))


def load_writes(start, s, bank, tile_en):
    writes = []
    for k, beats in enumerate(load_schedule(s, tile_en)):
        for beat in beats:
            if beat["enabled"]:
                writes.append((start + k + LOAD_DEPTH, beat["tile"], bank, beat["group"], s))
    return writes


# configuration and sets

@dataclass
class Config:
    set_first: int = 0
    set_last: int = 0
    rows_per_set: int = 16
    tile_en: int = 0xFFF

    def sets(self):
        return list(range(self.set_first, self.set_last + 1))


def config_valid(config):
    first = config.set_first & ((1 << SET_W) - 1)
    last = config.set_last & ((1 << SET_W) - 1)
    rows = config.rows_per_set & ((1 << ROWS_W) - 1)
    return first <= last and last < SETS and first < SETS and rows != 0


def slice_set(config, i):
    sets = config.sets()
    return sets[(i // config.rows_per_set) % len(sets)]


def slice_bank(config, i):
    if config.set_first == config.set_last:
        return 0
    return (i // config.rows_per_set) % 2


def output_edge(accept_edge):
    return accept_edge + DEPTH_OUT


def fill_seen(accept_edge, load_start):
    return accept_edge <= load_start - 1


def expected_outputs(config, memory, activations):
    results = []
    for i, a in enumerate(activations):
        s = slice_set(config, i)
        tile_weights = [memory.weight_set(s, t) for t in range(TILES)]
        results.append(engine_outputs(tile_weights, a, config.tile_en))
    return results


# run sequencer

@dataclass
class Trace:
    start: int
    end: int = 0
    act_ready: dict = field(default_factory=dict)
    wfill_ready: dict = field(default_factory=dict)
    slices: list = field(default_factory=list)
    loads: list = field(default_factory=list)
    beats: list = field(default_factory=list)


def sequence(config, start, slices, offer=None, beats=(), stop=None, limit=100000):
    sets = config.sets()
    several = len(sets) > 1
    trace = Trace(start)
    first_load = start + 1
    trace.loads.append((first_load, sets[0], 0))
    set_index = 0
    bank = 0
    rows = 0
    set_load = first_load
    set_gap = RUN_START_GAP
    buffer = None
    running = True
    ready = False
    fill_ready = True
    taken = 0
    edge = start - 1

    while edge < start + limit:
        edge += 1
        trace.act_ready[edge] = ready
        trace.wfill_ready[edge] = fill_ready

        # acceptance and load start
        accept = ready and len(trace.slices) < slices and (offer is None or offer(edge))
        if accept and rows == 0 and several:
            trace.loads.append((edge + LOAD_DELAY, sets[(set_index + 1) % len(sets)], 1 - bank))
        launch = any(L <= edge < L + LOAD_CYCLES for L, s, b in trace.loads)

        # fill beat and buffer
        if buffer is not None and not launch:
            trace.beats.append((buffer, edge))
            buffer = None
        if fill_ready and taken < len(beats) and beats[taken] <= edge:
            if launch:
                buffer = edge
            else:
                trace.beats.append((edge, edge))
            taken += 1

        # row count, set and bank
        if accept:
            trace.slices.append((edge, sets[set_index], bank))
            rows += 1
            if rows == config.rows_per_set:
                rows = 0
                if several:
                    set_index = (set_index + 1) % len(sets)
                    bank ^= 1
                    set_load = trace.loads[-1][0]
                    set_gap = FIRST_SLICE_GAP
        if edge == stop:
            running = False

        # registered readies
        loaded = edge + 1 >= set_load + set_gap
        ready = running and (rows != 0 or (loaded and not (several and buffer is not None)))
        fill_ready = buffer is None

        done = len(trace.slices) == slices or not running
        quiet = edge >= trace.loads[-1][0] + LOAD_CYCLES + LOAD_DEPTH and buffer is None and taken == len(beats)
        if done and quiet:
            break

    trace.end = edge
    return trace


def trace_writes(config, trace):
    writes = []
    for L, s, bank in trace.loads:
        writes += load_writes(L, s, bank, config.tile_en)
    return writes


def read_edge(accept_edge, group):
    return accept_edge + DEPTH_T0 + (0 if group == 0 else 1)


def trace_problems(config, trace):
    problems = []
    writes = trace_writes(config, trace)

    # load windows and first slices
    starts = [L for L, s, b in trace.loads]
    for previous, current in zip(starts, starts[1:]):
        if current < previous + LOAD_CYCLES:
            problems.append(f"load at {current} overlaps load at {previous}")
    for i, (n, s, bank) in enumerate(trace.slices):
        if i % config.rows_per_set == 0 and (i == 0 or len(config.sets()) > 1):
            L = max(start for start, owner, b in trace.loads if b == bank and owner == s and start <= n)
            if n < L + FIRST_SLICE_GAP:
                problems.append(f"first slice of set {s} at {n}, load at {L}")

    # bank contents seen by every slice
    history = {}
    for e, t, bank, g, s in sorted(writes):
        history.setdefault((t, bank, g), []).append((e, s))
    for n, s, bank in trace.slices:
        for t in range(TILES):
            if not config.tile_en >> t & 1:
                continue
            for g in range(LOAD_GROUPS):
                entries = history.get((t, bank, g), [])
                index = bisect.bisect_right([e for e, owner in entries], read_edge(n, g)) - 1
                if index < 0 or entries[index][1] != s:
                    problems.append(f"slice at {n} (set {s}) reads tile {t} group {g} of another set")

    # reuse only after the last old reader's T2 edge
    for L, s, bank in trace.loads:
        old = [n for n, owner, b in trace.slices if b == bank and n < L]
        first_write = min((e for e, t, b, g, owner in writes if b == bank and e >= L + LOAD_DEPTH), default=None)
        if old and first_write is not None and first_write < max(old) + DEPTH_T2:
            problems.append(f"load at {L} writes bank {bank} at {first_write}, last reader at {max(old)}")

    # fill against load
    for f, captured in trace.beats:
        if any(L <= captured < L + LOAD_CYCLES for L in starts):
            problems.append(f"beat accepted at {f} meets a load address at {captured}")
        for L in starts:
            written = captured + 1
            if fill_seen(f, L) and written > L:
                problems.append(f"beat accepted at {f} is written at {written}, after load {L} starts")
            if not fill_seen(f, L) and written <= L + LOAD_CYCLES:
                problems.append(f"beat accepted at {f} is written at {written}, inside load {L}")
    return problems


def tile_rule_hits(config, trace):
    hits = []
    by_edge = {n: (s, bank) for n, s, bank in trace.slices}
    load_start = {}
    for L, s, bank in trace.loads:
        for e in range(L + LOAD_DEPTH, L + LOAD_DEPTH + LOAD_CYCLES):
            load_start[(e, bank)] = (L, s)
    for e, t, bank, g, s in trace_writes(config, trace):
        for stage, n in (("T0", e - DEPTH_T0), ("T1", e - DEPTH_T0 - 1)):
            if n in by_edge and by_edge[n][1] == bank:
                same = by_edge[n][0] == s and n >= load_start[(e, bank)][0]
                hits.append((e, t, bank, stage, n, same))
    return hits


# package constants

def package_constants(path):
    names = {}
    text = Path(path).read_text()
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\((.+?)\)\s*\?\s*(\w+)\s*:\s*(\w+)", r"(\2 if \1 else \3)", expression)
        expression = expression.replace("$clog2", "clog2").replace("/", "//")
        try:
            names[name] = eval(expression, {"clog2": lambda x: (x - 1).bit_length()}, dict(names))
        except (NameError, SyntaxError):
            pass
    return names


# model self-check

def random_weights(rng, duplicates=0.0):
    while True:
        values = [[rng.randint(-128, 127) for j in range(ENTRIES)] for c in range(COLS)]
        positions = []
        for c in range(COLS):
            column = []
            for g in range(GROUPS):
                if rng.random() < duplicates:
                    column += [rng.randrange(4)] * 2
                else:
                    column += rng.sample(range(4), 2)
            positions.append(column)
        weights = WeightSet(values, positions)
        weights.checksum = consistent_checksum(weights)
        if all(fits(k, CSW_W) for k in weights.checksum):
            return weights


def random_slice(rng):
    return [rng.randint(-128, 127) for i in range(ACT_N)]


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, name, condition, detail=""):
        if condition:
            print(f"ok    {name}")
        else:
            self.failures += 1
            print(f"FAIL  {name} {detail}".rstrip())


def run_check(package):
    rng = random.Random(7)
    check = Checker()

    # package constants
    try:
        constants = package_constants(package)
    except OSError as error:
        constants = {}
        print(error)
    expected = {"COLS": COLS, "TILES": TILES, "LANES": LANES, "ACT_N": ACT_N, "COLSUM_W": COLSUM_W,
                "PSUM_W": PSUM_W, "CSW_W": CSW_W, "CHECKSUM_W": CHECKSUM_W, "SETS": SETS, "SRAMS": SRAMS,
                "SRAM_WORDS": SRAM_WORDS, "SRAM_W": SRAM_W, "FILL_PTR_W": FILL_PTR_W, "LOAD_W": LOAD_W,
                "LOAD_CYCLES": LOAD_CYCLES, "DEPTH_T0": DEPTH_T0, "DEPTH_T2": DEPTH_T2,
                "DEPTH_OUT": DEPTH_OUT, "LOAD_DEPTH": LOAD_DEPTH, "LOAD_DELAY": LOAD_DELAY}
    wrong = {name: constants.get(name) for name, value in expected.items() if constants.get(name) != value}
    check.expect("package constants match the model", not wrong, str(wrong))
    check.expect("load delay D is 0", LOAD_DELAY == 0)

    # memory map and fill
    trips = all(decode_set(encode_set(w)) == w for w in (random_weights(rng, 0.3) for n in range(300)))
    check.expect("weight sets survive encode and decode", trips)
    probe = WeightSet([[0] * ENTRIES for c in range(COLS)], [[0] * ENTRIES for c in range(COLS)])
    probe.values[2][5] = -1
    probe.positions[3][7] = 3
    probe.checksum[6] = -1
    probe.checksum[15] = 1
    words = encode_set(probe)
    layout = (words[2] == 0xFF << 40 and words[4] == 3 << 62 and words[5] == 0xF << 60
              and words[6] == 0x3F and words[7] == 1 << 22 and words[0] == words[1] == words[3] == 0)
    check.expect("bit layout of values, positions and checksum weights", layout, str([hex(w) for w in words]))
    memory = Memory()
    stored = {(s, t): random_weights(rng) for s in (0, 20) for t in range(TILES)}
    source = Memory()
    for (s, t), w in stored.items():
        source.store_set(s, t, w)
    beats = source.beats([0, 20])
    for ptr, data in beats:
        memory.write(ptr, data)
    check.expect("fill beats rebuild sets 0 and 20",
                 all(memory.weight_set(s, t) == w for (s, t), w in stored.items()) and len(beats) == 2 * 96)
    check.expect("fill pointer maps to SRAM ptr[2:0] and row ptr[10:3]",
                 fill_address(0x7FD) == (5, 0xFF) and fill_address(96 * 20 + 95) == (7, 251))

    # checksum and faults
    quiet = True
    for n in range(2000):
        weights = random_weights(rng, 0.25)
        if tile_outputs(weights, random_slice(rng))[1]:
            quiet = False
    check.expect("consistent checksum weights never fault", quiet)
    caught = True
    for n in range(2000):
        weights = random_weights(rng, 0.25)
        i = rng.randrange(ACT_N)
        while True:
            changed = rng.randint(-512, 511)
            if changed != weights.checksum[i]:
                break
        weights.checksum[i] = changed
        a = random_slice(rng)
        a[i] = rng.choice([x for x in range(-128, 128) if x])
        caught &= tile_outputs(weights, a)[1]
        a[i] = 0
        caught &= not tile_outputs(weights, a)[1]
    check.expect("a changed checksum weight faults exactly when its activation is nonzero", caught)
    twin = WeightSet([[3, 4] + [0] * 6] + [[0] * ENTRIES] * 3, [[2, 2] + [0] * 6] + [[0] * ENTRIES] * 3)
    check.expect("a duplicated position adds both values", consistent_checksum(twin)[2] == 7)

    # sum extremes
    spread = [[0, 1], [2, 3], [0, 1], [2, 3]]
    low = WeightSet([[-128] * ENTRIES for c in range(COLS)], [spread[c] * GROUPS for c in range(COLS)])
    low.checksum = consistent_checksum(low)
    top_sums, top_fault = tile_outputs(low, [-128] * ACT_N)
    bottom_sums, bottom_fault = tile_outputs(low, [127] * ACT_N)
    flags, psum = engine_outputs([low] * TILES, [127] * ACT_N, 0xFFF)
    check.expect("column sums reach the 19-bit extremes",
                 top_sums == [COLSUM_MAX] * COLS and bottom_sums == [COLSUM_MIN] * COLS
                 and not top_fault and not bottom_fault and COLSUM_MAX == 1 << 17
                 and not fits(COLSUM_MAX, COLSUM_W - 1) and min(low.checksum) == -256)
    check.expect("lanes are sign-extended to 20 bits",
                 flags == 0 and lane(psum, 47) == COLSUM_MIN and (psum >> 940) == to_unsigned(COLSUM_MIN, 20))

    # load schedule
    schedule_ok = True
    for tile_en in [0xFFF, 0x4A1, 0x001, 0x800] + [rng.randrange(1 << TILES) for n in range(50)]:
        s = rng.randrange(SETS)
        reads = sram_reads(s, tile_en)
        enabled = sorted(sram_row(s, t) for t in range(TILES) if tile_en >> t & 1)
        for sram in range(SRAMS):
            schedule_ok &= sorted(c[sram] for c in reads if c[sram] is not None) == enabled
        for k, beats in enumerate(load_schedule(s, tile_en)):
            schedule_ok &= sorted(b["group"] for b in beats) == [0, 1, 2]
            schedule_ok &= sorted(b["row"] for b in beats) == [0, 1, 2]
            for b in beats:
                schedule_ok &= group_row(s, b["group"], k) == b["sram_row"]
        writes = load_writes(100, s, 1, tile_en)
        for t in range(TILES):
            edges = sorted(e for e, tile, b, g, owner in writes if tile == t)
            column = t % TILE_COLS
            wanted = list(range(103 + 3 * column, 106 + 3 * column)) if tile_en >> t & 1 else []
            schedule_ok &= edges == wanted
    check.expect("each enabled tile's row read once per SRAM, one group per row and cycle", schedule_ok)

    # sequencer at full rate
    for rows in (12, 16):
        config = Config(0, 3, rows, 0xFFF)
        trace = sequence(config, 10, 8 * rows)
        edges = [n for n, s, b in trace.slices]
        problems = trace_problems(config, trace)
        full = edges == list(range(10 + 1 + RUN_START_GAP, 10 + 1 + RUN_START_GAP + 8 * rows))
        check.expect(f"D = 0 keeps bank reuse legal at full rate, {rows} rows per set",
                     full and not problems, str(problems[:3]))
    hits = tile_rule_hits(Config(0, 3, 12, 0xFFF), sequence(Config(0, 3, 12, 0xFFF), 10, 96))
    check.expect("no old-set slice meets a bank write in T0 or T1", not [h for h in hits if not h[5]])

    # sequencer under fill traffic
    sequencer_ok = True
    details = []
    for trial in range(300):
        first = rng.randrange(SETS)
        config = Config(first, rng.randrange(first, min(SETS, first + 4)), rng.choice([1, 2, 5, 11, 12, 13, 16]),
                        rng.randrange(1, 1 << TILES))
        beats = sorted(rng.sample(range(10, 200), rng.randrange(0, 60)))
        offer = (lambda e: True) if trial % 2 else (lambda e, r=random.Random(trial): r.random() < 0.8)
        trace = sequence(config, 10, rng.randrange(1, 80), offer, beats)
        problems = trace_problems(config, trace)
        if problems:
            sequencer_ok = False
            details.append((config, problems[:2]))
        if [n for n, s, b in trace.slices] and trace.slices[0][0] < trace.loads[0][0] + RUN_START_GAP:
            sequencer_ok = False
        for i, (n, s, b) in enumerate(trace.slices):
            sequencer_ok &= s == slice_set(config, i) and b == slice_bank(config, i)
    check.expect("sets, banks and fill beats follow the load rules under random traffic", sequencer_ok,
                 str(details[:1]))

    # fill waiting at a set boundary
    config = Config(0, 3, 12, 0xFFF)
    base = sequence(config, 10, 48)
    second = base.loads[1][0]
    waiting = sequence(config, 10, 48, beats=[second + LOAD_CYCLES - 1])
    lost = waiting.slices[-1][0] - base.slices[-1][0]
    check.expect("a beat at a load's last address edge costs one cycle at 12 rows per set",
                 lost == 1 and not trace_problems(config, waiting))
    config = Config(0, 3, 16, 0xFFF)
    base = sequence(config, 10, 64)
    waiting = sequence(config, 10, 64, beats=[L + LOAD_CYCLES - 1 for L, s, b in base.loads[1:]])
    check.expect("the same beats cost nothing at 16 rows per set after the first load",
                 waiting.slices == base.slices and not trace_problems(config, waiting))
    L = base.loads[2][0]
    before = sequence(config, 10, 40, beats=[L - 1, L])
    seen = [fill_seen(f, L) for f, captured in before.beats]
    check.expect("a beat one edge before a load is seen and one at its start is not",
                 before.loads == base.loads[:len(before.loads)] and seen == [True, False]
                 and before.beats == [(L - 1, L - 1), (L, L + LOAD_CYCLES)])

    # start, one set and stop
    plain = sequence(Config(4, 4, 3, 0xFFF), 10, 20)
    held = sequence(Config(4, 4, 3, 0xFFF), 10, 20, beats=[10])
    check.expect("first load at S+1, first slice 15 edges later, a beat at S seen by it",
                 plain.loads == [(11, 4, 0)] and plain.slices[0][0] == 26 and held.loads[0][0] == 11
                 and held.beats == [(10, 10)] and fill_seen(10, 11)
                 and all(b == 0 and s == 4 for n, s, b in held.slices))
    short = sequence(Config(2, 4, 5, 0xFFF), 10, 30)
    gaps = [n for (n, s, b), (m, t, c) in zip(short.slices, short.slices[1:]) if m - n > 1]
    check.expect("short sets wait for their load", len(gaps) == 5 and not trace_problems(Config(2, 4, 5), short))
    stopped = sequence(Config(0, 1, 16, 0xFFF), 10, 100, stop=40)
    check.expect("a stop at edge P still takes a slice at P", stopped.slices[-1][0] == 40 and not stopped.act_ready[41])

    # configuration and latency
    valid = [config_valid(Config(*c)) for c in [(0, 20, 1), (3, 3, 16), (18, 2, 16), (0, 21, 16), (21, 21, 16),
                                                (0, 0, 0), (0, 0, 0x10000)]]
    check.expect("run start rules for set range and rows per set", valid == [True, True] + [False] * 5)
    check.expect("latency is 8 edges", output_edge(100) == 108 and DEPTH_OUT == 8)

    return check.failures


# trace listing

def print_trace(config, slices, beats):
    trace = sequence(config, 0, slices, beats=beats)
    events = {}
    for L, s, bank in trace.loads:
        events.setdefault(L, []).append(f"load set {s} bank {bank}")
    for n, s, bank in trace.slices:
        events.setdefault(n, []).append(f"slice set {s} bank {bank}")
    for f, captured in trace.beats:
        events.setdefault(f, []).append("beat accepted")
        events.setdefault(captured + 1, []).append(f"beat from {f} written")
    for e in range(1, trace.end + 1):
        ready = int(trace.act_ready.get(e, False))
        print(f"{e:5d}  act_ready {ready}  wfill_ready {int(trace.wfill_ready.get(e, False))}  "
              + ", ".join(events.get(e, [])))
    for problem in trace_problems(config, trace):
        print("problem:", problem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--package", default=str(PACKAGE))
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--sets", type=int, nargs=2, default=[0, 1], metavar=("FIRST", "LAST"))
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--tiles", type=lambda x: int(x, 0), default=0xFFF)
    parser.add_argument("--slices", type=int, default=40)
    parser.add_argument("--beats", type=lambda x: [int(e) for e in x.split(",") if e], default=[])
    args = parser.parse_args()

    if args.check:
        failures = run_check(args.package)
        print("self-check", "passed" if not failures else f"failed ({failures})")
        return 1 if failures else 0
    if args.trace:
        print_trace(Config(args.sets[0], args.sets[1], args.rows, args.tiles), args.slices, sorted(args.beats))
        return 0
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
