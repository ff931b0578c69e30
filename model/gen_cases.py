import argparse
import random
from dataclasses import dataclass
from pathlib import Path

from sge_model import (ACT_N, COLS, COLSUM_MAX, COLSUM_MIN, CSW_W, ENTRIES, GROUPS, LANES, PSUM_W, TILES, Config,
                       Memory, WeightSet, config_valid, consistent_checksum, expected_outputs, fits, lane,
                       random_weights, slice_set, slice_word, to_signed, to_unsigned)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    config: Config
    memory: Memory
    activations: list


def fill_sets(rng, sets, make=None):
    memory = Memory()
    for s in sets:
        for t in range(TILES):
            memory.store_set(s, t, make(rng, s, t) if make else random_weights(rng))
    return memory


def random_slices(rng, count):
    return [[rng.randint(-128, 127) for i in range(ACT_N)] for n in range(count)]


def with_checksum(values, positions):
    weights = WeightSet(values, positions)
    weights.checksum = consistent_checksum(weights)
    assert all(fits(k, CSW_W) for k in weights.checksum)
    return weights


# full-size traffic

def workload():
    rng = random.Random(1)
    config = Config(0, 3, 16, 0xFFF)
    return Case("workload", config, fill_sets(rng, config.sets()), random_slices(rng, 256))


def four_tiles(base):
    config = Config(0, 3, 16, (1 << 0) | (1 << 5) | (1 << 7) | (1 << 10))
    return Case("four_tiles", config, base.memory, base.activations)


def idle(base):
    return Case("idle", base.config, base.memory, [])


# checksum faults

def flip(weights, i, mask):
    weights.checksum[i] = to_signed(to_unsigned(weights.checksum[i], CSW_W) ^ mask, CSW_W)


def cancelling_weights(rng):
    values = []
    positions = []
    for c in range(0, COLS - 1, 2):
        column = [rng.randint(-127, 127) for j in range(ENTRIES)]
        places = [p for g in range(GROUPS) for p in rng.sample(range(4), 2)]
        values += [column, [-v for v in column]]
        positions += [places, list(places)]
    if COLS % 2:
        values.append([0] * ENTRIES)
        positions.append([p for g in range(GROUPS) for p in rng.sample(range(4), 2)])
    return with_checksum(values, positions)


def faults():
    rng = random.Random(4)
    config = Config(4, 6, 16, 0xFFF & ~(1 << 9))

    def make(rng, s, t):
        return cancelling_weights(rng) if (s, t) == (5, 10) else random_weights(rng)

    memory = fill_sets(rng, config.sets(), make)

    # wrong checksum weights by set and tile
    changes = {}
    weights = memory.weight_set(4, 0)
    flip(weights, 3, 0x001)
    changes[(4, 0)] = weights
    weights = memory.weight_set(5, 2)
    flip(weights, 12, 0x2A4)
    changes[(5, 2)] = weights
    weights = memory.weight_set(6, 4)
    step = 3 if weights.checksum[1] <= 508 and weights.checksum[9] >= -509 else -3
    weights.checksum[1] += step
    weights.checksum[9] -= step
    changes[(6, 4)] = weights
    for s in (4, 6):
        weights = memory.weight_set(s, 6)
        flip(weights, 15, 0x200)
        changes[(s, 6)] = weights
    weights = memory.weight_set(5, 9)
    flip(weights, 0, 0x3FF)
    changes[(5, 9)] = weights
    # a zero checksum replaced by -512 everywhere misses by exactly 2^20 on an all -128
    # slice, which a compare narrower than 22 bits cannot see
    weights = memory.weight_set(5, 10)
    weights.checksum = [-512] * ACT_N
    changes[(5, 10)] = weights
    for (s, t), weights in changes.items():
        memory.store_set(s, t, weights)

    # slices that hide some of the faults
    activations = []
    for n in range(96):
        a = [rng.randint(-128, 127) for i in range(ACT_N)]
        kind = n % 8
        if kind == 0:
            a[3] = 0
        elif kind == 1:
            a[9] = a[1]
        elif kind == 2:
            a = [-128] * ACT_N
        elif kind == 3:
            half = [rng.randint(-127, 127) for i in range(ACT_N // 2)]
            a = [x for v in half for x in (v, -v)]
        elif kind == 4:
            a[12] = 0
        elif kind == 5:
            a[15] = 0
        activations.append(a)
    return Case("faults", config, memory, activations)


# set changes

def set_case(name, seed, first, last, rows, slices):
    rng = random.Random(seed)
    config = Config(first, last, rows, 0xFFF)
    return Case(name, config, fill_sets(rng, config.sets()), random_slices(rng, slices))


# duplicate positions and extreme values

def duplicate_weights(rng, s, t):
    if t > 1 or s != 15:
        return random_weights(rng, 0.5)

    # checksum weights at the ends of their range
    value = -128 if t == 0 else 127
    values = [[rng.randint(-128, 127) for j in range(ENTRIES)] for c in range(COLS)]
    positions = [[p for g in range(GROUPS) for p in rng.sample([0, 1, 3], 2)] for c in range(COLS)]
    for c in (0, 1):
        values[c][4:6] = [value, value]
        positions[c][4:6] = [2, 2]
    if t == 1:
        values[2][4] = 3
        positions[2][4:6] = [2, 0]
    return with_checksum(values, positions)


def duplicates():
    rng = random.Random(15)
    config = Config(15, 16, 16, 0xFFF)
    memory = fill_sets(rng, config.sets(), duplicate_weights)
    assert memory.weight_set(15, 0).checksum[10] == -512 and memory.weight_set(15, 1).checksum[10] == 511
    activations = random_slices(rng, 64)
    for n in range(0, 64, 4):
        activations[n] = [rng.choice([-128, 127]) for i in range(ACT_N)]
    return Case("duplicates", config, memory, activations)


def extreme_weights(rng, s, t):
    positions = [[p for g in range(GROUPS) for p in rng.sample(range(4), 2)] for c in range(COLS)]
    if s == 19:
        values = [[-128] * ENTRIES for c in range(COLS)]
    else:
        values = [[rng.choice([-128, 127]) for j in range(ENTRIES)] for c in range(COLS)]
    return with_checksum(values, positions)


def extremes():
    rng = random.Random(19)
    config = Config(19, 20, 16, 0xFFF)
    memory = fill_sets(rng, config.sets(), extreme_weights)
    activations = []
    for n in range(64):
        choices = ([-128], [127], [-128, 127], [-128, 127, 0, -1, 1])[n % 4]
        activations.append([rng.choice(choices) for i in range(ACT_N)])
    return Case("extremes", config, memory, activations)


# case files

def write_case(directory, case):
    config = case.config
    assert config_valid(config)
    beats = case.memory.beats(config.sets())
    results = expected_outputs(config, case.memory, case.activations)
    words = [config.set_first, config.set_last, config.rows_per_set, config.tile_en, len(beats), len(results)]

    (directory / f"{case.name}.cfg.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (directory / f"{case.name}.fill.hex").write_text("".join(f"{ptr << 64 | data:019x}\n" for ptr, data in beats))
    if results:
        (directory / f"{case.name}.act.hex").write_text("".join(f"{slice_word(a):032x}\n" for a in case.activations))
        (directory / f"{case.name}.exp.hex").write_text(
            "".join(f"{flags << (LANES * PSUM_W) | psum:0243x}\n" for flags, psum in results))
    return len(beats), results


def flag_counts(results):
    counts = [0] * TILES
    for flags, psum in results:
        for t in range(TILES):
            counts[t] += flags >> t & 1
    return counts


def check_faults(case, results):
    counts = flag_counts(results)
    hidden = {t: 0 for t in range(TILES)}
    for i, (flags, psum) in enumerate(results):
        s = slice_set(case.config, i)
        for t, sets in ((0, (4,)), (2, (5,)), (4, (6,)), (6, (4, 6)), (10, (5,))):
            if s in sets and not flags >> t & 1:
                hidden[t] += 1
    assert counts[9] == 0 and all(counts[t] for t in (0, 2, 4, 6, 10))
    assert all(hidden[t] for t in (0, 2, 4, 6, 10))
    assert sum(counts) == sum(counts[t] for t in (0, 2, 4, 6, 10))


def check_extremes(results):
    lanes = [lane(psum, l) for flags, psum in results for l in range(LANES)]
    assert max(lanes) == COLSUM_MAX and min(lanes) == COLSUM_MIN
    assert not any(flags for flags, psum in results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.hex"):
        old.unlink()

    base = workload()
    cases = [base, four_tiles(base), idle(base), faults(),
             set_case("sets_12", 7, 7, 10, 12, 96),
             set_case("sets_short", 11, 11, 13, 5, 40),
             set_case("one_set", 14, 14, 14, 7, 40),
             set_case("sets_max", 17, 17, 20, 16, 96),
             duplicates(), extremes()]

    for case in cases:
        beats, results = write_case(args.out, case)
        if case.name == "faults":
            check_faults(case, results)
        if case.name == "extremes":
            check_extremes(results)
        config = case.config
        counts = flag_counts(results)
        flagged = " ".join(f"{t}:{n}" for t, n in enumerate(counts) if n) or "none"
        print(f"{case.name:<11} sets {config.set_first}..{config.set_last}  rows {config.rows_per_set:2d}  "
              f"TILE_EN 0x{config.tile_en:03x}  beats {beats:4d}  "
              f"slices {len(results):3d}  flags {flagged}")
    total = sum(path.stat().st_size for path in args.out.glob("*.hex"))
    print(f"{len(cases)} cases, {total // 1024} KiB in {args.out}")


if __name__ == "__main__":
    main()
