import json
import re
import sys
from collections import Counter, defaultdict

import pya

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def sample(items, count=3):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# layer map
def read_layer_map(path):
    text = open(path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError(f"{path}: no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))
    pins = {name[:-4]: number for name, number in layers.items() if name.endswith(".PIN")}
    labels = {name[:-6]: number for name, number in layers.items() if name.endswith(".LABEL")}
    if not pins or "DIEAREA" not in layers:
        raise ValueError(f"{path}: no pin or die area layers in the layer map")
    return pins, labels, layers["DIEAREA"]


# lef
def read_lef(path, macro):
    tokens = []
    for line in open(path):
        tokens.extend(line.split("#")[0].replace(";", " ; ").split())
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    database = None
    found = None
    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    database = int(words[2])
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            body = {"size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
            while tokens[position] != "END":
                key = tokens[position]
                if key == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            position += 1
                            layer = None
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT" and layer and len(words) == 5:
                                    pin["shapes"][(layer, tuple(float(value) for value in words[1:]))] += 1
                                else:
                                    raise ValueError(f"{path}: pin {pin_name}: cannot read '{' '.join(words)}'")
                            position += 1
                        else:
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = " ".join(words[1:])
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                            elif words[0] not in ("SHAPE",) and not words[0].startswith("ANTENNA"):
                                raise ValueError(f"{path}: pin {pin_name}: cannot read '{' '.join(words)}'")
                    if tokens[position + 1] != pin_name:
                        raise ValueError(f"{path}: pin {pin_name} closed as {tokens[position + 1]}")
                    position += 2
                    if pin_name in body["pins"]:
                        raise ValueError(f"{path}: pin {pin_name} given twice")
                    body["pins"][pin_name] = pin
                elif key == "OBS":
                    position = tokens.index("END", position) + 1
                else:
                    words = statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        body["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        body["origin"] = (float(words[1]), float(words[2]))
                    elif words[0] == "FOREIGN":
                        body["foreign"] = words[1:]
            position += 2
            if name == macro:
                found = body
        else:
            position += 1
    if database is None:
        raise ValueError(f"{path}: no DATABASE MICRONS")
    if found is None:
        raise ValueError(f"{path}: no MACRO {macro}")
    if found["size"] is None:
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    found["database"] = database
    return found


# gds
def read_gds(path, cell_name, pin_layers, label_layers, die_layer):
    layout = pya.Layout()
    layout.read(path)
    top_names = [cell.name for cell in layout.top_cells()]
    if top_names != [cell_name]:
        raise ValueError(f"{path}: top cells {top_names}, expected exactly {cell_name}")
    cell = layout.cell(cell_name)
    numbers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
               for index in layout.layer_indexes()}
    boxes = defaultdict(list)
    texts = defaultdict(list)
    for metal, number in pin_layers.items():
        if number not in numbers:
            continue
        for shape in cell.shapes(numbers[number]).each():
            box = shape.box if shape.is_box() else None
            if box is None and shape.is_polygon() and shape.polygon.is_box():
                box = shape.polygon.bbox()
            if box is None:
                raise ValueError(f"{path}: a pin shape on {metal} ({number[0]}/{number[1]}) is no rectangle: {shape}")
            net = shape.property(1)
            if net is None:
                raise ValueError(f"{path}: pin shape {box} on {metal} has no net name")
            boxes[metal].append(((box.left, box.bottom, box.right, box.top), net))
    for metal, number in label_layers.items():
        if number not in numbers:
            continue
        for shape in cell.shapes(numbers[number]).each():
            if not shape.is_text():
                raise ValueError(f"{path}: a shape on the label layer of {metal} is no text: {shape}")
            texts[metal].append((shape.text_string, shape.text_pos.x, shape.text_pos.y))

    # pin datatypes the map does not name would hold pins that no check sees
    pin_datatypes = {number[1] for number in pin_layers.values()}
    for number, index in numbers.items():
        if number[1] in pin_datatypes and number not in pin_layers.values() and not cell.shapes(index).is_empty():
            raise ValueError(f"{path}: pin shapes on {number[0]}/{number[1]}, a layer the map does not name")

    if die_layer not in numbers:
        raise ValueError(f"{path}: no die area layer {die_layer[0]}/{die_layer[1]}")
    dies = [shape.box for shape in cell.shapes(numbers[die_layer]).each() if shape.is_box()]
    if len(dies) != 1 or cell.shapes(numbers[die_layer]).size() != 1:
        raise ValueError(f"{path}: expected one die area rectangle, found {cell.shapes(numbers[die_layer]).size()} shapes")
    die = dies[0]
    bbox = cell.bbox()
    return {
        "dbu": layout.dbu,
        "boxes": boxes,
        "texts": texts,
        "die": (die.left, die.bottom, die.right, die.top),
        "bbox": (bbox.left, bbox.bottom, bbox.right, bbox.top),
    }


# netlist
def read_netlist(path, module):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$",
                         statement, re.S)
        if not words:
            continue
        direction, high, low, names = words.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name):
                raise ValueError(f"{path}: cannot read port declaration '{statement.strip()}'")
            name = name.lstrip("\\")
            if name in declared:
                raise ValueError(f"{path}: port {name} declared twice")
            declared.add(name)
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    listed = {name.lstrip("\\") for name in listed}
    if listed != declared:
        raise ValueError(f"{path}: ports listed but not declared: {sample(listed - declared)}; "
                         f"declared but not listed: {sample(declared - listed)}")
    return ports


def read_liberty_pins(path):
    directions = {"input": "input", "output": "output", "tristate": "output", "bidirect": "inout"}
    pins = {}
    for line in open(path):
        name, direction = line.split()
        if direction not in directions:
            raise ValueError(f"{path}: pin {name} has direction {direction}")
        pins[name] = directions[direction]
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def read_yosys_ports(path, module):
    modules = json.load(open(path))["modules"]
    if module not in modules:
        raise ValueError(f"{path}: Yosys read no cell {module}")
    ports = {}
    for name, port in modules[module]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for bit in range(offset, offset + width):
            ports[f"{name}[{bit}]"] = port["direction"]
    return ports


# comparison of one level
def check_level(level, folder, layer_map, liberty_pins):
    pin_layers, label_layers, die_layer = read_layer_map(layer_map)
    lef = read_lef(f"{folder}/{level}.lef", level)
    gds = read_gds(f"{folder}/{level}.gds", level, pin_layers, label_layers, die_layer)
    netlist = read_netlist(f"{folder}/{level}.v", level)
    started = len(failures)

    # lef rectangles in gds units
    scale = 1 / gds["dbu"]

    def units(value, where):
        scaled = value * scale
        if abs(scaled - round(scaled)) > 1e-6:
            fail(f"{level}: {where}: {value} um is off the gds grid of {gds['dbu']} um")
        return round(scaled)

    lef_shapes = {}
    for name, pin in lef["pins"].items():
        lef_shapes[name] = Counter()
        for (layer, rect), count in pin["shapes"].items():
            if layer not in pin_layers:
                fail(f"{level}: lef pin {name} on {layer}, which has no pin layer in the gds map")
                continue
            lef_shapes[name][(layer, tuple(units(value, f"pin {name}") for value in rect))] += count

    # Pin shapes carry their net's name, which differs from the pin's where a net drives several
    # ports (a tie cell on spare read data), so a shape takes the name of the label on it and falls
    # back on its net only where it has none (the further rectangles of a supply pin).
    gds_shapes = defaultdict(Counter)
    labelled = set()
    misplaced = []
    renamed = set()
    for metal, boxes in gds["boxes"].items():
        texts = gds["texts"].get(metal, [])
        for box, net in boxes:
            left, bottom, right, top = box
            names = {text for text, x, y in texts if left <= x <= right and bottom <= y <= top}
            if len(names) > 1:
                fail(f"{level}: gds pin shape {box} on {metal} holds the labels {sample(names)}")
                continue
            name = names.pop() if names else net
            if name != net:
                renamed.add(name)
            gds_shapes[name][(metal, box)] += 1
        for text, x, y in texts:
            if any(left <= x <= right and bottom <= y <= top for (left, bottom, right, top), _ in boxes):
                labelled.add((text, metal))
            else:
                misplaced.append(f"{text} on {metal} at ({x * gds['dbu']:g}, {y * gds['dbu']:g})")
    for metal, texts in gds["texts"].items():
        if metal not in gds["boxes"]:
            misplaced.extend(f"{text} on {metal} at ({x * gds['dbu']:g}, {y * gds['dbu']:g})" for text, x, y in texts)
    if misplaced:
        fail(f"{level}: {len(misplaced)} gds labels on no pin shape: {sample(misplaced)}")
    unlabelled = [f"{name} on {metal}" for name, counter in gds_shapes.items()
                  for metal in {metal for metal, _ in counter} if (name, metal) not in labelled]
    if unlabelled:
        fail(f"{level}: {len(unlabelled)} pin layers without a gds label: {sample(unlabelled)}")

    # names
    lef_names = set(lef["pins"])
    gds_names = set(gds_shapes)
    if lef_names - gds_names:
        fail(f"{level}: lef pins without gds pin shapes: {sample(lef_names - gds_names)}")
    if gds_names - lef_names:
        fail(f"{level}: gds pin shapes of no lef pin: {sample(gds_names - lef_names)}")

    # shapes
    mismatched = []
    for name in sorted(lef_names & gds_names):
        missing = lef_shapes[name] - gds_shapes[name]
        extra = gds_shapes[name] - lef_shapes[name]
        if missing or extra:
            mismatched.append(name)
            if len(mismatched) <= 3:
                fail(f"{level}: pin {name}: lef rectangles not in the gds {sample(missing.keys(), 2)}; "
                     f"gds rectangles not in the lef {sample(extra.keys(), 2)} (gds units of {gds['dbu']} um)")
    if len(mismatched) > 3:
        fail(f"{level}: {len(mismatched)} pins in all whose rectangles differ")

    # netlist ports against the lef's signal pins, bits expanded
    power = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = lef_names - power
    if set(netlist) - signals:
        fail(f"{level}: netlist ports without a lef signal pin: {sample(set(netlist) - signals)}")
    if signals - set(netlist):
        fail(f"{level}: lef signal pins without a netlist port: {sample(signals - set(netlist))}")
    directions = {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout"}
    turned = [f"{name} ({lef['pins'][name]['direction']} in the lef, {netlist[name]} in the netlist)"
              for name in sorted(signals & set(netlist))
              if directions.get(lef["pins"][name]["direction"]) != netlist[name]]
    if turned:
        fail(f"{level}: {len(turned)} pins differ in direction: {sample(turned)}")
    for name in power:
        if lef["pins"][name]["direction"] != "INOUT":
            fail(f"{level}: supply pin {name} is {lef['pins'][name]['direction']} in the lef")

    # outline
    width, height = lef["size"]
    outline = (units(lef["origin"][0], "ORIGIN"), units(lef["origin"][1], "ORIGIN"),
               units(lef["origin"][0] + width, "SIZE"), units(lef["origin"][1] + height, "SIZE"))
    if gds["die"] != outline:
        fail(f"{level}: lef SIZE {width} BY {height} at origin {lef['origin']} against the gds die area "
             f"{tuple(value * gds['dbu'] for value in gds['die'])}")
    if gds["bbox"] != gds["die"]:
        fail(f"{level}: gds cell extent {tuple(value * gds['dbu'] for value in gds['bbox'])} is not its die area")
    if lef["foreign"] and lef["foreign"][0] != level:
        fail(f"{level}: lef FOREIGN {lef['foreign'][0]}")

    # liberty pins against the netlist's ports and the lef's supply pins
    expected = dict(netlist)
    expected.update({name: None for name in power})
    for source, pins in liberty_pins:
        if set(pins) != set(expected):
            fail(f"{level}: {source}: pins not in the netlist or lef supplies {sample(set(pins) - set(expected))}; "
                 f"missing {sample(set(expected) - set(pins))}")
        turned = [name for name, direction in expected.items()
                  if direction and name in pins and pins[name] != direction]
        if turned:
            fail(f"{level}: {source}: {len(turned)} pins differ in direction from the netlist: {sample(turned)}")

    rectangles = sum(sum(counter.values()) for counter in lef_shapes.values())
    labels = sum(len(texts) for texts in gds["texts"].values())
    status = "PASS" if len(failures) == started else "FAIL"
    print(f"{status}: {level}: {len(lef_names)} lef pins ({len(signals)} signal, {len(power)} supply) with "
          f"{rectangles} rectangles, {labels} gds labels ({len(renamed)} pins on a net of another name), "
          f"{len(netlist)} netlist port bits, "
          f"{len(liberty_pins)} liberty pin lists; size {width} x {height} um, "
          f"die area and extent {gds['die'][2] * gds['dbu']:g} x {gds['die'][3] * gds['dbu']:g} um")


def main():
    handoff, layer_map, liberty_folder = sys.argv[1:4]
    for level in ("sge_tile", "sge_top"):
        folder = f"{handoff}/{level}"
        try:
            liberty_pins = []
            for corner in ("slow", "typical", "fast"):
                timer = read_liberty_pins(f"{liberty_folder}/{level}_{corner}.pins")
                yosys = read_yosys_ports(f"{liberty_folder}/{level}_{corner}.json", level)
                print(f"{level}_{corner}.lib: {len(timer)} pins read by OpenSTA, {len(yosys)} port bits by Yosys")
                liberty_pins.append((f"{level}_{corner}.lib read by OpenSTA", timer))
                liberty_pins.append((f"{level}_{corner}.lib read by Yosys", yosys))
            check_level(level, folder, layer_map, liberty_pins)
        except (OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
            fail(f"{level}: {error}")
    sys.exit(1 if failures else 0)


main()
