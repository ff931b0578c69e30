"""Rename an RTL VCD to the pins of the final netlists, for read_vcd.

The netlists keep the RTL names of their registers and of the cells that the RTL instantiates. A flop of the
register NAME[i] is the instance NAME[i]_reg, with the RTL scopes below a hardened level joined by dots, and the
pins of a clock gate or an SRAM are the ports of the instance of the same name in the RTL. Named as the RTL has
them, the VCD would annotate only the top's ports, since read_vcd matches pins by their full names. This script
writes one 1-bit variable for each netlist pin that it can map, with the pin's STA name, over the window only.

The pin list holds one pin a line, "KIND GROUP PIN": KIND is flop (a register output), cell (a pin of a clock gate
or an SRAM) or port (a port of the top), GROUP the level that holds it (top or the tile instance). A flop's QN is
written inverted, since a flop that the flow maps to a cell without Q stores the RTL value and drives its inverse.
"""
import argparse
import re
import sys
from collections import defaultdict

def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_path(path):
    """STA path to (scopes down to the leaf instance, port); a netlist's flattened scopes are joined by dots."""
    parts = re.split(r"(?<!\\)/", path)
    port = unescape(parts[-1])
    scopes = []
    for part in parts[:-1]:
        scopes += unescape(part).split(".")
    return scopes, port


def bit_of(name):
    """NAME[i] to (NAME, i); a plain NAME to (NAME, None)."""
    found = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def tick_scale(unit):
    found = re.fullmatch(r"\s*(\d+)\s*([munpf]?s)\s*", unit)
    if not found:
        fail(f"unknown VCD time scale {unit!r}")
    return int(found[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found[2]]


def read_header(stream, scope):
    """{name below scope: (id, msb, lsb)} of the variables under scope, and the time unit in ns."""
    variables, path, unit, text = {}, [], None, ""
    want = scope.split("/")
    for line in stream:
        text += " " + line.strip()
        if "$end" not in line and not line.strip().startswith("$enddefinitions"):
            continue
        words, text = text.split(), ""
        if not words:
            continue
        if words[0] == "$timescale":
            unit = " ".join(words[1:-1])
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind in ("real", "event", "parameter") or path[:len(want)] != want:
                continue
            msb, lsb = width - 1, 0
            if len(words) > 6:
                found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                if found:
                    msb = int(found[1])
                    lsb = int(found[2]) if found[2] is not None else msb
            variables["/".join(path[len(want):] + [name])] = (code, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    if unit is None:
        fail("the VCD has no $timescale")
    return variables, tick_scale(unit)


def mapping(variables, kind, path):
    """(id, position in the value string, invert) of the variable bit that drives path, or None."""
    scopes, port = split_path(path)
    if kind == "flop":
        if not scopes or not scopes[-1].endswith("_reg"):
            return None
        name, index = bit_of(scopes[-1][:-len("_reg")])
        scopes = scopes[:-1]
        invert = port == "QN"
    elif kind == "cell":
        name, index = bit_of(port)
        invert = False
    else:
        name, index = bit_of(port)
        scopes, invert = [], False
    found = variables.get("/".join(scopes + [name]))
    if found is None and index is not None:
        # an unpacked array element is a variable of its own
        found = variables.get("/".join(scopes + [f"{name}[{index}]"]))
        index = None if found else index
    if found is None:
        return None
    code, msb, lsb = found
    width = abs(msb - lsb) + 1
    if index is None:
        if width != 1:
            return None
        position = 0
    elif min(msb, lsb) <= index <= max(msb, lsb):
        position = (msb - index) if msb >= lsb else (index - msb)
    else:
        return None
    return code, width, position, invert


def short_id(number):
    text = ""
    while True:
        text += chr(33 + number % 94)
        number //= 94
        if not number:
            return text


def bit_value(value, width, position):
    """The bit at position (0 = msb) of a VCD vector value, extended as the VCD rules say."""
    missing = width - len(value)
    if position >= missing:
        return value[position - missing]
    return value[0] if value[0] in "xXzZ" else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the DUT's scope in the VCD, such as sge_tb/dut")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unmapped", help="a file for the pins that map to no variable")
    parser.add_argument("--min-flops", type=float, default=0.95, help="share of each group's flops that must map")
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        fail(f"empty window {args.from_ns} to {args.to_ns} ns")

    with open(args.pins) as file:
        pins = [line.split() for line in file if line.strip()]
    if not pins or any(len(row) != 3 or row[0] not in ("flop", "cell", "port") for row in pins):
        fail(f"{args.pins} is empty or has a line that is not 'KIND GROUP PIN'")

    with open(args.vcd) as stream:
        variables, scale = read_header(stream, args.scope)
        if not variables:
            fail(f"no variables under the scope {args.scope} in {args.vcd}")

        # pins by the variable that drives them
        targets = defaultdict(list)  # id: [(width, position, invert, new id)]
        names = []
        unmapped = []
        counts = defaultdict(lambda: [0, 0])
        for kind, group, pin in pins:
            found = mapping(variables, kind, pin)
            counts[(group, kind)][1] += 1
            if found:
                code, width, position, invert = found
                counts[(group, kind)][0] += 1
                targets[code].append((width, position, invert, short_id(len(names))))
                names.append(pin)
            else:
                unmapped.append(f"{kind} {group} {pin}")
        if args.unmapped:
            with open(args.unmapped, "w") as file:
                file.write("".join(f"{line}\n" for line in unmapped))

        for (group, kind), (mapped, total) in sorted(counts.items()):
            print(f"MAPPED {group} {kind} {mapped} {total}")
        for (group, kind), (mapped, total) in sorted(counts.items()):
            if kind == "flop" and mapped < args.min_flops * total:
                fail(f"only {mapped} of the {total} flops of {group} map to the VCD, below {args.min_flops:.0%}")

        start = round(args.from_ns / scale)
        end = round(args.to_ns / scale)
        current = {}  # new id: value
        changes = {}
        started = False
        reached = False
        time = None

        with open(args.out, "w") as out:
            out.write(f"$timescale {round(scale * 1e3)}ps $end\n")
            for name in args.scope.split("/"):
                out.write(f"$scope module {name} $end\n")
            for number, pin in enumerate(names):
                out.write(f"$var wire 1 {short_id(number)} {pin} $end\n")
            for name in args.scope.split("/"):
                out.write("$upscope $end\n")
            out.write("$enddefinitions $end\n")

            def apply(code, value):
                for width, position, invert, new in targets[code]:
                    bit = bit_value(value, width, position).lower()
                    if invert and bit in "01":
                        bit = "1" if bit == "0" else "0"
                    if current.get(new) != bit:
                        current[new] = bit
                        if started:
                            changes[new] = bit

            for line in stream:
                line = line.strip()
                if not line or line[0] == "$":
                    continue
                if line[0] == "#":
                    next_time = int(line[1:])
                    if time is None and next_time > start:
                        fail(f"the VCD begins at {next_time * scale:.3f} ns, after the window's start at {args.from_ns} ns")
                    if started and changes:
                        out.write(f"#{time}\n" + "".join(f"{value}{new}\n" for new, value in changes.items()))
                        changes.clear()
                    elif not started and next_time > start:
                        # the values held at the window's start, changes at the start included
                        started = True
                        out.write(f"#{start}\n$dumpvars\n")
                        out.write("".join(f"{current.get(short_id(n), 'x')}{short_id(n)}\n" for n in range(len(names))))
                        out.write("$end\n")
                    if next_time >= end:
                        reached = True
                        break
                    time = next_time
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                elif line[0] in "rRsS":
                    continue
                else:
                    value, code = line[0], line[1:]
                if code in targets:
                    apply(code, value)
            if not reached:
                fail(f"the VCD ends before the window's end at {args.to_ns} ns")
            out.write(f"#{end}\n")
        missing = sum(1 for n in range(len(names)) if current.get(short_id(n)) not in ("0", "1"))
        print(f"WINDOW {args.from_ns:.3f} {args.to_ns:.3f} ns, {len(names)} pins, {missing} without a known value")


if __name__ == "__main__":
    main()
