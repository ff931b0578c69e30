import os
import sys

import odb

build = os.environ["BUILD"]
block = os.environ["BLOCK"]
reports = f"{build}/{block}/reports"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


placed = odb.dbDatabase.create()
odb.read_db(placed, f"{build}/{block}/eco1_place.odb")
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{build}/{block}/eco1_routed.odb")
target = placed.getChip().getBlock()
source = routed.getChip().getBlock()
tech = placed.getTech()
Decoder = odb.dbWireDecoder


def copy_wire(name):
    """The routed net's wire, decoded and encoded again in the placed database."""
    net = target.findNet(name)
    routed_net = source.findNet(name)
    if net is None or routed_net is None:
        fail(f"net {name} is missing from one of the databases")
    if routed_net.getWire() is None:
        fail(f"net {name} was not routed")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    decoder = Decoder()
    decoder.begin(routed_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                routed_rule = decoder.getRule()
                name_of_rule = routed_rule.getNonDefaultRule().getName()
                ndr = target.findNonDefaultRule(name_of_rule) or tech.findNonDefaultRule(name_of_rule)
                if ndr is None:
                    fail(f"net {name}: no wire rule {name_of_rule} in the placed database")
                rule = ndr.getLayerRule(tech.findLayer(routed_rule.getLayer().getName()))
            layer = tech.findLayer(decoder.getLayer().getName())
            extra = [rule] if rule is not None else []
            if opcode == Decoder.PATH:
                encoder.newPath(layer, kind, *extra)
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind, *extra)
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind, *extra)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind, *extra)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"net {name}: no via {decoder.getTechVia().getName()} in the placed database")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"net {name}: no block via {decoder.getVia().getName()} in the placed database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            encoder.addRect(*decoder.getRect())
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {name}: wire opcode {opcode} not handled")
    encoder.end()
    return wire


names = [line.strip() for line in open(f"{reports}/eco1_rerouted.txt") if line.strip()]
copied = 0
for name in names:
    copy_wire(name)
    copied += 1
odb.write_db(placed, f"{build}/{block}/eco1_restored.odb")
print(f"INFO: wires of {copied} routed nets copied into the placed database")
