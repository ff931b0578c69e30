"""Fault flags and the first-fault record of the reference model, and checks of the bench's output against them."""
import argparse
import dataclasses
import importlib.util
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

CTRL = 0x000
SET_FIRST = 0x00C
SET_LAST = 0x010
ROWS_PER_SET = 0x014
FAULT_MASK = 0x020
FIRST_FAULT = 0x028
MASK_RESET = 0xFFF

# The core edge that serves an access is not seen at the ports. It comes after the pclk edge that
# first sees the access phase, and the acknowledge then passes two synchronizer stages and the
# registered pready, so it lies more than two pclk periods before the completing edge.
RESPONSE_PS = 10000

# The record takes its reset from the register behind the synchronizer, which holds it from the fifth
# edge after the pin falls at the latest to the second after it rises at the earliest. The edges before
# that range are modelled as running, because the reset clears what they change, and so are those
# after it, at which no slice is in flight.
RESET_DELAY = 4
RELEASE_DELAY = 1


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


def load_model(path):
    spec = importlib.util.spec_from_file_location("sge_model_record", path)
    if spec is None or not Path(path).is_file():
        fail(f"missing model {path}")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    for name in ("FirstFault", "RECORD_DEPTH", "Config", "slice_set", "slice_bank"):
        if not hasattr(model, name):
            fail(f"the model {path} has no {name}")
    return model


@dataclasses.dataclass
class Access:
    write: bool
    word: int
    data: int
    error: bool
    begin: int
    end: int


def record_log(log):
    if not monitor(log, "record log"):
        fail("the monitor's record log is missing, run the bench with +record_log")
    clock = monitor(log, r"core edge 1 at (\d+) ps period (\d+) ps")
    if len(clock) != 1 or int(clock[0][1]) <= 0:
        fail("the monitor's core clock line is missing")
    first, period = map(int, clock[0])

    def last_at(time):
        return (time - first) // period + 1

    def last_before(time):
        return -((first - time) // period)

    accepted = [int(edge) for edge in monitor(log, r"accept edge (\d+)")]
    flags = {}
    for edge, value in monitor(log, r"flags edge (\d+) ([0-9a-fxz]{3})"):
        flags[int(edge)] = None if re.search("[xz]", value) else int(value, 16)
    if len(flags) != len(monitor(log, r"flags edge .*")):
        fail("a flags line of the monitor does not parse")
    accesses = []
    for kind, word, data, error, begin, end in monitor(
            log, r"access (write|read ) ([0-9a-f]{3}) ([0-9a-fxz]{8}) ([01xz]) from (\d+) to (\d+) ps"):
        if re.search("[xz]", data + error):
            fail(f"an access to {word} at {end} ps completed with unknown data {data} or pslverr {error}")
        accesses.append(Access(kind == "write", int(word, 16), int(data, 16), error == "1", int(begin), int(end)))
    if len(accesses) != len(monitor(log, r"access .*")):
        fail("an access line of the monitor does not parse")
    resets = [(name, value == "1", int(time)) for name, value, time in
              monitor(log, r"reset (core_rst_n|presetn) ([01xz]) at (\d+) ps")]
    if len(resets) != len(monitor(log, r"reset .*")):
        fail("a reset line of the monitor does not parse")

    # core reset: the edges at which the logic is surely held, from the pin's fall to its rise
    held = []
    low = None
    for name, high, time in resets:
        if name != "core_rst_n":
            continue
        if not high and low is None:
            low = time
        elif high and low is not None:
            held.append((last_at(low) + 1 + RESET_DELAY, last_before(time) + 1 + RELEASE_DELAY))
            low = None
    if low is not None or not held:
        fail("no complete core reset in the monitor's lines")
    if any(fall > rise for fall, rise in held):
        fail(f"a core reset too short to hold the logic: {held}")
    return last_at, last_before, accepted, flags, accesses, resets, held


# Configuration is replayed from the accesses, and a start without pslverr begins a run whose slices
# are those accepted after its access began. presetn returns the configuration to its reset values.
def slice_tags(model, accesses, resets, accepted, last_at):
    default = {SET_FIRST: 0, SET_LAST: 0, ROWS_PER_SET: 16}
    registers = dict(default)
    events = [(a.end, 0, a) for a in accesses] + [(time, 1, name) for name, high, time in resets
                                                 if name == "presetn" and not high]
    starts = []
    for time, order, event in sorted(events, key=lambda e: (e[0], e[1])):
        if order == 1:
            registers = dict(default)
        elif event.write and not event.error and event.word in registers:
            registers[event.word] = event.data & (0x1F if event.word != ROWS_PER_SET else 0xFFFF)
        elif event.write and not event.error and event.word == CTRL and event.data & 1:
            config = model.Config(registers[SET_FIRST], registers[SET_LAST], registers[ROWS_PER_SET])
            starts.append((last_at(event.begin), config))
    tags = {}
    run = -1
    index = 0
    for edge in accepted:
        while run + 1 < len(starts) and starts[run + 1][0] < edge:
            run += 1
            index = 0
        if run < 0:
            fail(f"a slice was accepted at edge {edge} before any start")
        config = starts[run][1]
        tags[edge] = (model.slice_set(config, index), model.slice_bank(config, index))
        index += 1
    return tags, len(starts)


def check_record(path, model_path):
    model = load_model(model_path)
    log = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", log, re.M) or "BENCH FAIL" in log:
        fail("the bench did not pass")
    last_at, last_before, accepted, flags, accesses, resets, held = record_log(log)
    tags, runs = slice_tags(model, accesses, resets, accepted, last_at)
    reset_edges = set()
    for fall, rise in held:
        reset_edges.update(range(fall, rise + 1))

    # accesses that the record sees, each with the edges that can serve it
    windows = []
    for access in accesses:
        # An access refused with pslverr is not served, or is served before a core reset that clears the
        # record and the mask, so only its read data is judged.
        if access.error and (access.word == FAULT_MASK and access.write or access.word == FIRST_FAULT):
            if not access.write and access.data != 0:
                fail(f"a read of {access.word:03x} refused at {access.end} ps returned {access.data:08x}")
            continue
        if access.word == FAULT_MASK and access.write or access.word == FIRST_FAULT:
            window = (last_at(access.begin) + 1, last_before(access.end - RESPONSE_PS))
            if window[0] > window[1]:
                fail(f"no core edge can serve the access to {access.word:03x} from {access.begin} to {access.end} ps")
            windows.append((window, access))
    start = held[0][1]
    stop = max([edge + 1 for edge in flags] + [window[1] for window, access in windows] + [start])
    earlier = [edge for edge in flags if edge <= start]
    flag_value = flags[max(earlier)] if earlier else 0

    # Each candidate is a state that the design can be in (record, mask, and whether the open write
    # has been served), with the values that the open read can have returned. Every edge of a
    # write's window is tried as its serving edge.
    candidates = {dataclasses.astuple(model.FirstFault()) + (MASK_RESET, False): set()}
    current = 0
    reads = valid_reads = open_reads = 0
    shown = []
    for edge in range(start + 1, stop + 1):
        flag_value = flags.get(edge - 1, flag_value)
        reset = edge in reset_edges
        while current < len(windows) and windows[current][0][1] < edge:
            current += 1
        window, access = (None, None)
        if current < len(windows) and windows[current][0][0] <= edge:
            window, access = windows[current]

        tag = (0, 0)
        if not reset:
            if flag_value is None:
                fail(f"fault_flag is unknown before edge {edge}")
            if flag_value:
                if edge - model.RECORD_DEPTH not in tags:
                    fail(f"fault_flag {flag_value:03x} before edge {edge} belongs to no accepted slice")
                tag = tags[edge - model.RECORD_DEPTH]

        following = {}
        for key, seen in candidates.items():
            fields, mask, served = key[:-2], key[-2], key[-1]
            if access is not None and not access.write:
                seen = seen | {model.FirstFault(*fields).read_value()}
            options = [False]
            if access is not None and access.write and not served:
                options = [True] if edge == window[1] and not access.error else [False, True]
            for serve in options:
                record = model.FirstFault(*fields)
                clear = serve and access.word == FIRST_FAULT and bool(access.data & 1)
                clear_overflow = serve and access.word == FIRST_FAULT and bool(access.data & 4)
                record.step(0 if reset else flag_value, mask, clear, reset, *tag, clear_overflow=clear_overflow)
                next_mask = mask
                if serve and access.word == FAULT_MASK:
                    next_mask = access.data & MASK_RESET
                if reset:
                    next_mask = MASK_RESET
                state = dataclasses.astuple(record) + (next_mask, served or serve)
                following.setdefault(state, set()).update(seen)
        candidates = following

        # a read is judged when its window closes
        if window is None or edge != window[1]:
            continue
        if not access.write and not access.error:
            possible = set().union(*candidates.values())
            kept = {key: seen for key, seen in candidates.items() if access.data in seen}
            if not kept:
                fail(f"FIRST_FAULT read {access.data:08x}, served at an edge from {window[0]} to {window[1]}, "
                     f"the model gives {' or '.join(f'{value:08x}' for value in sorted(possible))}")
            candidates = kept
            reads += 1
            valid_reads += access.data & 1
            open_reads += len(possible) > 1
            if access.data & 1 and len(shown) < 6:
                shown.append(f"{access.data:08x} by edge {window[1]}")
        candidates = {key[:-1] + (False,): set() for key in candidates}

    clears = sum(1 for window, access in windows if access.write and access.word == FIRST_FAULT and access.data & 1)
    masks = sum(1 for window, access in windows if access.word == FAULT_MASK)
    print(f"first_fault reads {reads} valid {valid_reads}")
    print(f"{runs} runs, {len(accepted)} slices accepted, {clears} clears of VALID and {masks} FAULT_MASK writes "
          f"replayed, {open_reads} reads with more than one possible value, {len(candidates)} states at the end")
    if shown:
        print("reads with VALID: " + ", ".join(shown))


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
    command = commands.add_parser("record", help="check every read of FIRST_FAULT in a run with +record_log")
    command.add_argument("log")
    command.add_argument("model", help="sge_model.py holding FirstFault")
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
    elif args.command == "record":
        check_record(args.log, args.model)
    else:
        check_planted(args.log, args.tile, args.bit, args.value)


if __name__ == "__main__":
    main()
