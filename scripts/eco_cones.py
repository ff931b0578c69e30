"""Functional patch of a frozen netlist from two syntheses of the same top.

The released and the patched RTL are synthesized with the same settings. An input pin of a register,
clock gate or macro in the patched netlist is changed when its cell is new, or when Yosys cannot prove
the logic in front of it equal to the released logic, with registers, macros and ports as the common
inputs. The cones of the changed pins are copied whole, back to registers, macros and ports, and the
result is an edit list in JSON for the ECO's netlist step.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def db_name(token):
    # yosys writes escaped identifiers, the database keeps their brackets escaped
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for match in re.finditer(r"\\\S+|[^\s,]+", text):
        nets.append(match.group(0))
    return nets


class Netlist:
    def __init__(self, path, directions, aliases=False):
        self.cells = {}
        self.aliases = []
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if not match:
                    fail(f"{path}: port declaration '{statement}' not understood")
                direction, _, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[db_name(bit)] = direction.upper()
                continue
            if words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                    if not aliases or not match:
                        fail(f"{path}: assign statement '{statement[:80]}' not expected")
                    self.aliases.append((db_name(match.group(1)), db_name(match.group(2))))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                fail(f"{path}: statement '{statement[:80]}' not understood")
            master, name, pins = match.groups()
            if master not in directions:
                fail(f"{path}: no LEF for {master} ({name})")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, flags=re.S):
                nets = split_nets(pin.group(2))
                if len(nets) == 1:
                    connections[pin.group(1)] = db_name(nets[0])
                else:
                    for i, net in enumerate(reversed(nets)):
                        connections[f"{pin.group(1)}[{i}]"] = db_name(net)
            for pin in connections:
                if pin not in directions[master]:
                    fail(f"{path}: {master} has no pin {pin} ({name})")
            self.cells[db_name(name)] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in COMBINATIONAL

    def inputs(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.directions[master][pin] != "OUTPUT"]


COMBINATIONAL = set()


def new_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", text) + "_" + hashlib.sha1(text.encode()).hexdigest()[:8]


def cone_module(netlist, module, candidates=()):
    """The combinational logic of a netlist, from its leaves to its sinks: inputs, outputs and body."""
    def name(net):
        if re.match(r"^\d+'[bh][01]$", net):
            return net
        if net not in netlist.driver:
            return identifier("port " + net) if net in netlist.ports else "1'b0"
        cell, pin = netlist.driver[net]
        if netlist.is_leaf_cell(cell):
            return identifier(f"leaf {cell}/{pin}")
        return identifier(f"{module} net {net}")

    inputs = set()
    outputs = {}
    lines = []
    for cell, (master, connections) in sorted(netlist.cells.items()):
        if netlist.is_leaf_cell(cell):
            for pin, net in netlist.inputs(cell):
                outputs[identifier(f"sink {cell}/{pin}")] = name(net)
            continue
        pins = []
        for pin, net in sorted(connections.items()):
            pins.append(f".{pin}({name(net)})")
        lines.append(f"  {master} {identifier(module + ' cell ' + cell)} ({', '.join(pins)});")
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT":
            outputs[identifier(f"sink port {port}")] = name(port)
    for net in candidates:
        outputs[identifier(f"reuse {net}")] = name(net)
    for net in list(netlist.ports) + list(netlist.driver):
        wire = name(net)
        if wire.startswith("n_") and not wire.startswith(f"n_{module}_net_"):
            inputs.add(wire)
    wires = {identifier(f"{module} net {net}") for net in netlist.driver if not netlist.is_leaf_cell(netlist.driver[net][0])}
    return inputs, outputs, wires, lines


def write_cone_module(module, path, cones, inputs, sinks):
    _, outputs, wires, lines = cones
    with open(path, "w") as out:
        out.write(f"module {module} ({', '.join(sorted(inputs) + sorted(sinks))});\n")
        for wire in sorted(inputs):
            out.write(f"  input {wire};\n")
        for wire in sorted(sinks):
            out.write(f"  output {wire};\n")
        for wire in sorted(wires):
            out.write(f"  wire {wire};\n")
        out.write("\n".join(lines) + "\n")
        for wire in sorted(sinks):
            out.write(f"  assign {wire} = {outputs[wire]};\n")
        out.write("endmodule\n")


def unproven(released, patched, candidates, liberty, work):
    """The sinks common to both netlists, or else the nets of the same name given, that Yosys does not
    prove equal. Each group of outputs has a run of its own, because an unproven output would stand for
    its gold side in the proofs behind it."""
    old_cones = cone_module(released, "released", candidates)
    new_cones = cone_module(patched, "patched", candidates)
    inputs = old_cones[0] | new_cones[0]
    if candidates:
        sinks = {identifier(f"reuse {net}") for net in candidates}
    else:
        sinks = set(old_cones[1]) & set(new_cones[1])
    work.mkdir(parents=True, exist_ok=True)
    write_cone_module("released", work / "released.v", old_cones, inputs, sinks)
    write_cone_module("patched", work / "patched.v", new_cones, inputs, sinks)
    script = work / "equiv.ys"
    with open(script, "w") as out:
        for lib in liberty:
            out.write(f"read_liberty -ignore_miss_func {lib}\n")
        out.write(f"read_verilog {work / 'released.v'}\nread_verilog {work / 'patched.v'}\n")
        out.write("hierarchy -check\nflatten\nopt_clean\n")
        out.write("equiv_make released patched equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "equiv.log"), str(script)], capture_output=True, text=True)
    log = (work / "equiv.log").read_text() if (work / "equiv.log").exists() else ""
    if result.returncode != 0:
        fail(f"yosys equivalence of the cones failed, see {work / 'equiv.log'}: {result.stderr[-400:]}")
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not match:
        fail(f"no equiv_status summary in {work / 'equiv.log'}")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+_gate", log))
    if len(unproven) != int(match.group(3)):
        fail(f"{match.group(3)} unproven cells counted, {len(unproven)} named in {work / 'equiv.log'}")
    return int(match.group(1)), unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cells, with their functions")
    parser.add_argument("--work", default="/tmp")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    for master, pins in directions.items():
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        if len(outputs) == 1 and not SEQUENTIAL.match(master) and "_ASAP7_" in master:
            COMBINATIONAL.add(master)

    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    frozen = Netlist(args.frozen, directions, aliases=True)
    if set(released.ports) != set(patched.ports):
        fail("the patched top has other ports than the released one")
    # sinks: every input pin of a register, clock gate or macro
    def sinks(netlist):
        found = {}
        for name, (master, connections) in netlist.cells.items():
            if not netlist.is_leaf_cell(name):
                continue
            for pin, net in netlist.inputs(name):
                found[(name, pin)] = net
        return found

    old_sinks = sinks(released)
    new_sinks = sinks(patched)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="eco_cones_", dir=args.work))
    compared, different = unproven(released, patched, (), args.liberty, work / "sinks")
    common = [key for key in new_sinks if key in old_sinks]
    outputs = len([p for p in patched.ports if patched.ports[p] == "OUTPUT"])
    if compared != len(common) + outputs:
        fail(f"{compared} cones compared, {len(common)} common sinks and {outputs} output ports expected")
    changed = []
    for key in sorted(new_sinks):
        name, pin = key
        if name not in released.cells:
            changed.append(key)
        elif key not in old_sinks:
            fail(f"{name}/{pin} is new on a released cell")
        elif released.cells[name][0] != patched.cells[name][0]:
            fail(f"{name} is {released.cells[name][0]} in the released synthesis and {patched.cells[name][0]} now")
        elif identifier(f"sink {name}/{pin}") in different:
            changed.append(key)
    removed = sorted(name for name in released.cells if name not in patched.cells and released.is_leaf_cell(name))
    for port in patched.ports:
        if patched.ports[port] == "OUTPUT" and identifier(f"sink port {port}") in different:
            fail(f"output port {port} has a new cone; ports are not patched")
    print(f"cones compared: {compared}, unproven: {len(different)} (log {work / 'sinks' / 'equiv.log'})")

    # nets in the changed cones whose name the released synthesis and the frozen netlist also hold, with
    # the same driving cell, are reused where proven equal, until no proof leans on an unproven net
    cone_nets = set()
    stack = [patched.cells[name][1][pin] for name, pin in changed]
    while stack:
        net = stack.pop()
        if net in cone_nets or net not in patched.driver:
            continue
        cone_nets.add(net)
        cell = patched.driver[net][0]
        if not patched.is_leaf_cell(cell):
            stack.extend(n for _, n in patched.inputs(cell))
    candidates = set()
    for net in cone_nets:
        cell = patched.driver[net][0]
        if patched.is_leaf_cell(cell) or net not in released.driver or net not in frozen.driver:
            continue
        if released.is_leaf_cell(released.driver[net][0]) or frozen.driver[net][0] != released.driver[net][0]:
            continue
        candidates.add(net)
    named = len(candidates)
    round_number = 0
    while candidates:
        round_number += 1
        compared, failed = unproven(released, patched, sorted(candidates), args.liberty, work / f"reuse{round_number}")
        if compared != len(candidates):
            fail(f"{compared} nets compared, {len(candidates)} expected")
        failed_nets = {net for net in candidates if identifier(f"reuse {net}") in failed}
        if not failed_nets:
            break
        candidates -= failed_nets
    reusable = candidates
    print(f"nets of the changed cones: {len(cone_nets)}, of the same name in the frozen netlist: {named}, "
          f"proven equal: {len(reusable)} ({round_number} rounds)")

    # copy the cones
    new_cells = {}
    new_nets = set()
    reused = set()
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if re.match(r"^\d+'[bh][01]$", net):
            fail(f"constant {net} on a changed cone")
        if net not in patched.driver:
            if net not in patched.ports:
                fail(f"{net} has no driver in {args.patched}")
            ref = {"kind": "port", "name": net}
        else:
            name, pin = patched.driver[net]
            if net in reusable:
                ref = {"kind": "frozen", "name": net}
                reused.add(net)
            elif patched.is_leaf_cell(name):
                if name in released.cells:
                    ref = {"kind": "output", "cell": name, "pin": pin}
                else:
                    ref = {"kind": "new", "name": new_name(args.prefix + "net_", net)}
                    new_nets.add(ref["name"])
            else:
                ref = {"kind": "new", "name": new_name(args.prefix + "net_", net)}
                new_nets.add(ref["name"])
                cell = new_name(args.prefix, name)
                if cell not in new_cells:
                    master, connections = patched.cells[name]
                    new_cells[cell] = {"master": master, "pins": {}}
                    net_refs[net] = ref
                    for in_pin, in_net in patched.inputs(name):
                        new_cells[cell]["pins"][in_pin] = reference(in_net)
                    new_cells[cell]["pins"][pin] = ref
        net_refs[net] = ref
        return ref

    sys.setrecursionlimit(100000)
    edits = []
    new_registers = {}
    for name, pin in changed:
        master, connections = patched.cells[name]
        net = connections[pin]
        if master.startswith("ICG") and pin == "CLK" or SEQUENTIAL.match(master) and pin == "CLK":
            source = patched.driver.get(net)
            if net == "core_clk" or net == "pclk":
                ref = {"kind": "clock", "name": net}
            elif source and patched.cells[source[0]][0].startswith("ICG"):
                ref = reference(net)
            else:
                fail(f"{name}/{pin} is clocked by {net}, neither a clock port nor a clock gate")
        elif pin == "SE" and net == "scan_en":
            ref = {"kind": "scan_enable", "name": net}
        else:
            ref = reference(net)
        if name in released.cells:
            edits.append({"cell": name, "pin": pin, "net": ref})
        else:
            new_registers.setdefault(name, {"master": master, "pins": {}})["pins"][pin] = ref
    for name, entry in new_registers.items():
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT" and net in net_refs:
                entry["pins"][pin] = net_refs[net]
            elif directions[master][pin] == "OUTPUT":
                entry["pins"][pin] = reference(net) if net in patched.driver else None
    for name, entry in new_registers.items():
        for pin, ref in list(entry["pins"].items()):
            if ref is None:
                fail(f"{name}/{pin} drives nothing that the patch needs")

    result = {
        "changed_pins": [f"{n}/{p}" for n, p in changed if n in released.cells],
        "new_registers": new_registers,
        "new_cells": new_cells,
        "new_nets": sorted(new_nets),
        "reconnect": edits,
        "removed_registers": removed,
        "reused_nets": sorted(reused),
    }
    json.dump(result, open(args.out, "w"), indent=1, sort_keys=True)
    kinds = Counter(entry["master"] for entry in list(new_cells.values()) + list(new_registers.values()))
    print(f"changed pins of released cells: {len(result['changed_pins'])}")
    for item in result["changed_pins"]:
        print(f"  {item}")
    print(f"new registers and clock gates: {len(new_registers)}")
    print(f"new combinational cells: {len(new_cells)}, new nets: {len(new_nets)}, "
          f"frozen nets reused: {len(reused)} of {len(reusable)} proven equal of {len(candidates)} of the same name")
    print(f"registers removed: {len(removed)}")
    print("cells by master: " + ", ".join(f"{m} {c}" for m, c in sorted(kinds.items())))


if __name__ == "__main__":
    main()
