"""SLVT share by unit

Run under OpenROAD: openroad -python scripts/vt_by_unit.py DATABASE
"""

import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import is_slvt, logic_cells, read_design  # noqa: E402

# Units of registers and macros by instance name, in data-flow order
# The first match wins, so the trace pipeline's own stage registers come after its four units. Top-level
# register names are those of the nets they drive (flat synthesis), hence the module outputs listed here.
UNITS = [
    ("ring", r"ring_(out|stage)\b"),
    ("tap capture", r"(tap_capture\.|capture_)"),
    ("filter bank", r"filter_bank\."),
    ("event queue", r"(event_queue\.|count_(request|response|directory)_(seen|drop)\b)"),
    ("address cache", r"trace_pipeline\.address_cache\."),
    ("correlation table", r"trace_pipeline\.correlation_table\."),
    ("packet encoder", r"trace_pipeline\.packet_encoder\."),
    ("packer", r"(trace_pipeline\.packer\.|fifo_word\[)"),
    ("pipeline stages", r"(trace_pipeline\.|count_(untraced|traced|word|packer_drops)\b)"),
    ("trace FIFO", r"(trace_fifo\.|trace_(data|valid)\b)"),
    ("register bridge", r"(register_bridge\.|access_|reg_(rdata|ack)\b)"),
    ("register file", r"(register_file\.|(request|response|directory)_off\b)"),
    ("reset synchronizers", r"\w+_sync\."),
]
CLOCK_TREE = "clock tree"
SCAN_TREE = "scan tree"
PORTS = "ports"
UNLOADED = "unloaded"
ORDER = [name for name, _ in UNITS] + [CLOCK_TREE, SCAN_TREE, PORTS, UNLOADED]

# Kinds of endpoint besides register and macro inputs
CLOCK, SCAN, PORT = 1, 2, 4
SCAN_PINS = {"SE", "SI"}

start = time.monotonic()


def say(text):
    print(f"vt_by_unit: [{time.monotonic() - start:6.1f} s] {text}", flush=True)


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, pattern in UNITS:
        if re.match(pattern, plain):
            return unit
    return None


def main():
    tech, design = read_design("vt_by_unit")
    block = design.getBlock()
    say(f"read {sys.argv[1]}")

    # Name registers and macros by unit, one bit each
    cells = logic_cells(block)
    registers = [inst for inst in cells if inst.getMaster().isSequential()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    bit_of, unit_masks, unit = {}, {name: 0 for name in ORDER}, {}
    unnamed = []
    for inst in registers + macros:
        found = unit_of(inst.getName())
        if found is None:
            unnamed.append(inst.getName())
            continue
        bit = 1 << len(bit_of)
        bit_of[inst.getName()] = bit
        unit_masks[found] |= bit
        unit[inst.getName()] = found
    if unnamed:
        for name in unnamed[:10]:
            print(f"vt_by_unit: no unit for register or macro {name}")
        sys.exit(f"vt_by_unit: {len(unnamed)} registers or macros match no unit")
    say(f"{len(registers)} registers and {len(macros)} macros in {len(UNITS)} units")

    # List the loads of every net: endpoints as bits and flags, and the outputs of combinational cells
    # Scan enable and scan in pins, and the scan_out ports, count as scan endpoints, not as the register's unit.
    endpoints, fanout, names = {}, {}, {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        bits, flags, outputs = 0, 0, []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName()
            mterm = iterm.getMTerm()
            if name in bit_of:
                if mterm.getSigType() == "CLOCK":
                    flags |= CLOCK
                elif mterm.getName() in SCAN_PINS and not inst.getMaster().isBlock():
                    flags |= SCAN
                else:
                    bits |= bit_of[name]
            else:
                outputs += [term.getNet().getId() for term in inst.getITerms()
                            if term.isOutputSignal() and term.getNet() is not None]
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                flags |= SCAN if bterm.getName().startswith("scan_out") else PORT
        endpoints[net.getId()] = (bits, flags)
        names[net.getId()] = net.getName()
        fanout[net.getId()] = outputs
    say(f"listed the loads of {len(endpoints)} nets")

    # Walk forward from each net to the first register, macro or port, keeping what it reaches
    reach = {}
    for root in endpoints:
        if root in reach:
            continue
        stack = [(root, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in reach:
                continue
            if expanded:
                bits, flags = endpoints[net]
                for load in fanout[net]:
                    bits |= reach[load][0]
                    flags |= reach[load][1]
                reach[net] = (bits, flags)
                open_nets.discard(net)
                continue
            if net in open_nets:
                sys.exit(f"vt_by_unit: combinational loop through net {names[net]}")
            open_nets.add(net)
            stack.append((net, True))
            stack += [(load, False) for load in fanout[net] if load not in reach]
    say(f"walked {len(reach)} nets")

    # Give each cell a unit
    # A combinational cell goes to the unit that owns most of the registers and macros its outputs reach (a tie to
    # the unit listed first); without any, to the clock tree, scan tree or ports by what it reaches instead. A cell
    # whose outputs reach nothing, such as the clock tree's dummy loads, is judged by the nets at its inputs.
    def reached(inst, side):
        bits, flags = 0, 0
        for iterm in inst.getITerms():
            wanted = iterm.isOutputSignal() if side == "output" else iterm.isInputSignal()
            if wanted and iterm.getNet() is not None and iterm.getNet().getId() in reach:
                net_bits, net_flags = reach[iterm.getNet().getId()]
                bits |= net_bits
                flags |= net_flags
        return bits, flags

    counts = {name: [0, 0] for name in ORDER}
    for inst in cells:
        name = inst.getName()
        if name in unit:
            found = unit[name]
        else:
            bits, flags = reached(inst, "output")
            if not bits and not flags:
                bits, flags = reached(inst, "input")
            if bits:
                found = max(ORDER, key=lambda unit_name: ((bits & unit_masks[unit_name]).bit_count(),
                                                          -ORDER.index(unit_name)))
            elif flags & CLOCK:
                found = CLOCK_TREE
            elif flags & SCAN:
                found = SCAN_TREE
            elif flags & PORT:
                found = PORTS
            else:
                found = UNLOADED
        counts[found][0] += 1
        counts[found][1] += is_slvt(inst)
    say(f"placed {len(cells)} logic cells in units")

    # Print the table
    total = sum(cells for cells, _ in counts.values())
    total_slvt = sum(slvt for _, slvt in counts.values())
    print(f"{'unit':20} | {'cells':>6} | {'SLVT':>5} | {'SLVT share':>10}")
    for name in ORDER:
        cells_in, slvt_in = counts[name]
        if cells_in or name != UNLOADED:
            print(f"{name:20} | {cells_in:6} | {slvt_in:5} | {100.0 * slvt_in / max(1, cells_in):9.2f}%")
    print(f"{'total':20} | {total:6} | {total_slvt:5} | {100.0 * total_slvt / max(1, total):9.2f}%")
    if total != len(cells):
        sys.exit(f"vt_by_unit: {total} cells in the table against {len(cells)} logic cells")
    say("done")


main()
