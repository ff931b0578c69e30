#!/usr/bin/env python3
"""Signal nets routed far out of their way, from a routed DEF and a list of pin positions.

A net is listed when its wire is longer than twice the span of its instance pins plus 40 um, the span
being the half perimeter of the box around the pins. The pins come from a file with one pin a line
(net name, then the x and y of the pin's centre in database units), which the slew pass of the top's
ECO (flow/sge_top/eco.tcl) writes from the database. Instance origins would not do, since a pin of an SRAM or a tile can lie
40 um or more from its macro's origin. Prints one net name a line; with --report, also the lengths.
Fails on a DEF without NETS and on a pin list that names no net of the DEF.
"""
import re
import sys


def points(text):
    """Points of one path, with '*' taking the previous coordinate."""
    result = []
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        x, y = match.group(1), match.group(2)
        px, py = result[-1] if result else (None, None)
        result.append((px if x == "*" else int(x), py if y == "*" else int(y)))
    return result


def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected a net name and two coordinates")
        pins.setdefault(fields[0], []).append((int(fields[1]), int(fields[2])))
    return pins


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    report = "--report" in sys.argv
    if len(args) != 2:
        sys.exit("usage: detours.py [--report] FILE.def PINS")
    text = open(args[0]).read()
    if "\nNETS" not in text:
        sys.exit(f"{args[0]}: no NETS section")
    pins = read_pins(args[1])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    listed = []
    matched = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        if name in pins:
            matched += 1
        net_pins = pins.get(name, [])
        if len(net_pins) < 2 or "+ ROUTED" not in block:
            continue
        xs = [p[0] for p in net_pins]
        ys = [p[1] for p in net_pins]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        length = 0
        for path in re.split(r"\+ ROUTED|\bNEW\b", block[block.index("+ ROUTED"):])[1:]:
            path_points = points(path)
            for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
                length += abs(x2 - x1) + abs(y2 - y1)
        if length > 2 * span + 40 * units:
            listed.append((length, span, name))
    if matched == 0:
        sys.exit(f"{args[1]}: names no net of {args[0]}")
    for length, span, name in sorted(listed, reverse=True):
        print(f"{name} {length / units:.1f} {span / units:.1f}" if report else name)


if __name__ == "__main__":
    main()
