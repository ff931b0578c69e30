"""Copy final netlists for a gate-level simulation with the kit's cell models.

The kit has Verilog models of the RVT cells only. The threshold voltages share function and pins, so every LVT or
SLVT cell is renamed to its RVT twin, and a cell without a twin fails the copy. Verilator refuses an instance with the name of a net in the same module, which the clock tree makes, and
the net is renamed in the copy because the power analysis matches the instance names.
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+(?:\s|$)|[A-Za-z_][\w$]*|\s+|.", re.S)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
PRIMITIVE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")
FLAVOUR = re.compile(r"^([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)$")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def defined(paths):
    names = set()
    for path in paths:
        with open(path) as file:
            names.update(PRIMITIVE.findall(file.read()))
    return names


def split_modules(lines):
    modules, current = [], None
    for line in lines:
        if current is None and MODULE.match(line):
            current = []
        if current is not None:
            current.append(line)
            if line.strip() == "endmodule":
                modules.append(current)
                current = None
    if current is not None:
        fail("a netlist ends inside a module")
    return modules


def key(name):
    return name.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", nargs="+", required=True, help="the RVT cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="modules defined elsewhere, such as the SRAM")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    kit = defined(args.kit)
    lines = []
    for path in args.netlists:
        with open(path) as file:
            lines += file.read().split("\n")
    modules = split_modules(lines)
    names = {key(MODULE.match(module[0])[1]) for module in modules}

    renamed_cells = {}
    nets_renamed = 0
    text = []
    for module in modules:
        nets, ports, instances = set(), set(), set()
        for line in module:
            found = WIRE.match(line)
            if found:
                nets.add(key(found[1]))
            found = PORT.match(line)
            if found:
                ports.add(key(found[1]))
            found = INSTANCE.match(line)
            if found and found[2] not in ("module", "wire", "input", "output", "inout", "assign"):
                instances.add(key(found[4]))
        clash = nets & instances
        if clash & ports:
            fail(f"the port {sorted(clash & ports)[0]} has the name of an instance")
        nets_renamed += len(clash)

        for line in module:
            found = INSTANCE.match(line)
            head, rest = "", line
            if found and found[2] not in ("module", "wire", "input", "output", "inout", "assign"):
                cell = found[2]
                if cell not in names and cell not in args.macros:
                    flavour = FLAVOUR.match(cell)
                    twin = f"{flavour[1]}_R" if flavour else cell
                    if twin not in kit:
                        fail(f"the cell {cell} has no model")
                    renamed_cells[cell] = twin
                    cell = twin
                head = found[1] + cell + found[3] + found[4] + found[5]
                rest = line[found.end():]
            if clash:
                tokens = TOKEN.findall(rest)
                for number, token in enumerate(tokens):
                    if key(token) in clash:
                        name = key(token)
                        tokens[number] = f"{name}_net " if name.startswith("\\") else f"{name}_net"
                rest = "".join(tokens)
            text.append(head + rest)
    with open(args.out, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"{len(modules)} modules, {len(renamed_cells)} cells renamed to their RVT twins, "
          f"{nets_renamed} nets renamed apart from instances")


if __name__ == "__main__":
    main()
