"""Floorplan rules on the placed database

Run under OpenROAD: openroad -python scripts/check_floorplan.py DATABASE
"""

import fnmatch
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"

# Pin sides of the plan, by port pattern
PIN_SIDES = {
    "ring_in*": "west",
    "ring_out*": "east",
    "tap_*": "north",
    "mclk": "north",
    "trace_*": "south",
    "reg_*": "south",
    "scan_*": "south",
    "tclk": "south",
    "dclk": "south",
    "mrst_n": "south",
    "trst_n": "south",
    "drst_n": "south",
}

# Macro groups by a stable part of their hierarchical names, and the pairs that share a channel
GROUPS = {"address_cache": "A", "correlation": "C", "trace_fifo": "F"}
PAIRS = [("A0", "A1"), ("A2", "A3"), ("C0", "C1"), ("C2", "C3")]

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 40:
        print(f"check_floorplan: FAIL {message}")


def settings():
    """The flow's settings from flow/config.mk, overridden by the environment"""
    values = {}
    for line in CONFIG.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2).strip()
    for name in list(values) + ["PIN_SIDES"]:
        if name in os.environ:
            values[name] = os.environ[name]
    return values


def wire_levels(wire):
    """Routing levels of the layers that a net's wire uses"""
    levels = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return levels
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.JUNCTION):
            levels.add(decoder.getLayer().getRoutingLevel())


def loads_through_buffers(net, depth=4):
    """Instances fed by a net, looking through buffers and inverters"""
    found = []
    nets = [net]
    for _ in range(depth):
        following = []
        for current in nets:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                    following += [out.getNet() for out in inst.getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
                else:
                    found.append((inst, iterm.getMTerm().getName()))
        nets = following
    return found


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/check_floorplan.py DATABASE")
    config = settings()
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"check_floorplan: {sys.argv[1]}")

    # Die: a rectangle of the planned aspect, long side east-west
    aspect = die.dx() / die.dy()
    print(f"check_floorplan: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - float(config["FLOORPLAN_ASPECT"])) > 0.01:
        fail(f"die aspect {aspect:.3f}, the plan has {config['FLOORPLAN_ASPECT']}")

    # Utilization at placement: cells, taps and macros over the core
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = 100.0 * area / (core.dx() * core.dy())
    limit = float(config["PLACE_MAX_UTILIZATION"])
    print(f"check_floorplan: utilization {utilization:.1f}% (limit {limit:.0f}%)")
    if utilization > limit:
        fail(f"utilization {utilization:.1f}% is over {limit:.0f}%")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # Macros: one row flush with the south core edge, by group, with pins facing the channels
    places = {}
    for inst in macros:
        name = inst.getName()
        group = [letter for part, letter in GROUPS.items() if part in name]
        if len(group) != 1:
            fail(f"macro {name} belongs to no group")
            continue
        indices = re.findall(r"\\?\[(\d+)\\?\]", name)
        key = group[0] + (indices[-1] if group[0] != "F" and indices else "")
        if key in places:
            fail(f"macros {places[key].getName()} and {name} both take place {key}")
        places[key] = inst
    for key in ("A0", "A1", "A2", "A3", "F", "C0", "C1", "C2", "C3"):
        if key not in places:
            fail(f"no macro at place {key}")
    centre = (die.xMin() + die.xMax()) / 2
    pin_side = {}
    for key, inst in sorted(places.items()):
        box = inst.getBBox()
        if box.yMin() != core.yMin():
            fail(f"macro {key} ({inst.getName()}) is not flush with the south core edge")
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"macro {key} has orientation {inst.getOrient()}, so its pins are not on a vertical edge")
        if key.startswith("A") and box.xMax() > centre:
            fail(f"address cache way {key} is not west of centre")
        if key.startswith("C") and box.xMin() < centre:
            fail(f"correlation bank {key} is not east of centre")
        if key == "F" and not box.xMin() <= centre <= box.xMax():
            fail("the trace FIFO is not at the centre")
        xs = [rect.xMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
              for layer, rect in iterm.getGeometries()]
        pin_side[key] = "west" if max(xs) - box.xMin() < box.xMax() - min(xs) else "east"
    for west, east in PAIRS:
        if west in places and east in places:
            if pin_side[west] != "east" or pin_side[east] != "west":
                fail(f"macros {west} and {east} do not face their pins into the shared channel")
            gap = (places[east].getBBox().xMin() - places[west].getBBox().xMax()) / dbu
            if gap < float(config["FLOORPLAN_CHANNEL"]) - 0.01:
                fail(f"the channel between {west} and {east} is {gap:.2f} um")
    if "F" in places:
        box = places["F"].getBBox()
        neighbours = [other.getBBox() for other in macros if other != places["F"]]
        if pin_side["F"] == "west":
            gap = box.xMin() - max([b.xMax() for b in neighbours if b.xMax() <= box.xMin()] + [core.xMin()])
        else:
            gap = min([b.xMin() for b in neighbours if b.xMin() >= box.xMax()] + [core.xMax()]) - box.xMax()
        if gap / dbu < float(config["FLOORPLAN_FIFO_CHANNEL"]) - 0.01:
            fail(f"the trace FIFO's pins face a gap of {gap / dbu:.2f} um")
    print(f"check_floorplan: {len(macros)} macros, pins facing: "
          + " ".join(f"{key}:{pin_side[key]}" for key in sorted(pin_side)))

    # Keep-outs: a hard blockage and no rows over each macro and its halo, and no cell there once legalized
    halo = round(float(config["FLOORPLAN_MACRO_HALO"]) * dbu)
    zones = {}
    for inst in macros:
        box = inst.getBBox()
        zones[inst.getName()] = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                                         min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() in (0.0, 100.0)]
    for name, zone in zones.items():
        if not any(b.xMin() <= zone.xMin() and b.yMin() <= zone.yMin() and b.xMax() >= zone.xMax()
                   and b.yMax() >= zone.yMax() for b in hard):
            fail(f"no placement blockage covers the keep-out of {name}")
        inner = odb.Rect(zone.xMin() + 1, zone.yMin() + 1, zone.xMax() - 1, zone.yMax() - 1)
        for row in block.getRows():
            if overlaps(inner, row.getBBox()):
                fail(f"row {row.getName()} runs into the keep-out of {name}")
    row_heights = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(cell.getLocation()[1] in row_heights for cell in cells)
    intruders = 0
    if legal:
        for name, zone in zones.items():
            for cell in cells:
                if overlaps(zone, cell.getBBox()):
                    intruders += 1
                    fail(f"cell {cell.getName()} lies within the keep-out of {name}")
        print(f"check_floorplan: keep-outs of {halo / dbu:.2f} um, {intruders} cells inside")
    else:
        print(f"check_floorplan: keep-outs of {halo / dbu:.2f} um, blocked and without rows; "
              "cells are not legalized yet, so none is checked against them")

    # Pin sides
    sides = dict(PIN_SIDES)
    if "PIN_SIDES" in config:
        sides = dict(item.split(":") for item in config["PIN_SIDES"].split())
    heights = {}
    counted = {side: 0 for side in ("west", "east", "north", "south")}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        box = boxes[0]
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        counted[side] = counted.get(side, 0) + 1
        if not expected:
            fail(f"port {name} has no side in the plan")
        elif side != expected[0]:
            fail(f"port {name} is on the {side} edge, the plan puts it {expected[0]}")
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > 7:
            fail(f"port {name} is on {layer.getName()}, above M7")
        match = re.match(r"ring_(in|out)\[(\d+)\]$", name)
        if match:
            heights.setdefault(int(match.group(2)), {})[match.group(1)] = (box.yMin() + box.yMax()) // 2
        if name == "mclk" and abs((box.xMin() + box.xMax()) / 2 - centre) > 2 * dbu:
            fail("mclk is not at the north centre")
    for bit, ends in sorted(heights.items()):
        if ends.get("in") != ends.get("out"):
            fail(f"ring_in[{bit}] and ring_out[{bit}] are not at the same height")
            break
    print("check_floorplan: pins " + ", ".join(f"{side} {count}" for side, count in counted.items()))

    # Routing layers: signal routing on M1 to M7, nothing on M8 or M9, supply pins on M7
    top = block.getTech().findLayer(config["MAX_ROUTING_LAYER"])
    if config["MAX_ROUTING_LAYER"] != "M7":
        fail(f"the flow routes signals up to {config['MAX_ROUTING_LAYER']}, the plan up to M7")
    if block.getMaxRoutingLayer() > top.getRoutingLevel():
        fail(f"the database allows routing up to level {block.getMaxRoutingLayer()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > 7:
                    fail(f"net {net.getName()} has a shape on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            top_used = max(wire_levels(wire), default=0)
            if top_used > top.getRoutingLevel():
                fail(f"net {net.getName()} is routed up to level {top_used}")
        if net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {"M7"}:
                fail(f"supply {net.getName()} has pins on {sorted(layers)}, the plan has M7")
    routed = [net.getName() for net in block.getNets() if net.getWire() is not None]
    print(f"check_floorplan: routing up to level {block.getMaxRoutingLayer()}, {len(routed)} nets routed")

    # Ring stage: one register for each bit, in a column at mid-width
    ring = []
    for bterm in block.getBTerms():
        if re.match(r"ring_in\[\d+\]$", bterm.getName()):
            registers = {inst.getName(): inst for inst, pin in loads_through_buffers(bterm.getNet())
                         if re.match(r"^(DFF|SDF)", inst.getMaster().getName())}
            if len(registers) != 1:
                fail(f"{bterm.getName()} reaches {len(registers)} registers, the ring stage has one")
            ring += registers.values()
    if ring:
        xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in ring]
        spread = (max(xs) - min(xs)) / dbu
        offset = (sum(xs) / len(xs) - centre) / dbu
        print(f"check_floorplan: ring column of {len(ring)} registers, {spread:.1f} um wide, "
              f"{offset:+.1f} um from mid-width")
        if spread > float(config["FLOORPLAN_RING_COLUMN"]) or abs(offset) > float(config["FLOORPLAN_RING_COLUMN"]):
            fail(f"the ring registers spread over {spread:.1f} um at {offset:+.1f} um from mid-width")

    # Scan: every flip-flop without an asynchronous set or reset is a scan flip-flop on the scan enable
    plain = [inst.getName() for inst in cells if re.match(r"^DFF(?!ASR)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    enable = block.findBTerm(config["PLACE_SCAN_ENABLE"])
    # The repaired enable net is a chain of buffers, 12 deep on route-4, so the search goes deeper than that.
    enabled = {inst.getName() for inst, pin in loads_through_buffers(enable.getNet(), depth=40) if pin == "SE"}
    off_enable = [inst.getName() for inst in scan if inst.getName() not in enabled]
    if off_enable:
        fail(f"{len(off_enable)} scan flip-flops have SE off {config['PLACE_SCAN_ENABLE']}, such as {off_enable[0]}")
    print(f"check_floorplan: {len(scan)} scan flip-flops on {config['PLACE_SCAN_ENABLE']}, "
          f"{len(plain)} plain; scripts/check_targets.py traces the chains")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


main()
