#!/usr/bin/env python3
"""Signal nets routed far out of their way, from a routed DEF.

A net is listed when its wire is longer than twice the span of its instance pins plus 40 um, the span
being the half perimeter of the box around the pins' instances. Prints one net name a line; with
--report, also the lengths. Fails on a DEF without COMPONENTS or NETS.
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


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    report = "--report" in sys.argv
    if len(args) != 1:
        sys.exit("usage: detours.py [--report] FILE.def")
    text = open(args[0]).read()
    if "\nCOMPONENTS" not in text or "\nNETS" not in text:
        sys.exit(f"{args[0]}: no COMPONENTS or NETS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    listed = []
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        head = block.split("+")[0]
        pins = [places[inst] for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst in places]
        if len(pins) < 2 or "+ ROUTED" not in block:
            continue
        span = max(p[0] for p in pins) - min(p[0] for p in pins) + max(p[1] for p in pins) - min(p[1] for p in pins)
        length = 0
        for path in re.split(r"\+ ROUTED|\bNEW\b", block[block.index("+ ROUTED"):])[1:]:
            path_points = points(path)
            for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
                length += abs(x2 - x1) + abs(y2 - y1)
        if length > 2 * span + 40 * units:
            listed.append((length, span, name))
    for length, span, name in sorted(listed, reverse=True):
        print(f"{name} {length / units:.1f} {span / units:.1f}" if report else name)


if __name__ == "__main__":
    main()
