"""Cut a gate-level VCD to a load's window, with scopes named as the power analysis names instances.

A simulation dumps from the window's start to the end of its run, because Verilator ignores $dumpoff. The copy
keeps the header and the changes up to the window's end, then closes with a time stamp at the end, so that
read_vcd takes the window's length as the duration. The cell scopes of the netlists carry escaped names (such as
acc_reg[3]), which become the power analysis' instance names (acc_reg\\[3\\]). With --rename, the design's own
scope takes a new name, so that a tile replay lands on its instance in the top (u_tile_3).
"""
import argparse
import os
import re
import shutil
import sys


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def tick_scale(unit):
    found = re.fullmatch(r"\s*(\d+)\s*([munpf]?s)\s*", unit)
    if not found:
        fail(f"unknown VCD time scale {unit!r}")
    return int(found[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found[2]]


def sta_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)


def read_header(stream, scope, rename, out):
    """Copy the header with renamed scopes; return the time unit in ns and the counts of cell scopes and variables."""
    want = scope.split("/")
    path, unit, text = [], None, b""
    cells = 0
    variables = 0
    while True:
        line = stream.readline()
        if not line:
            fail("the VCD ends inside its header")
        text += line
        if b"$end" not in line:
            continue
        words, chunk, text = text.split(), text, b""
        if not words:
            continue
        keyword = words[0]
        if keyword == b"$timescale":
            unit = b" ".join(words[1:-1]).decode()
        elif keyword == b"$scope":
            name = words[2].decode()
            path.append(name)
            if path[:len(want)] == want and len(path) == len(want) + 1:
                cells += 1
            if rename and path == want:
                name = rename
            chunk = f"$scope {words[1].decode()} {sta_name(name)} $end\n".encode()
        elif keyword == b"$upscope":
            path.pop()
        elif keyword == b"$var":
            variables += path[:len(want)] == want
        out.write(chunk)
        if keyword == b"$enddefinitions":
            break
    if unit is None:
        fail("the VCD has no $timescale")
    return tick_scale(unit), cells, variables


def stamp_after(stream, position, size):
    """The offset and value of the first time stamp at or after position, or (size, None)."""
    stream.seek(max(position - 1, 0))
    if position > 0:
        stream.readline()
    while True:
        offset = stream.tell()
        line = stream.readline()
        if not line:
            return size, None
        if line.startswith(b"#"):
            return offset, int(line[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the VCD, such as sge_tb/dut")
    parser.add_argument("--rename", help="a new name for the design's scope")
    parser.add_argument("--cells", type=int, required=True, help="the fewest cell scopes that the design must hold")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        fail(f"empty window {args.from_ns} to {args.to_ns} ns")

    size = os.path.getsize(args.vcd)
    with open(args.vcd, "rb") as stream, open(args.out, "wb") as out:
        scale, cells, variables = read_header(stream, args.scope, args.rename, out)
        if not variables:
            fail(f"no variables under the scope {args.scope}")
        if cells < args.cells:
            fail(f"{cells} cell scopes under {args.scope}, expected at least {args.cells}")
        body = stream.tell()
        start = round(args.from_ns / scale)
        end = round(args.to_ns / scale)

        # the first stamp must be the window's start, since the dump opens there
        first_offset, first = stamp_after(stream, body, size)
        if first is None or abs(first - start) > 1:
            fail(f"the dump begins at {first} ticks, the window at {start}")

        # the first stamp at or past the window's end, by bisection, since stamps only grow
        low, high = first_offset, size
        while high - low > 1:
            middle = (low + high) // 2
            value = stamp_after(stream, middle, size)[1]
            if value is not None and value < end:
                low = middle
            else:
                high = middle
        cut, value = stamp_after(stream, high, size)
        if value is None:
            fail(f"the VCD ends before the window's end at {args.to_ns} ns")

        stream.seek(body)
        remaining = cut - body
        while remaining > 0:
            block = stream.read(min(remaining, 1 << 24))
            if not block:
                fail("the VCD shrank while it was read")
            out.write(block)
            remaining -= len(block)
        out.write(f"#{end}\n".encode())
    print(f"WINDOW {args.from_ns:.3f} {args.to_ns:.3f} ns, {variables} variables, "
          f"{cells} cell scopes, {cut - body} of {size - body} bytes of changes")


if __name__ == "__main__":
    main()
