"""Fault flags of the reference model, and checks of the bench's output against them."""
import argparse
import re
import sys
from pathlib import Path

# the model is imported from its own folder, which must not collect a bytecode cache
ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from sge_model import (CHECKSUM_W, COLS, COLSUM_W, ENTRIES, LANES, PSUM_W, TILES, Config,  # noqa: E402
                       Memory, expected_outputs, gather_index, slice_set, slice_values, tile_outputs, to_signed,
                       to_unsigned)

CASES = ROOT / "tests" / "cases"
PROD_W = 16
FAULT_CASES = ("faults", "duplicates", "extremes")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def hex_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    return [int(line, 16) for line in path.read_text().split() if line]


def read_case(name):
    words = hex_lines(CASES / f"{name}.cfg.hex")
    if len(words) != 6:
        fail(f"{name}.cfg.hex has {len(words)} words, 6 expected")
    config = Config(*words[:4])
    memory = Memory()
    beats = hex_lines(CASES / f"{name}.fill.hex") if words[4] else []
    for beat in beats:
        memory.write(beat >> 64, beat & ((1 << 64) - 1))
    activations = [slice_values(word) for word in hex_lines(CASES / f"{name}.act.hex")] if words[5] else []
    expected = hex_lines(CASES / f"{name}.exp.hex") if words[5] else []
    if len(beats) != words[4] or len(activations) != words[5] or len(expected) != words[5]:
        fail(f"the files of {name} do not hold the counts of {name}.cfg.hex")
    return config, memory, activations, expected


def case_flags(name):
    config, memory, activations, expected = read_case(name)
    results = expected_outputs(config, memory, activations)
    lines = [flag << (LANES * PSUM_W) | psum for flag, psum in results]
    differ = [i for i, (a, b) in enumerate(zip(lines, expected)) if a != b]
    if differ:
        fail(f"the model gives {len(differ)} slices of {name} otherwise than {name}.exp.hex, first {differ[0]}")
    return config, [sum(flag >> t & 1 for flag, psum in results) for t in range(TILES)], len(results)


def stuck_flags(name, tile, index, value):
    config, memory, activations, expected = read_case(name)
    column, rest = divmod(index, ENTRIES * PROD_W)
    entry, bit = divmod(rest, PROD_W)
    if column >= COLS or value not in (0, 1):
        fail(f"no product bit {index} stuck at {value}")
    rows = []
    for i, a in enumerate(activations):
        weights = memory.weight_set(slice_set(config, i), tile)
        sums, clean = tile_outputs(weights, a)
        operand = a[gather_index(entry, weights.positions[column][entry])]
        product = to_unsigned(weights.values[column][entry] * operand, PROD_W)
        faulty = list(sums)
        faulty[column] = to_signed(sums[column] + ((product & ~(1 << bit)) | (value << bit)) - product, COLSUM_W)
        z = sum(k * x for k, x in zip(weights.checksum, a))
        flag = to_signed(z, CHECKSUM_W) != to_signed(sum(faulty), CHECKSUM_W)
        rows.append((int(clean), int(flag), to_unsigned(sums[column], PSUM_W), to_unsigned(faulty[column], PSUM_W)))
    return (column, entry, bit), rows


def monitor(log, pattern):
    return re.findall(r"^FAULTMON " + pattern + r"$", log, re.M)


def check_faults(path):
    log = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", log, re.M) or "BENCH FAIL" in log:
        fail("the bench did not pass")
    bench = re.search(r"^(\d+) slices compared$", log, re.M)
    summary = monitor(log, r"compared (\d+) mismatches (\d+) irq_rises (\d+)")
    if not bench or len(summary) != 1:
        fail("the bench's or the monitor's count of compared slices is missing")
    compared, mismatches, rises = map(int, summary[0])
    if compared != int(bench[1]) or mismatches:
        fail(f"the bench compared {bench[1]} slices, the monitor {compared} with {mismatches} flag mismatches")

    # the first three runs are the case files, in the order of test_faults
    runs = {int(r) for r, s in monitor(log, r"run (\d+) slices (\d+) .*")}
    counts = {(int(r), int(t)): (int(p), int(s)) for r, t, p, s in
              monitor(log, r"run (\d+) tile (\d+) predicted (\d+) raised (\d+)")}
    for run, name in enumerate(FAULT_CASES, 1):
        if run not in runs:
            fail(f"the monitor saw no run {run} ({name})")
        config, model, slices = case_flags(name)
        for tile in range(TILES):
            predicted, raised = counts.get((run, tile), (0, 0))
            if predicted != model[tile] or raised != model[tile]:
                fail(f"{name}, tile {tile}: the case file has {model[tile]} flags, the bench predicted {predicted}, "
                     f"the design raised {raised}")

    # set-wins: FAULT_STATUS bit 7 cleared while tile 7 faults on every slice and only bit 7 is unmasked
    events = re.findall(r"^FAULTMON (?:apb (write|read ) (FAULT_STATUS|FAULT_MASK) +([0-9a-f]{8})|irq ([01])) ",
                        log, re.M)

    def find(after, kind, register, value=None):
        for i in range(after + 1, len(events)):
            if events[i][0] == kind and events[i][1] == register and value in (None, events[i][2]):
                return i
        fail(f"no {kind.strip()} of {register} {value or ''} in the monitor's lines")

    mask = find(-1, "write", "FAULT_MASK", "00000080")
    clear = find(mask, "write", "FAULT_STATUS")
    after = find(clear, "read ", "FAULT_STATUS")
    if not int(events[after][2], 16) >> 7 & 1:
        fail(f"the set-wins case did not hold: FAULT_STATUS {events[after][2]} after the clear of {events[clear][2]}")
    if any(event[3] == "0" for event in events[mask:after + 1]):
        fail(f"the set-wins case did not hold: irq fell during the clear of {events[clear][2]} under mask 00000080")

    totals = monitor(log, r"total tile (\d+) predicted (\d+) raised (\d+)")
    signature = monitor(log, r"lane signature ([0-9a-f]+)")
    print(f"{compared} slices compared, {rises} irq rises, flags predicted/raised by tile: "
          + " ".join(f"{t}:{p}/{r}" for t, p, r in totals if p != "0" or r != "0"))
    print(f"set wins: clear {events[clear][2]} under mask 00000080, then FAULT_STATUS {events[after][2]}, irq held high")
    print(f"lane signature {signature[0] if signature else 'missing'}")


def check_planted(path, tile, index, value):
    log = Path(path).read_text()
    if "BENCH FAIL" not in log:
        fail(f"the bench did not fail with product bit {index} of tile {tile} stuck at {value}")
    place, model = stuck_flags("workload", tile, index, value)
    slices = [(int(i), int(p, 16), int(r, 16)) for i, p, r in
              monitor(log, r"slice (\d+) edge \d+ run \d+ predicted ([0-9a-f]+) raised ([0-9a-f]+) known [0-9a-f]+")]
    if not slices:
        fail("no slice was compared")
    raised = [i for i, p, r in slices if r >> tile & 1]
    stuck = [i for i, p, r in slices if model[i][1]]
    others = [i for i, p, r in slices if r & ~(1 << tile) or p or model[i][0]]
    if raised != stuck or others or not raised:
        fail(f"tile {tile} raised its flag on slices {raised}, the model with the bit stuck predicts {stuck}, "
             f"other flags on {others}")
    # the bench's lane errors give the design's lanes, which must be the model's with the bit stuck
    column, entry, bit = place
    field = (1 << PSUM_W) - 1
    shift = PSUM_W * column
    wrong = re.findall(r"^ERROR at [\d.]+ ns: slice (\d+): tile (\d+) lanes ([0-9a-f]+), expected ([0-9a-f]+)$",
                       log, re.M)
    lanes = []
    for i, t, design, expected in wrong:
        i, design, expected = int(i), int(design, 16), int(expected, 16)
        other = (design ^ expected) & ~(field << shift)
        if int(t) != tile or other or design >> shift & field != model[i][3] or expected >> shift & field != model[i][2]:
            fail(f"slice {i}: tile {t} lanes {design:x}, the model with the bit stuck gives lane {model[i][3]:05x}")
        lanes.append(i)
    if not wrong or [i for i in lanes if i in stuck] != stuck:
        fail(f"the bench reported wrong lanes of slices {lanes}, the model with the bit stuck predicts {stuck}")

    print(f"product bit {index} of tile {tile} (column {column}, entry {entry}, bit {bit}) stuck at {value}")
    print(f"{len(slices)} slices compared before the bench stopped")
    print(f"tile {tile} raised its flag on slices {raised}; the model predicts none, and with the bit stuck {stuck}")
    for i in lanes:
        print(f"slice {i}: lane {COLS * tile + column} {model[i][2]:05x} in the model, {model[i][3]:05x} with the bit "
              f"stuck and in the design")
    for line in re.findall(r"^ERROR at .*$", log, re.M)[:6]:
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("flags", help="each tile's flags in cases, which must match their exp.hex")
    command.add_argument("cases", nargs="+")
    helps = {"stuck": "each slice's flag of a tile with a bit of the flat product vector stuck",
             "planted": "check a run of test=workload with that bit stuck"}
    for name, text in helps.items():
        command = commands.add_parser(name, help=text)
        command.add_argument("case" if name == "stuck" else "log")
        command.add_argument("tile", type=int)
        command.add_argument("bit", type=int)
        command.add_argument("value", type=int)
    command = commands.add_parser("faults", help="check a run of test=faults")
    command.add_argument("log")
    args = parser.parse_args()

    if args.command == "flags":
        for name in args.cases:
            config, counts, slices = case_flags(name)
            print(f"{name} slices {slices} sets {config.set_first}..{config.set_last} tile_en {config.tile_en:03x}")
            for t in range(TILES):
                print(f"{name} tile {t} flags {counts[t]}")
    elif args.command == "stuck":
        (column, entry, bit), rows = stuck_flags(args.case, args.tile, args.bit, args.value)
        print(f"{args.case} tile {args.tile} column {column} entry {entry} bit {bit} stuck at {args.value}")
        for i, (clean, flag, lane, faulty) in enumerate(rows):
            print(f"slice {i} clean {clean} stuck {flag} lane {faulty:05x} clean_lane {lane:05x}")
    elif args.command == "faults":
        check_faults(args.log)
    else:
        check_planted(args.log, args.tile, args.bit, args.value)


if __name__ == "__main__":
    main()
