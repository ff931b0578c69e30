"""Write the power report of each load and the ratios from the figures of scripts/power_ratios.tcl."""
import argparse
import sys
import tomllib

LOADS = ("workload", "idle", "four_tiles")
LIMITS = {"idle": 0.15, "four_tiles": 0.45}
TILES = 12
SRAMS = 8
KINDS = ("internal", "switching", "leakage", "total")
GROUPS = ("top_logic", "top_clock", "sram", "design")
DESIGN_GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
CELLS = ("top_logic", "top_clock", "top_gates", "top_dummies", "sram")
CLOCK_KINDS = ("BUF", "INV", "CKINV", "ICG")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def powers(words, path, number):
    values = tuple(float(word) for word in words)
    if len(values) != len(KINDS) or min(values) < 0.0 or abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-9):
        fail(f"{path} line {number}: the power is not internal, switching, leakage and their total")
    return values


def read_figures(path):
    figures = {"tile": {}, "pins": {}, "cells": {}}
    try:
        file = open(path)
    except OSError:
        fail(f"missing figures {path}")
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if words[0] == "tile" and len(words) == 6:
                    figures["tile"][int(words[1])] = powers(words[2:], path, number)
                elif words[0] in GROUPS and len(words) == 5:
                    figures[words[0]] = powers(words[1:], path, number)
                elif words[0].startswith("design_") and words[0][7:] in DESIGN_GROUPS and len(words) == 5:
                    figures[words[0]] = tuple(float(word) for word in words[1:])
                elif words[0] == "cells" and words[1] in CELLS and len(words) == 3:
                    figures["cells"][words[1]] = int(words[2])
                elif words[0] == "clock_kinds" and len(words) % 2 == 1 and len(words) > 1:
                    figures["clock_kinds"] = {words[i]: int(words[i + 1]) for i in range(1, len(words), 2)}
                elif words[0] == "period" and len(words) == 2:
                    figures["period"] = float(words[1])
                elif words[0] == "enable" and len(words) == 2:
                    figures["enable"] = int(words[1])
                elif words[0] == "pins" and len(words) == 4:
                    figures["pins"][words[1]] = (int(words[2]), int(words[3]))
                elif words[0] == "unannotated_drivers" and len(words) == 4:
                    figures["drivers"] = tuple(int(word) for word in words[1:])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    needed = GROUPS + tuple(f"design_{name}" for name in DESIGN_GROUPS) + ("clock_kinds", "period", "enable", "drivers")
    for key in needed:
        if key not in figures:
            fail(f"{path} has no {key} line")
    if sorted(figures["tile"]) != list(range(TILES)) or len(figures["pins"]) != TILES + 1:
        fail(f"{path} lacks tiles")
    if "top" not in figures["pins"] or any(annotated != pins for annotated, pins in figures["pins"].values()):
        fail(f"{path}: standard-cell pins without simulated activity")
    if len({pins for part, (annotated, pins) in figures["pins"].items() if part != "top"}) != 1:
        fail(f"{path}: the tile copies differ in their pins")
    for name in CELLS:
        if figures["cells"].get(name, 0) <= 0:
            fail(f"{path}: the group {name} has no cells")
    if figures["cells"]["sram"] != SRAMS:
        fail(f"{path}: {figures['cells']['sram']} SRAMs, expected {SRAMS}")
    for name in GROUPS:
        if not figures[name][3] > 0.0:
            fail(f"{path}: the group {name} has no power")
    for tile, power in figures["tile"].items():
        if not power[3] > 0.0:
            fail(f"{path}: u_tile_{tile} has no power")
    odd = [kind for kind in figures["clock_kinds"] if not kind.startswith(CLOCK_KINDS)]
    if odd or sum(figures["clock_kinds"].values()) != figures["cells"]["top_clock"]:
        fail(f"{path}: the clock tree holds cells other than buffers, inverters and clock gates ({' '.join(odd)})")
    return figures


def simulated_period(path, start_ns, end_ns):
    """Mean period of core_clk's rising edges in a window's VCD, in seconds."""
    code = None
    value = None
    edges = []
    time = 0
    try:
        file = open(path)
    except OSError:
        fail(f"missing VCD {path}")
    with file:
        for line in file:
            if code is None:
                words = line.split()
                if len(words) >= 5 and words[0] == "$var" and words[2] == "1" and words[4] == "core_clk":
                    code = words[3]
                elif words[:1] == ["$enddefinitions"]:
                    break
                continue
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "01xz" and line[1:].rstrip("\n") == code:
                if value == "0" and line[0] == "1":
                    edges.append(time)
                value = line[0]
    if code is None:
        fail(f"{path} has no core_clk")
    if len(edges) < 100:
        fail(f"{path}: {len(edges)} rising edges of core_clk")
    if edges[0] < start_ns * 1e3 - 1 or edges[-1] > end_ns * 1e3 + 1:
        fail(f"{path}: core_clk toggles outside the window")
    return (edges[-1] - edges[0]) / (len(edges) - 1) * 1e-12


def signoff_power(config):
    """The [power] tables and the core_clk period of a sign-off configuration and its includes."""
    tables = []
    periods = []
    files = [config]
    while files:
        name = files.pop()
        try:
            with open(name, "rb") as file:
                data = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {name}: {error}")
        include = data.get("include", [])
        files += [include] if isinstance(include, str) else include
        if "power" in data:
            tables.append((name, data["power"]))
        for clock in data.get("timing", {}).get("clock", []):
            if clock.get("name") == "core_clk" and "func" in clock.get("modes", ["func"]):
                periods.append((name, float(clock["period_ns"]) * 1e-9))
    return tables, periods


def tile_enable(load):
    path = f"tests/cases/{load}.cfg.hex"
    try:
        with open(path) as file:
            words = file.read().split()
        return int(words[3], 16)
    except (OSError, IndexError, ValueError):
        fail(f"cannot read TILE_EN from {path}")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def row(name, power, width=44):
    return f"{name:<{width}}" + "".join(f" {'' if value is None else mw(value):>9}" for value in power)


def add(*parts):
    return tuple(sum(values) for values in zip(*parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the folder of the power_<load>.txt files and windows.txt")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
    parser.add_argument("--development", action="store_true")
    parser.add_argument("--checks", required=True, help="the replay summary, one line a load and tile")
    args = parser.parse_args()

    figures = {load: read_figures(f"{args.folder}/power_{load}.txt") for load in LOADS}
    windows = {}
    try:
        with open(f"{args.folder}/windows.txt") as file:
            for line in file:
                words = line.split()
                if len(words) != 3:
                    fail(f"windows.txt: cannot read '{line.strip()}'")
                windows[words[0]] = (float(words[1]), float(words[2]))
    except OSError:
        fail(f"missing {args.folder}/windows.txt")
    if set(windows) != set(LOADS):
        fail("windows.txt lacks loads")
    try:
        with open(args.checks) as file:
            checks = [line.rstrip("\n") for line in file if line.strip()]
    except OSError:
        fail(f"missing replay summary {args.checks}")
    if len(checks) != TILES * len(LOADS):
        fail(f"{len(checks)} replay summaries, expected {TILES * len(LOADS)}")

    # The sign-off's power check runs at the typical corner unless [power] names one, and adds
    # macro_mw to each instance's Liberty power, which its IR analysis then takes.
    tables, periods = signoff_power(args.signoff)
    macro_mw = None
    for name, table in tables:
        if table.get("corner", "TT") != "TT":
            fail(f"{name} runs the power check at {table['corner']}, this script at TT")
        if table.get("mode", "func") != "func":
            fail(f"{name} runs the power check in mode {table['mode']}, this script in func")
        if "fakeram_256x64" in table.get("macro_mw", {}):
            macro_mw = (name, float(table["macro_mw"]["fakeram_256x64"]))
    if macro_mw is None:
        fail(f"no macro_mw.fakeram_256x64 under [power] in {args.signoff} or its includes")
    if len(periods) != 1:
        fail(f"{len(periods)} functional core_clk periods in {args.signoff} and its includes, expected 1")
    period_file, period = periods[0]
    for load in LOADS:
        sdc = figures[load]["period"]
        simulated = simulated_period(f"{args.folder}/vcd/{load}/top.vcd", *windows[load])
        for name, value in (("the SDC", sdc), ("the simulation", simulated)):
            if abs(value - period) > 1e-3 * period:
                fail(f"{load}: core_clk runs at {value * 1e9:.4f} ns in {name}, {period_file} signs off {period * 1e9:.4f} ns")
        figures[load]["simulated"] = simulated

    cells = {}
    for load in LOADS:
        row_figures = figures[load]
        row_figures["tiles"] = add(*row_figures["tile"].values())
        row_figures["top_cells"] = add(row_figures["top_logic"], row_figures["top_clock"])
        cells[load] = row_figures["top_cells"][3] + row_figures["tiles"][3]
    if not cells["workload"] > 0.0:
        fail("the workload's standard-cell power is not positive")

    header = [
        f"top netlist {args.top_netlist}",
        f"top parasitics {args.top_spef or 'none (development run)'}",
        f"tile netlist {args.tile_netlist}, parasitics {args.tile_spef} in each of the {TILES} instances",
    ]
    total, top_only, partial = figures["workload"]["drivers"]
    header.append(f"{total} drivers without parasitics, {top_only} of them at the top with loads, {partial} partly annotated")

    # one report a load
    sram_ir = macro_mw[1] * 1e-3
    for load in LOADS:
        row_figures = figures[load]
        start, end = windows[load]
        counts = row_figures["cells"]
        kinds = " ".join(f"{kind} {count}" for kind, count in sorted(row_figures["clock_kinds"].items()))
        sram = row_figures["sram"]
        top_level = add(row_figures["top_cells"], sram)
        both = add(top_level, row_figures["tiles"])
        lines = [f"Manaslu-SGE power, load {load}", ""] + header + [
            "corner TT (typical, the sign-off's power check), LVT and SLVT cells at 0.70 V and 25 C, mode func",
            f"core_clk period {row_figures['period'] * 1e9:.3f} ns in the SDC, {row_figures['simulated'] * 1e9:.4f} ns"
            f" in the simulation, {period * 1e9:.3f} ns signed off",
            f"window {start:.3f} to {end:.3f} ns ({end - start:.3f} ns), TILE_EN 0x{tile_enable(load):03X},"
            f" valid input at tiles 0x{row_figures['enable']:03X}",
            f"activity of every standard-cell pin from the simulations, {row_figures['pins']['top'][1]} at the top"
            f" and {row_figures['pins']['u_tile_0'][1]} in each tile",
            "zero-delay simulations, so no glitch power",
            "",
            f"{'power in mW':<44}" + "".join(f" {kind:>9}" for kind in KINDS),
        ]
        for tile in range(TILES):
            lines.append(row(f"u_tile_{tile}", row_figures["tile"][tile]))
        lines += [
            row(f"tile level, {TILES} copies", row_figures["tiles"]),
            "",
            row(f"top logic ({counts['top_logic']} cells)", row_figures["top_logic"]),
            row(f"top clock tree ({counts['top_clock']} cells)", row_figures["top_clock"]),
            row("top standard cells", row_figures["top_cells"]),
            row(f"SRAMs at the simulated activity ({SRAMS})", sram),
            row("top level", top_level),
            "",
            row("both levels", both),
            row("both levels, standard cells", add(row_figures["top_cells"], row_figures["tiles"])),
            "",
            f"top clock tree: {kinds}; {counts['top_gates']} clock gates, {counts['top_dummies']} dummy loads; its switching"
            " power is that of the clock nets",
            f"leakage {mw(both[2])} mW of {mw(both[3])} mW ({100 * both[2] / both[3]:.2f} %), standard cells"
            f" {mw(row_figures['top_cells'][2] + row_figures['tiles'][2])} mW, SRAMs {mw(sram[2])} mW",
            "",
            f"SRAMs as the IR analysis counts them, macro_mw.fakeram_256x64 = {macro_mw[1]:.1f} in {macro_mw[0]}",
            row(f"SRAMs at {macro_mw[1]:.1f} mW each", (None, None, None, SRAMS * sram_ir)),
            row(f"both levels, SRAMs at {macro_mw[1]:.1f} mW each", (None, None, None, both[3] - sram[3] + SRAMS * sram_ir)),
            row(f"SRAMs, Liberty and {macro_mw[1]:.1f} mW each (sign-off)", (None, None, None, sram[3] + SRAMS * sram_ir)),
            "",
            "OpenSTA's groups over both levels",
        ]
        for name in DESIGN_GROUPS:
            lines.append(row(f"  {name}", row_figures[f"design_{name}"]))
        lines.append(row("  design", row_figures["design"]))
        lines += [
            "",
            "ratio basis: total standard-cell power (internal, switching and leakage) of the twelve tile copies and the",
            "top's own cells with its clock tree, SRAMs left out",
            f"standard cells {mw(cells[load])} mW, workload {mw(cells['workload'])} mW",
        ]
        if load in LIMITS:
            ratio = cells[load] / cells["workload"]
            verdict = "PASS" if ratio <= LIMITS[load] else "FAIL"
            lines.append(f"ratio {load} {100 * ratio:.2f} % of workload, limit {100 * LIMITS[load]:.0f} %: {verdict}")
        else:
            lines.append("the reference of both ratios")
        if args.development:
            lines.append("DEVELOPMENT RUN: not the final netlists with their parasitics, and no result")
        with open(f"{args.folder}/power_{load}.rpt", "w") as file:
            file.write("\n".join(lines) + "\n")

    # the ratios
    lines = ["Manaslu-SGE standard-cell power at the bench's loads (TT, LVT and SLVT libraries)", ""] + header
    for load in LOADS:
        start, end = windows[load]
        lines.append(f"window {load} {start:.3f} to {end:.3f} ns ({end - start:.3f} ns)")
    lines += ["", "activity (standard-cell pins annotated of all)"]
    lines.append(f"{'load':<11} {'part':<9} {'annotated':>9} {'pins':>7}")
    for load in LOADS:
        for part, (annotated, pins) in figures[load]["pins"].items():
            lines.append(f"{load:<11} {part:<9} {annotated:>9} {pins:>7}")
    lines += ["", "tile replays on the tile netlist (output checks before every rising clock edge)"]
    lines += checks
    lines += ["", "The top runs gate-level with RTL tiles, and each tile replays its recorded ports on the tile netlist.",
              "Both simulations have zero delay, so the activity holds no glitches.", "", "power in mW"]
    header_line = (f"{'load':<11} {'top':>8} {'clock':>8} {'tiles':>8} {'cells':>8} {'sram':>8}"
                   + "".join(f" {'tile' + str(t):>7}" for t in range(TILES)))
    lines.append(header_line)
    for load in LOADS:
        row_figures = figures[load]
        lines.append(f"{load:<11} {mw(row_figures['top_cells'][3]):>8} {mw(row_figures['top_clock'][3]):>8}"
                     f" {mw(row_figures['tiles'][3]):>8} {mw(cells[load]):>8} {mw(row_figures['sram'][3]):>8}"
                     + "".join(f" {mw(row_figures['tile'][t][3]):>7}" for t in range(TILES)))
    lines += ["", "top includes its clock tree (clock); cells = top + tiles, the basis of the ratios", ""]
    failed = 0
    for load, limit in LIMITS.items():
        ratio = cells[load] / cells["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"ratio {load:<10} {100 * ratio:6.2f} % of workload, limit {100 * limit:.0f} %: {verdict}")
    lines.append("reports " + " ".join(f"power_{load}.rpt" for load in LOADS))
    if args.development:
        lines.append("DEVELOPMENT RUN: not the final netlists with their parasitics, and no result")
    with open(f"{args.folder}/ratios.rpt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        fail(f"{failed} power ratios over their limits")
    print("POWER RATIOS DEVELOPMENT" if args.development else "POWER RATIOS PASS")


if __name__ == "__main__":
    main()
