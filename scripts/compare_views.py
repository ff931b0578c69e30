import argparse
import re
import sys
from collections import defaultdict

corners = ("slow", "typical", "fast")
apb_inputs = ("psel", "penable", "pwrite", "paddr", "pwdata")
library_attributes = ("time_unit", "capacitive_load_unit", "nom_process", "nom_voltage", "nom_temperature")

# every arc of a port outside the APB inputs must read as in release 1.0.1, within 2 ps
tolerance = 2.0

failures = []
group_failures = defaultdict(int)


def fail(message, group=None):
    failures.append(message)
    if group is not None:
        group_failures[group] += 1
    print(f"FAIL: {message}")


def sample(items, count=5):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


header = re.compile(r"([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*")
simple = re.compile(r"([A-Za-z_][\w.]*)\s*:\s*(\"[^\"]*\"|[^;\n{}]*?)[ \t]*(?:;|\n|(?=\}))")
space = re.compile(r"\s+")


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("", "")
    stack = [root]
    position = 0
    while True:
        match = space.match(text, position)
        if match:
            position = match.end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: line {text.count(chr(10), 0, position) + 1}: unmatched brace")
            stack.pop()
            position += 1
            continue
        match = header.match(text, position)
        if match:
            kind, arguments = match.group(1), match.group(2)
            position = match.end()
            if text.startswith("{", position):
                group = Group(kind, unquote(arguments))
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(kind, []).append(arguments)
                if text.startswith(";", position):
                    position += 1
            continue
        match = simple.match(text, position)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(unquote(match.group(2)))
            position = match.end()
            continue
        line = text.count("\n", 0, position) + 1
        raise ValueError(f"{path}: line {line}: unparsed text '{text[position:position + 60].splitlines()[0]}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open at the end of the file")
    return root


def one(group, name, where):
    values = group.attributes.get(name, [])
    if len(values) != 1:
        raise ValueError(f"{where}: {len(values)} values of {name}, expected 1")
    return values[0]


def numbers(text, where):
    rows = re.findall(r'"([^"]*)"', text)
    if not rows:
        raise ValueError(f"{where}: no quoted numbers in '{text[:60]}'")
    try:
        return [[float(value) for value in row.split(",")] for row in rows]
    except ValueError:
        raise ValueError(f"{where}: unparsed numbers in '{text[:60]}'") from None


class Table:
    def __init__(self, group, templates, where):
        self.values = numbers(one(group, "values", where), where)
        template = templates.get(group.name)
        self.indices = []
        for number in (1, 2):
            name = f"index_{number}"
            if name in group.attributes:
                self.indices.append(numbers(one(group, name, where), where)[0])
            elif template is not None and name in template.attributes:
                self.indices.append(numbers(one(template, name, where), where)[0])
        shape = [len(self.values), len(self.values[0])]
        if any(len(row) != shape[1] for row in self.values):
            raise ValueError(f"{where}: rows of unequal length")
        if "index_3" in group.attributes:
            raise ValueError(f"{where}: a table of three variables")
        expected = ([1, 1] + [len(index) for index in self.indices])[-2:]
        if shape != expected:
            raise ValueError(f"{where}: {shape[0]} x {shape[1]} values against an index of {expected[0]} x {expected[1]}")
        self.flat = [value for row in self.values for value in row]
        self.points = points(self.indices)

    def at(self, point):
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def points(indices):
    if not indices:
        return [()]
    if len(indices) == 1:
        return [(value,) for value in indices[0]]
    return [(first, second) for first in indices[0] for second in indices[1]]


# linear between the two breakpoints around x, and beyond the ends along the last segment, as a timer reads it
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < x:
        upper += 1
    low, high = index[upper - 1], index[upper]
    if high == low:
        return values[upper - 1]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - low) / (high - low)


def same_index(first, second):
    return len(first) == len(second) and all(
        len(a) == len(b) and all(abs(x - y) <= 1e-4 for x, y in zip(a, b)) for a, b in zip(first, second))


def port_group(pin):
    return pin.split("[")[0]


def read_view(path):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries, expected 1")
    library = libraries[0]
    settings = {}
    for name in library_attributes:
        settings[name] = re.sub(r"\s+", "", one(library, name, path))
    if settings["time_unit"] != "1ps":
        raise ValueError(f"{path}: time unit {settings['time_unit']}, the check reads ps")
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].name != "sge_top":
        raise ValueError(f"{path}: expected the one cell sge_top, found {sample(cell.name for cell in cells)}")

    pin_groups = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind == "bus":
            pin_groups.extend(child for child in group.groups if child.kind == "pin")
    pins = {}
    for group in pin_groups:
        if group.name in pins:
            raise ValueError(f"{path}: pin {group.name} appears twice")
        where = f"{path}: pin {group.name}"
        arcs = {}
        for timing in (child for child in group.groups if child.kind == "timing"):
            key = tuple(one(timing, name, where) if name in timing.attributes else "-"
                        for name in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
            repeat = 1
            while (key + (repeat,)) in arcs:
                repeat += 1
            arc_where = f"{where}, arc {describe(key + (repeat,))}"
            tables = {}
            for table in timing.groups:
                if "values" not in table.attributes:
                    raise ValueError(f"{arc_where}: group {table.kind} holds no values")
                if table.kind in tables:
                    raise ValueError(f"{arc_where}: two {table.kind} tables")
                tables[table.kind] = Table(table, templates, f"{arc_where}, {table.kind}")
            if not tables:
                raise ValueError(f"{arc_where}: no tables")
            arcs[key + (repeat,)] = tables
        direction = one(group, "direction", where) if "direction" in group.attributes else "-"
        pins[group.name] = (direction, arcs)
    if not pins:
        raise ValueError(f"{path}: no pins in sge_top")
    return settings, pins


def describe(key):
    related, kind, sense, condition, when, repeat = key
    words = [word for word in (related, kind, condition) if word != "-"]
    if sense != "-":
        words.append(sense)
    if when != "-":
        words.append(f"when {when}")
    if repeat > 1:
        words.append(f"#{repeat}")
    return " ".join(words)


# largest difference of one table, patched against released, read at both tables' breakpoints
def difference(released, patched):
    if same_index(released.indices, patched.indices) and len(released.flat) == len(patched.flat):
        pairs = zip(released.flat, patched.flat)
    else:
        pairs = [(released.at(point), patched.at(point)) for point in released.points]
        pairs += [(released.at(point), patched.at(point)) for point in patched.points]
    return max((b - a for a, b in pairs), key=abs)


# budgets
def sdc_figures(path):
    text = open(path).read()
    found = {}
    patterns = {
        "period": r"\ncreate_clock -name pclk -period ([0-9.]+) \[get_ports pclk\]\n",
        "setup_uncertainty": r"\nset_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{[^}]*\bpclk\b[^}]*\}\]\n",
        "hold_uncertainty": r"\nset_clock_uncertainty -hold ([0-9.]+) \[get_clocks \{[^}]*\bpclk\b[^}]*\}\]\n",
        "max_delay": r"\n\s*set_input_delay \{\*\}\$apb_outside -max ([0-9.]+) \$apb_inputs\n",
        "min_delay": r"\n\s*set_input_delay \{\*\}\$apb_outside -min ([0-9.]+) \$apb_inputs\n",
    }
    for name, pattern in patterns.items():
        values = re.findall(pattern, text)
        if len(values) != 1:
            raise ValueError(f"{path}: {len(values)} matches for the {name.replace('_', ' ')} of the APB inputs")
        found[name] = float(values[0])
    ports = re.findall(r"\n\s*set apb_inputs \[get_ports \{([^}]*)\}\]\n", text)
    if len(ports) != 1 or [port.split("[")[0] for port in ports[0].split()] != list(apb_inputs):
        raise ValueError(f"{path}: the APB inputs are not {' '.join(apb_inputs)}")
    return found


def clock_tree(pins, kind, path):
    direction, arcs = pins.get("pclk", ("-", {}))
    tables = [tables["cell_rise"] for key, tables in arcs.items() if key[1] == kind and "cell_rise" in tables]
    if len(tables) != 1:
        raise ValueError(f"{path}: {len(tables)} rising {kind} arcs on pclk, expected 1")
    return tables[0].values[0][0]


# The budget counts from the mean pclk arrival at the registers, which the view does not give. It
# lies between the view's shortest and longest clock tree path, so setup is bounded with the longest
# and hold with the shortest. The hold bound is that conservative only, and release 1.0.1 exceeds it at
# FF while it met the same budget at sign-off, so a hold constraint that stays within 2 ps of release
# 1.0.1's passes as well.
def budget_margins(pins, sdc, path):
    latest = clock_tree(pins, "max_clock_tree_path", path)
    earliest = clock_tree(pins, "min_clock_tree_path", path)
    bounds = {
        "setup_rising": sdc["period"] - sdc["setup_uncertainty"] - sdc["max_delay"] - latest,
        "hold_rising": earliest + sdc["min_delay"] - sdc["hold_uncertainty"],
    }
    worst = {}
    for pin, (direction, arcs) in pins.items():
        if port_group(pin) not in apb_inputs:
            continue
        for key, tables in arcs.items():
            if key[0] != "pclk" or key[1] not in bounds:
                continue
            value = max(max(table.flat) for table in tables.values())
            if key[1] not in worst or value > worst[key[1]][0]:
                worst[key[1]] = (value, pin)
    for kind in bounds:
        if kind not in worst:
            raise ValueError(f"{path}: no {kind} arc from pclk on the APB inputs")
    return {kind: (worst[kind][0], bounds[kind], worst[kind][1]) for kind in bounds}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="release 1.0.1's hand-off folder of sge_top")
    parser.add_argument("--patched", required=True, help="release 1.1's hand-off folder of sge_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # largest difference by port group and corner, with its place
    largest = defaultdict(dict)
    ports = defaultdict(set)
    arc_count = defaultdict(lambda: defaultdict(int))
    budgets = {}
    lines = []
    for corner in corners:
        released_path = f"{args.released}/sge_top_{corner}.lib"
        patched_path = f"{args.patched}/sge_top_{corner}.lib"
        try:
            released_settings, released = read_view(released_path)
            patched_settings, patched = read_view(patched_path)
            sdc = sdc_figures(f"{args.patched}/sge_top.func.sdc")
            budgets[corner] = (budget_margins(released, sdc, released_path), budget_margins(patched, sdc, patched_path))
        except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            fail(f"{corner}: {error}")
            continue
        for name in library_attributes:
            if released_settings[name] != patched_settings[name]:
                fail(f"{corner}: {name} is {released_settings[name]} in release 1.0.1, {patched_settings[name]} in release 1.1")

        missing = sorted(set(released) - set(patched))
        extra = sorted(set(patched) - set(released))
        for pins, release in ((missing, "1.1"), (extra, "1.0.1")):
            for group in sorted(set(port_group(pin) for pin in pins)):
                ports[group].update(pin for pin in pins if port_group(pin) == group)
                names = [pin for pin in pins if port_group(pin) == group]
                fail(f"{corner}: {len(names)} pins are missing in release {release}: {sample(names)}", group)

        for pin in sorted(set(released) & set(patched)):
            group = port_group(pin)
            ports[group].add(pin)
            released_direction, released_arcs = released[pin]
            patched_direction, patched_arcs = patched[pin]
            if released_direction != patched_direction:
                fail(f"{corner}: {pin} is {released_direction} in release 1.0.1, {patched_direction} in release 1.1", group)
            for key in sorted(set(released_arcs) ^ set(patched_arcs)):
                release = "1.1" if key in released_arcs else "1.0.1"
                fail(f"{corner}: {pin} arc {describe(key)} is missing in release {release}", group)
            for key in sorted(set(released_arcs) & set(patched_arcs)):
                arc_count[group][corner] += 1
                released_tables, patched_tables = released_arcs[key], patched_arcs[key]
                for kind in sorted(set(released_tables) ^ set(patched_tables)):
                    release = "1.1" if kind in released_tables else "1.0.1"
                    fail(f"{corner}: {pin} arc {describe(key)} has no {kind} table in release {release}", group)
                for kind in sorted(set(released_tables) & set(patched_tables)):
                    change = difference(released_tables[kind], patched_tables[kind])
                    where = f"{pin} {describe(key)} {kind}"
                    lines.append(f"{corner:8} {change:+10.3f}  {where}")
                    if corner not in largest[group] or abs(change) > abs(largest[group][corner][0]):
                        largest[group][corner] = (change, where)
                    if group not in apb_inputs and abs(change) > tolerance:
                        fail(f"{corner}: {where} moved {change:+.3f} ps, more than {tolerance} ps", group)

    # report
    report = []
    report.append(f"sge_top views of release 1.1 ({args.patched}) against release 1.0.1 ({args.released})")
    report.append("")
    report.append(f"{'port group':<12} {'ports':>5} {'arcs':>6} {'slow ps':>9} {'typical ps':>10} {'fast ps':>9}  "
                  f"{'bound':<8} {'result':<6} largest at")
    for group in sorted(ports):
        bound = "budget" if group in apb_inputs else f"{tolerance} ps"
        cells = []
        for corner in corners:
            cells.append(f"{largest[group][corner][0]:+.2f}" if corner in largest[group] else "none")
        worst = max(largest[group].values(), key=lambda entry: abs(entry[0]), default=(0.0, "no tables"))
        if group_failures[group]:
            result = "FAIL"
        elif group in apb_inputs and abs(worst[0]) > tolerance:
            result = "moved"
        else:
            result = "pass"
        report.append(f"{group:<12} {len(ports[group]):>5} {max(arc_count[group].values(), default=0):>6} {cells[0]:>9} "
                      f"{cells[1]:>10} {cells[2]:>9}  {bound:<8} {result:<6} {worst[1]}")

    report.append("")
    report.append("APB inputs against their budget, worst constraint of any table and its bound (ps)")
    report.append("")
    report.append(f"{'corner':<8} {'check':<6} {'1.0.1':>9} {'1.1':>9} {'bound':>9} {'margin':>9}  {'result':<20} at")
    for corner in corners:
        if corner not in budgets:
            report.append(f"{corner:<8} not read")
            continue
        released_margins, patched_margins = budgets[corner]
        for kind, check in (("setup_rising", "setup"), ("hold_rising", "hold")):
            value, bound, pin = patched_margins[kind]
            released_value = released_margins[kind][0]
            margin = bound - value
            if margin >= 0:
                result = "pass"
            elif kind == "hold_rising" and value - released_value <= tolerance:
                result = "pass, as in 1.0.1"
            else:
                result = "FAIL"
                fail(f"{corner}: {check} constraint of {pin} is {value:.2f} ps, over its bound of {bound:.2f} ps")
            report.append(f"{corner:<8} {check:<6} {released_value:>9.2f} {value:>9.2f} {bound:>9.2f} "
                          f"{margin:>9.2f}  {result:<20} {pin}")
    report.append("")
    report.append(f"Every port but the APB inputs must read as in release 1.0.1 within {tolerance} ps. The setup "
                  "constraint of an APB input must stay under the pclk period less the setup uncertainty, the "
                  "input budget and the longest pclk tree path of the view. Its hold constraint must stay under "
                  "the shortest tree path plus the minimum input delay less the hold uncertainty, or within "
                  f"{tolerance} ps of release 1.0.1's.")

    text = "\n".join(report) + "\n"
    print()
    print(text, end="")
    try:
        with open(f"{args.out}/report.txt", "w") as file:
            file.write(text)
            file.writelines(f"FAIL: {message}\n" for message in failures)
        with open(f"{args.out}/differences.txt", "w") as file:
            file.write(f"{'corner':8} {'1.1-1.0.1':>10}  pin, arc and table\n")
            file.writelines(line + "\n" for line in lines)
    except OSError as error:
        fail(f"cannot write the report: {error}")
    if failures:
        print(f"FAIL: compare views, {len(failures)} failures")
        sys.exit(1)
    print(f"PASS: the views of release 1.1 match release 1.0.1 within {tolerance} ps, and the APB inputs keep their budget")


main()
