import os
import re
import sys

import odb

build = os.environ["BUILD"]
block = os.environ["BLOCK"]
eco = f"{build}/{block}"
reports = f"{eco}/reports"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# The routed nets' wiring is spliced into the placed design as DEF text: the Python binding of the wire
# decoder cannot return a patch rectangle, and DEF carries every kind of wiring that the router writes.
def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    entries = re.split(r"\n(?=    - )", "\n" + match.group(2).rstrip("\n"))
    entries = [entry.strip("\n") for entry in entries if entry.strip()]
    if len(entries) != int(match.group(1)):
        fail(f"{name}: {len(entries)} entries read, {match.group(1)} declared")
    return match, {entry.split()[1]: entry for entry in entries}


placed = odb.dbDatabase.create()
odb.read_db(placed, f"{eco}/eco1_place.odb")
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{eco}/eco1_routed.odb")
odb.write_def(placed.getChip().getBlock(), f"{eco}/eco1_place.def")
odb.write_def(routed.getChip().getBlock(), f"{eco}/eco1_routed.def")
placed_text = open(f"{eco}/eco1_place.def").read()
routed_text = open(f"{eco}/eco1_routed.def").read()

names = [line.strip() for line in open(f"{reports}/eco1_rerouted.txt") if line.strip()]
nets_match, placed_nets = section(placed_text, "NETS")
_, routed_nets = section(routed_text, "NETS")
def_names = {}
for entry_name in placed_nets:
    def_names[entry_name.replace("\\", "")] = entry_name
spliced = 0
for name in names:
    key = def_names.get(name.replace("\\", ""))
    if key is None or key not in routed_nets:
        fail(f"net {name} is missing from the placed or the routed DEF")
    if "+ ROUTED" not in routed_nets[key]:
        fail(f"net {name} has no wiring in the routed DEF")
    placed_nets[key] = routed_nets[key]
    spliced += 1
nets = "\n".join(placed_nets.values())
text = placed_text[:nets_match.start()] + f"NETS {len(placed_nets)} ;\n{nets}\nEND NETS" + placed_text[nets_match.end():]

# vias that the router made for the routed nets
if re.search(r"^VIAS \d+ ;", routed_text, re.M):
    _, routed_vias = section(routed_text, "VIAS")
    if re.search(r"^VIAS \d+ ;", text, re.M):
        vias_match, placed_vias = section(text, "VIAS")
        added = {name: via for name, via in routed_vias.items() if name not in placed_vias}
        placed_vias.update(added)
        vias = "\n".join(placed_vias.values())
        text = text[:vias_match.start()] + f"VIAS {len(placed_vias)} ;\n{vias}\nEND VIAS" + text[vias_match.end():]
    elif routed_vias:
        fail("the routed DEF has vias and the placed one has no VIAS section")
open(f"{eco}/eco1_restored.def", "w").write(text)

# A new database reads the spliced design on fresh LEFs, the same ones as the placed database's. Cells
# that kept the placed design's access points beside instances that lost theirs in DEF crash the router
# (dbMPin::getPinAccess).
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lefs = {"asap7_tech_1x_201209": f"{platform}/asap7_tech_1x_201209.lef"}
for lib in placed.getLibs():
    name = lib.getName()
    if name == "sge_tile":
        lefs[name] = f"{build}/sge_top/views/sge_tile.lef"
    else:
        lefs[name] = f"{platform}/{name}.lef"
if placed.getTech().getName() != "asap7_tech_1x_201209":
    fail(f"the placed database's technology is {placed.getTech().getName()}")
for path in lefs.values():
    if not os.path.exists(path):
        fail(f"missing {path}")
fresh = odb.dbDatabase.create()
odb.read_lef(fresh, lefs["asap7_tech_1x_201209"])
for name, path in lefs.items():
    if name != "asap7_tech_1x_201209":
        odb.read_lef(fresh, path)
chip = odb.read_def(fresh.getTech(), f"{eco}/eco1_restored.def")
if chip is None:
    fail(f"{eco}/eco1_restored.def could not be read")
placed = fresh
restored = placed.getChip().getBlock()
for name in names:
    net = restored.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"net {name} has no wire after the splice")
odb.write_db(placed, f"{eco}/eco1_restored.odb")
print(f"INFO: wiring of {spliced} routed nets spliced into the placed design")
