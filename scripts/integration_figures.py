import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unusable(Exception):
    pass


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


PIN_GROUPS = [
    ("wfill_data[0] to wfill_data[63]", bits("wfill_data", 0, 63)),
    ("act_data[0] to act_data[63]", bits("act_data", 0, 63)),
    ("wfill_ready, wfill_valid, core_clk, core_rst_n, act_valid, act_ready",
     ["wfill_ready", "wfill_valid", "core_clk", "core_rst_n", "act_valid", "act_ready"]),
    ("act_data[64] to act_data[127]", bits("act_data", 64, 127)),
    ("psum_data[640] to psum_data[959], fault_flag[8] to fault_flag[11] (tile row 2)",
     bits("psum_data", 640, 959) + bits("fault_flag", 8, 11)),
    ("psum_data[320] to psum_data[639], fault_flag[4] to fault_flag[7], psum_valid (tile row 1)",
     bits("psum_data", 320, 639) + bits("fault_flag", 4, 7) + ["psum_valid"]),
    ("psum_data[0] to psum_data[319], fault_flag[0] to fault_flag[3] (tile row 0)",
     bits("psum_data", 0, 319) + bits("fault_flag", 0, 3)),
    ("pclk, presetn, psel, penable, pwrite, paddr[0] to paddr[11], pwdata[0] to pwdata[31], prdata[0] to "
     "prdata[31], pready, pslverr, irq",
     ["pclk", "presetn", "psel", "penable", "pwrite"] + bits("paddr", 0, 11) + bits("pwdata", 0, 31)
     + bits("prdata", 0, 31) + ["pready", "pslverr", "irq"]),
    ("scan_en, scan_in[0] to scan_in[8], scan_out[0] to scan_out[8]",
     ["scan_en"] + bits("scan_in", 0, 8) + bits("scan_out", 0, 8)),
]
EDGES = ["west", "east", "north", "south"]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number") from None


def load(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unusable(f"missing or empty {path}")
    rows = {}
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        rows.setdefault(kind, []).append(fields)
    return rows


def rows_of(figures, kind, path, count=None):
    rows = figures.get(kind, [])
    if not rows or (count is not None and len(rows) != count):
        raise Unusable(f"{path}: {len(rows)} '{kind}' figures{'' if count is None else f', expected {count}'}")
    return rows


def ps(value):
    return f"{value:,.1f}"


def um(value):
    return f"{value:,.3f}"


def name(text):
    return text.replace("\\", "")


def register(pin):
    return name(pin).rsplit("/", 1)[0] if "/" in pin else name(pin)


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def outline(figures, path):
    lines = ["OUTLINE AND PINS", ""]
    die = [number(value, path) for value in rows_of(figures, "die", path, 1)[0]]
    core = [number(value, path) for value in rows_of(figures, "core", path, 1)[0]]
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    lines.append(f"die   {um(width)} x {um(height)} um ({width * height:,.0f} um2)")
    lines.append(f"core  {um(core_width)} x {um(core_height)} um ({core_width * core_height:,.0f} um2)")
    lines.append(f"core inside the die edge by {um(core[0] - die[0])} west, {um(core[1] - die[1])} south, "
                 f"{um(die[2] - core[2])} east and {um(die[3] - core[3])} north")

    macros = []
    for instance, master, *box, orient in rows_of(figures, "macro", path, 20):
        x0, y0, x1, y1 = (number(value, path) for value in box)
        macros.append((instance, master, x0, y0, x1, y1, orient))
    tiles = [macro for macro in macros if macro[1] == "sge_tile"]
    srams = [macro for macro in macros if macro[1] == "fakeram_256x64"]
    if len(tiles) != 12 or len(srams) != 8:
        raise Unusable(f"{path}: {len(tiles)} sge_tile and {len(srams)} fakeram_256x64, expected 12 and 8")
    columns = sorted({tile[2] for tile in tiles})
    rows = sorted({tile[3] for tile in tiles}, reverse=True)
    right = max(tile[4] for tile in tiles)
    channels = sorted({round(columns[index + 1] - max(tile[4] for tile in tiles if tile[2] == columns[index]), 4)
                       for index in range(len(columns) - 1)})
    lines.append(f"west strip {um(columns[0] - core[0])} um, east strip {um(core[2] - right)} um, "
                 f"channels between tile columns {', '.join(um(value) for value in channels)} um")
    lines.append(f"tile array from y = {um(min(tile[3] for tile in tiles))} to {um(max(tile[5] for tile in tiles))} um "
                 f"(core {um(core[1])} to {um(core[3])} um)")
    lines += ["", "macros (lower-left corners in um, from the die's south-west corner)"]
    order = sorted(macros, key=lambda macro: (macro[1], [int(part) for part in re.findall(r"\d+", macro[0])]))
    lines += table(["instance", "master", "size (um)", "orient", "x", "y", "row", "column"],
                   [[instance, master, f"{um(x1 - x0)} x {um(y1 - y0)}", orient, um(x0), um(y0),
                     rows.index(y0) if master == "sge_tile" else "", columns.index(x0) if master == "sge_tile" else ""]
                    for instance, master, x0, y0, x1, y1, orient in order])
    lines.append(f"tile rows at y = {', '.join(um(value) for value in rows)}, "
                 f"columns at x = {', '.join(um(value) for value in columns)}")
    for x in sorted({sram[2] for sram in srams}, reverse=True):
        column = sorted((sram for sram in srams if sram[2] == x), key=lambda sram: -sram[3])
        lines.append(f"srams at x = {um(x)}: {', '.join(name(sram[0]) for sram in column)} at y = "
                     f"{', '.join(um(sram[3]) for sram in column)}")

    pins = {}
    for pin, edge, layer, along, depth, width_along in rows_of(figures, "pin", path):
        pins[name(pin)] = (edge, layer, number(along, path), number(depth, path), number(width_along, path))
    layers = sorted({pin[1] for pin in pins.values()}, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    count_rows = []
    for edge in EDGES + ["all"]:
        on_edge = [pin for pin in pins.values() if edge in (pin[0], "all")]
        count_rows.append([edge] + [f"{sum(pin[1] == layer for pin in on_edge):,}" for layer in layers]
                          + [f"{len(on_edge):,}"])
    lines += ["", "signal pins by edge and layer"] + table(["edge"] + layers + ["pins"], count_rows)
    shapes = sorted({(pin[1], pin[3], pin[4]) for pin in pins.values()})
    lines.append("pin shapes: " + "; ".join(f"{layer} {depth:.3f} um deep, {width:.3f} um wide"
                                            for layer, depth, width in shapes))

    grouped = [pin for _, names in PIN_GROUPS for pin in names]
    unknown = sorted(set(pins) - set(grouped))
    missing = sorted(set(grouped) - set(pins))
    if unknown or missing:
        raise Unusable(f"{path}: pins outside the position groups {unknown[:5]}, group pins not in the layout {missing[:5]}")
    position_rows = []
    for label, names in PIN_GROUPS:
        edges = sorted({pins[pin][0] for pin in names})
        along = [pins[pin][2] for pin in names]
        first, last = min(along), max(along)
        steps = [later - earlier for earlier, later in zip(along, along[1:])]
        order = "listed" if all(step > 0 for step in steps) else "reversed" if all(step < 0 for step in steps) else "mixed"
        alternating = all(pins[earlier][1] != pins[later][1] for earlier, later in zip(names, names[1:]))
        used = sorted({pins[pin][1] for pin in names})
        spacing = sorted({round(abs(step), 3) for step in steps})
        position_rows.append([" ".join(edges), label, len(names),
                              ", ".join(used) + (" alternating" if alternating and len(used) > 1 else ""),
                              f"{um(first)} to {um(last)}", order,
                              ", ".join(f"{value:.3f}" for value in spacing) if len(spacing) <= 2 else
                              f"{spacing[0]:.3f} to {spacing[-1]:.3f}"])
    lines += ["", "pin positions (centres in um along the edge, y on the west and east edges, x on the north and "
              "south edges; order: increasing along the edge in the order listed)"]
    lines += table(["edge", "pins", "count", "layers", "position (um)", "order", "pitch (um)"], position_rows)
    for clock in ("core_clk", "pclk"):
        edge, layer, along, *_ = pins[clock]
        lines.append(f"{clock} pin: {edge} edge, {layer}, centre at {'y' if edge in ('west', 'east') else 'x'} = {um(along)} um")

    size = [number(value, path) for value in rows_of(figures, "abstract", path, 1)[0]]
    full = [layer for layer, whole in rows_of(figures, "obstruction", path) if whole == "1"]
    partial = [layer for layer, whole in rows_of(figures, "obstruction", path) if whole != "1"]
    lines.append(f"abstract {um(size[0])} x {um(size[1])} um, obstructed over the whole outline on "
                 f"{', '.join(full) or 'no layer'}" + (f", in part on {', '.join(partial)}" if partial else ""))
    return lines


def clocks(runs):
    lines = ["CLOCKS", ""]
    points = []
    for corner, (figures, path) in runs.items():
        _, voltage, temperature = rows_of(figures, "corner", path, 1)[0]
        points.append(f"{CORNERS[corner]} ({number(voltage, path):.2f} V, {number(temperature, path):.0f} C)")
    lines.append("corners: " + ", ".join(points))
    slow, slow_path = runs["slow"]
    lines.append("periods: " + ", ".join(f"{clock} {ps(number(period, slow_path))} ps"
                                         for clock, *_, period in rows_of(slow, "registers", slow_path, 2)))
    arrival_rows, reference_rows, macro_rows, tree_rows = [], [], [], []
    for clock in ("core_clk", "pclk"):
        for corner, (figures, path) in runs.items():
            registers = next((row for row in rows_of(figures, "registers", path, 2) if row[0] == clock), None)
            ports = next((row for row in rows_of(figures, "port_registers", path, 2) if row[0] == clock), None)
            reference = next((row for row in rows_of(figures, "reference", path, 2) if row[0] == clock), None)
            everything = next((row for row in rows_of(figures, "mean_with_macros", path, 2) if row[0] == clock), None)
            tree = next((row for row in rows_of(figures, "view_tree", path, 2) if row[0] == clock), None)
            if None in (registers, ports, reference, everything, tree):
                raise Unusable(f"{path}: figures of {clock} missing")
            count, low, mean, high, period = (number(value, path) for value in registers[1:])
            offset = number(ports[2], path)
            arrival_rows.append([clock, CORNERS[corner], f"{count:,.0f}", ps(low), ps(mean), ps(high), ps(high - low),
                                 ps(offset), f"{number(ports[1], path):,.0f}", ps(0.05 * period), register(ports[3])])
            reference_rows.append([clock, CORNERS[corner], register(reference[1]), ps(number(reference[2], path)),
                                   ps(number(everything[2], path)), f"{number(everything[1], path):,.0f}"])
            tree_rows.append([clock, CORNERS[corner], ps(number(tree[1], path)), ps(number(tree[2], path))])
    lines.append("")
    lines.append("clock arrival at the top's registers (ps; a register's arrival is the mean of the early and late "
                 "rising arrival at its clock pin)")
    lines += table(["clock", "corner", "registers", "min", "mean", "max", "spread", "largest port offset",
                    "port registers", "limit (5%)", "farthest port register"], arrival_rows)

    lines += ["", "reference register of the port budgets (the SDC's at_mean_arrival) and the mean with the macros' "
              "clock pins counted (ps)"]
    lines += table(["clock", "corner", "reference register", "its arrival", "mean with macros", "pins"], reference_rows)

    typical, typical_path = runs["typical"]
    slew, pin = rows_of(typical, "clock_pin_slew", typical_path, 1)[0]
    lines += ["", f"largest clock-pin slew at TT: {ps(number(slew, typical_path))} ps ({register(pin)})"]

    lines += ["", "clock tree paths of the hand-off liberty sge_top_<corner>.lib (ps, rising)"]
    lines += table(["clock", "corner", "early", "late"], tree_rows)

    for corner, (figures, path) in runs.items():
        kinds = {row[0]: [number(value, path) for value in row[1:]] for row in rows_of(figures, "macro_clock", path, 2)}
        tile_tree = [number(value, path) for value in rows_of(figures, "tile_tree", path, 1)[0]]
        macro_rows.append([CORNERS[corner], " / ".join(ps(value) for value in kinds["tile"][1:]),
                           f"{tile_tree[0]:.1f} / {tile_tree[1]:.1f}",
                           " / ".join(ps(value) for value in kinds["sram"][1:]),
                           f"{kinds['tile'][0]:.0f}, {kinds['sram'][0]:.0f}"])
    lines += ["", "clock arrival at the macros' clock pins (ps, min / mean / max; rising, mean of early and late)"]
    lines += table(["corner", "tile clock pins", "tile's clock tree path early / late", "sram clock pins", "pins (tiles, srams)"],
                   macro_rows)

    lines += ["", "clock gates behind the valid ports at SS (ps)"]
    lines += table(["gate", "cell", "clock arrival from the registers' mean", "setup slack", "from",
                    "slack from the port"],
                   [[gate, cell, ps(number(offset, slow_path)), ps(number(slack, slow_path)), register(start),
                     ps(number(from_port, slow_path))]
                    for gate, cell, offset, slack, start, from_port in rows_of(slow, "gate", slow_path, 2)])

    group_rows = []
    groups = [row[0] for row in rows_of(slow, "group", slow_path)]
    for label in groups:
        arrivals = []
        counts = set()
        for corner, (figures, path) in runs.items():
            found = [fields for fields in figures.get("group", []) if fields[0] == label]
            if len(found) != 1:
                raise Unusable(f"{path}: no single group {label}")
            group_clock, count, mean, low, high = found[0][1:6]
            counts.add(count)
            mean, low, high = (number(value, path) for value in (mean, low, high))
            arrivals.append(ps(mean) if low == high else f"{ps(mean)} ({ps(low)} to {ps(high)})")
        group_rows.append([label, group_clock, "/".join(sorted(counts))] + arrivals)
    lines += ["", "clock arrival at the registers of each port group (ps, mean and range)"]
    lines += table(["ports", "clock", "registers", "SS", "TT", "FF"], group_rows)
    return lines


def budgets(runs):
    slow, slow_path = runs["slow"]
    fast, fast_path = runs["fast"]
    lines = ["PORT BUDGETS", ""]
    rows, resets = [], []
    for fields in rows_of(slow, "group", slow_path):
        label, group_clock, _, _, _, _, setup, hold, input_max, input_min, output_max, output_min = fields
        fast_row = [row for row in fast.get("group", []) if row[0] == label]
        if len(fast_row) != 1:
            raise Unusable(f"{fast_path}: no single group {label}")
        if hold == "-":
            resets.append([label, group_clock, ps(number(input_max, slow_path)), ps(number(setup, slow_path))])
            continue
        delays = [value if value == "-" else "/".join(ps(number(part, slow_path)) for part in value.split(","))
                  for value in (input_max, input_min, output_max, output_min)]
        rows.append([label, group_clock, delays[0], delays[1], delays[2], delays[3], ps(number(setup, slow_path)),
                     ps(number(hold, slow_path)), ps(number(fast_row[0][7], fast_path))])
    lines.append("port budgets in func mode and the worst slack of each group (ps; external delays max and min, "
                 "counted from the reference register)")
    lines += table(["ports", "clock", "input max", "input min", "output max", "output min", "setup SS", "hold SS",
                    "hold FF"], rows)
    slack, start, end = rows_of(slow, "worst_port", slow_path, 1)[0]
    lines += ["", f"worst port path at SS: {register(start)} to {register(end)}, {ps(number(slack, slow_path))} ps"]
    lines += ["", "resets against their set_max_delay bound at SS (ps)"]
    lines += table(["port", "clock", "bound", "setup slack"], resets)
    lines.append("")
    for corner, (figures, path) in runs.items():
        uncertainty = ", ".join(f"{clock} {setup}/{hold}" for clock, setup, hold in rows_of(figures, "uncertainty", path, 2))
        derates = "; ".join(row[0] for row in rows_of(figures, "derate", path))
        lines.append(f"{CORNERS[corner]}: uncertainty setup/hold {uncertainty}; derates {derates}; driver "
                     f"{rows_of(figures, 'driver', path, 1)[0][0]}; load {rows_of(figures, 'load', path, 1)[0][0]} fF")
    for corner, (figures, path) in runs.items():
        inputs, limits, unlimited = rows_of(figures, "view_inputs", path, 1)[0]
        counts = ", ".join(f"{'no limit' if limit == 'none' else limit + ' ps'} at {int(count):,}"
                           for limit, count in (pair.split("=") for pair in limits.split(",")))
        lines.append(f"hand-off liberty, {CORNERS[corner]}: max_transition of the {int(inputs):,} input pins: {counts}"
                     + (f" ({unlimited.replace(',', ', ')})" if unlimited else ""))
    return lines


def main():
    work, inputs = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        runs = {corner: (load(work / f"{corner}.figures"), work / f"{corner}.figures") for corner in CORNERS}
        layout_path = work / "outline.figures"
        lines = inputs.read_text().splitlines() + [""]
        lines += outline(load(layout_path), layout_path) + [""]
        lines += clocks(runs) + [""]
        lines += budgets(runs)
    except Unusable as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        return 1
    except (KeyError, IndexError, ValueError) as problem:
        print(f"FAIL: the figures in {work} could not be read ({type(problem).__name__}: {problem})", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
