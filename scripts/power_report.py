"""Form the power ratios from the per-load figures of scripts/power_ratios.tcl and write the report."""
import argparse
import sys

LOADS = ("workload", "idle", "four_tiles")
LIMITS = {"idle": 0.15, "four_tiles": 0.45}
TILES = 12


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_figures(path):
    figures = {"tile": {}, "pins": {}}
    try:
        file = open(path)
    except OSError:
        fail(f"missing figures {path}")
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if words[0] == "tile" and len(words) == 3:
                    figures["tile"][int(words[1])] = float(words[2])
                elif words[0] in ("top", "sram", "design") and len(words) == 2:
                    figures[words[0]] = float(words[1])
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
    for key in ("top", "sram", "design", "enable", "drivers"):
        if key not in figures:
            fail(f"{path} has no {key} line")
    if sorted(figures["tile"]) != list(range(TILES)) or len(figures["pins"]) != TILES + 1:
        fail(f"{path} lacks tiles")
    return figures


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the folder of the power_<load>.txt files and windows.txt")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--development", action="store_true")
    parser.add_argument("--checks", required=True, help="the replay summary, one line a load and tile")
    args = parser.parse_args()

    figures = {load: read_figures(f"{args.folder}/power_{load}.txt") for load in LOADS}
    windows = {}
    with open(f"{args.folder}/windows.txt") as file:
        for line in file:
            words = line.split()
            if len(words) != 3:
                fail(f"windows.txt: cannot read '{line.strip()}'")
            windows[words[0]] = (float(words[1]), float(words[2]))
    if set(windows) != set(LOADS):
        fail("windows.txt lacks loads")
    with open(args.checks) as file:
        checks = [line.rstrip("\n") for line in file if line.strip()]
    if len(checks) != TILES * len(LOADS):
        fail(f"{len(checks)} replay summaries, expected {TILES * len(LOADS)}")

    cells = {}
    for load in LOADS:
        cells[load] = figures[load]["top"] + sum(figures[load]["tile"].values())
    if not cells["workload"] > 0.0:
        fail("the workload's standard-cell power is not positive")

    lines = [
        "Manaslu-SGE standard-cell power at the bench's loads (TT, LVT and SLVT libraries)",
        "",
        f"top netlist {args.top_netlist}",
        f"top parasitics {args.top_spef or 'none (development run)'}",
        f"tile netlist {args.tile_netlist}, parasitics {args.tile_spef} in each of the {TILES} instances",
    ]
    total, top_only, partial = figures["workload"]["drivers"]
    lines.append(f"{total} drivers without parasitics, {top_only} of them at the top with loads, {partial} partly annotated")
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
    header = f"{'load':<11} {'top':>8} {'tiles':>8} {'cells':>8} {'sram':>8}" + "".join(f" {'tile' + str(t):>7}" for t in range(TILES))
    lines.append(header)
    for load in LOADS:
        row = figures[load]
        tiles = sum(row["tile"].values())
        lines.append(f"{load:<11} {mw(row['top']):>8} {mw(tiles):>8} {mw(cells[load]):>8} {mw(row['sram']):>8}"
                     + "".join(f" {mw(row['tile'][t]):>7}" for t in range(TILES)))
    lines.append("")
    failed = 0
    for load, limit in LIMITS.items():
        ratio = cells[load] / cells["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"ratio {load:<10} {100 * ratio:6.2f} % of workload, limit {100 * limit:.0f} %: {verdict}")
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
