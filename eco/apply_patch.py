"""Functional ECO patch on a database

Run under OpenROAD: openroad -python -exit eco/apply_patch.py DATABASE PATCH OUTPUT
"""

import json
import sys
import time
from pathlib import Path

import odb

started = time.monotonic()

SECTIONS = ("nets", "cells", "registers", "reconnections", "removed_cells", "removed_nets")


def say(message):
    print(f"apply_patch: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def find_net(block, name, created):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if name in created and net.getId() != created[name]:
        fail(f"net {name} is not the one this patch created")
    return net


def find_iterm(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getMaster().getName()} {inst.getName()} has no pin {pin}")
    return iterm


def main():
    if len(sys.argv) != 4:
        fail("usage: apply_patch.py DATABASE PATCH OUTPUT")
    database, patch_path, output = sys.argv[1:]
    for path in (database, patch_path):
        if not Path(path).is_file():
            fail(f"no file {path}")
    patch = json.loads(Path(patch_path).read_text())
    missing = [section for section in SECTIONS if section not in patch]
    if missing:
        fail(f"{patch_path} has no {', '.join(missing)}")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    say(f"read {database}: {len(block.getInsts())} instances, {len(block.getNets())} nets")

    # Check the names before the first change
    for record in patch["cells"] + patch["registers"]:
        if block.findInst(record["name"]) is not None:
            fail(f"instance {record['name']} exists already")
        if db.findMaster(record["master"]) is None:
            fail(f"no master {record['master']}")
    for name in patch["nets"]:
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
    for record in patch["reconnections"]:
        if block.findInst(record["instance"]) is None:
            fail(f"no instance {record['instance']} to reconnect")
    for name in patch["removed_cells"]:
        if block.findInst(name) is None:
            fail(f"no instance {name} to remove")
    for name in patch["removed_nets"]:
        if block.findNet(name) is None:
            fail(f"no net {name} to remove")

    # Create the nets
    created = {}
    for name in patch["nets"]:
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"net {name} was not created")
        created[name] = net.getId()
    say(f"{len(created)} nets created")

    # Create the cells and the registers, unplaced
    for record in patch["cells"] + patch["registers"]:
        inst = odb.dbInst_create(block, db.findMaster(record["master"]), record["name"])
        if inst is None:
            fail(f"instance {record['name']} was not created")
        for pin, name in sorted(record["pins"].items()):
            find_iterm(inst, pin).connect(find_net(block, name, created))
    say(f"{len(patch['cells'])} cells and {len(patch['registers'])} registers created")

    # Move the pins
    for record in patch["reconnections"]:
        iterm = find_iterm(block.findInst(record["instance"]), record["pin"])
        current = iterm.getNet()
        if current is None or current.getName() != record["from"]:
            found = "no net" if current is None else current.getName()
            fail(f"{record['instance']}/{record['pin']} is on {found}, not {record['from']}")
        target = find_net(block, record["to"], created)
        iterm.disconnect()
        iterm.connect(target)
        if iterm.getNet() is None or iterm.getNet().getName() != record["to"]:
            fail(f"{record['instance']}/{record['pin']} did not move to {record['to']}")
    say(f"{len(patch['reconnections'])} pins reconnected")

    # Remove the cells left without loads, then their nets
    for name in patch["removed_cells"]:
        odb.dbInst_destroy(block.findInst(name))
        if block.findInst(name) is not None:
            fail(f"instance {name} was not removed")
    for name in patch["removed_nets"]:
        net = block.findNet(name)
        if len(net.getITerms()) or len(net.getBTerms()):
            fail(f"net {name} is still connected")
        odb.dbNet_destroy(net)
    say(f"{len(patch['removed_cells'])} cells and {len(patch['removed_nets'])} nets removed")

    # Check that every new pin is where the patch put it
    for record in patch["cells"] + patch["registers"]:
        inst = block.findInst(record["name"])
        for pin, name in record["pins"].items():
            net = find_iterm(inst, pin).getNet()
            if net is None or net.getName() != name:
                fail(f"{record['name']}/{pin} is not on {name}")

    odb.write_db(db, output)
    say(f"PASS wrote {output}: {len(block.getInsts())} instances, {len(block.getNets())} nets")


main()
