"""Design targets on a database

Run under OpenROAD: openroad -python scripts/check_targets.py DATABASE
"""

import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"

SLVT_SHARE_LIMIT = 28.0
HOLD_AREA_LIMIT = 8.0
CHAIN_DOMAINS = ["mclk"] * 14 + ["tclk", "dclk"]
SHIFT_CLOCK = "dclk"
BALANCE_LIMIT = int(os.environ.get("CHAIN_BALANCE_LIMIT", "2"))
SYNCHRONIZER_STAGE = re.compile(r"_sync\.(release_)?stage\\?\[\d+\\?\]")

# Cells that pass a scan bit on: buffers, inverters, delay cells and the scan_mode gates at the ports
PASSING = re.compile(r"^(BUF|INV|HB|AND2)")

# Cells outside the cell count and area, by name as in the flow's stage report
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "COVER", "PAD")
SLVT_SUFFIX = "_ASAP7_75t_SL"
HOLD_MASTERS = re.compile(r"^(HB|DLY)")


def logic_cells(block):
    """Standard cells without macros, fill, taps and decap"""
    # Stop on a physical-only master that the name rule misses, because the stage report would count it as a cell
    # too and both shares would be taken over the wrong cells.
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        if master.getType().startswith(PHYSICAL_TYPES):
            raise RuntimeError(f"physical-only cell {inst.getName()} ({master.getName()}, {master.getType()}) "
                               f"is not matched by {PHYSICAL.pattern}")
        cells.append(inst)
    return cells


def is_slvt(inst):
    return inst.getMaster().getName().endswith(SLVT_SUFFIX)


def is_hold_cell(inst):
    """Buffers of the flow's hold repair (hold1, hold2, ...) and the kit's delay cells"""
    return inst.getName().startswith("hold") or bool(HOLD_MASTERS.match(inst.getMaster().getName()))


def place_max_utilization():
    for line in CONFIG.read_text().splitlines():
        match = re.match(r"^export\s+PLACE_MAX_UTILIZATION\s*\??=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit(f"check_targets: no PLACE_MAX_UTILIZATION in {CONFIG}")


def clock_ports(net, cache, depth=0):
    """Input ports that reach a clock net through buffers, clock gates and multiplexers"""
    key = net.getName()
    if key in cache:
        return cache[key]
    if depth > 40:
        raise RuntimeError(f"clock net {key} is more than 40 cells from a port")
    ports = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            inputs = [inst.findITerm("CLK")]
        elif master.isSequential() or master.isBlock():
            raise RuntimeError(f"clock net {key} is driven by register or macro {inst.getName()}")
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        for term in inputs:
            if term.getNet() is not None:
                ports |= clock_ports(term.getNet(), cache, depth + 1)
    cache[key] = ports
    return ports


def scan_loads(net, depth=16):
    """Scan flip-flops fed at SI and scan_out ports reached from a net, through passing cells"""
    # The hold repair strings buffers on the scan paths: route-10 had seven cells between scan_in[13] and its
    # chain's first flip-flop, so the trace passes up to 16.
    flops, ports = [], []
    ports += [bterm.getName() for bterm in net.getBTerms()
              if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
        elif depth > 0 and PASSING.match(name):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_flops, more_ports = scan_loads(output.getNet(), depth - 1)
                    flops += more_flops
                    ports += more_ports
    return flops, ports


def feeds_at_d(net, target, depth=3):
    """Whether a net reaches a flip-flop's D through logic of a few levels"""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if inst.getName() == target.getName() and iterm.getMTerm().getName() == "D":
            return True
        if depth > 0 and not master.isSequential() and not master.isBlock():
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    if feeds_at_d(output.getNet(), target, depth - 1):
                        return True
    return False


def trace_chain(block, index, misses):
    """Flip-flops of one chain, from scan_in to scan_out"""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        misses.append(f"no port scan_in[{index}]")
        return []
    chain = []
    net = port.getNet()
    while True:
        flops, ports = scan_loads(net)
        if len(flops) > 1:
            misses.append(f"chain {index} forks after {len(chain)} flip-flops")
            return chain
        if flops:
            if flops[0] in chain:
                misses.append(f"chain {index} loops back at {flops[0].getName()}")
                return chain
            chain.append(flops[0])
            net = flops[0].findITerm("QN").getNet()
            if net is None:
                misses.append(f"chain {index} stops at {flops[0].getName()}, whose QN is open")
                return chain
            continue
        if ports != [f"scan_out[{index}]"]:
            misses.append(f"chain {index} ends after {len(chain)} flip-flops at {ports or 'no port'}")
        return chain


def read_design(script):
    """Session with the database named on the command line"""
    # The caller keeps both objects for the whole run: OpenROAD crashes once they are collected.
    if len(sys.argv) != 2:
        sys.exit(f"usage: openroad -python scripts/{script}.py DATABASE")
    if not Path(sys.argv[1]).is_file():
        sys.exit(f"{script}: no database {sys.argv[1]}")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    return tech, design


def main():
    tech, design = read_design("check_targets")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_targets: {sys.argv[1]}")
    rows = []

    # Sort the instances: logic cells for the shares, and taps with them for utilization
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = logic_cells(block)
    taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu

    # SLVT share of the logic cells
    slvt = [inst for inst in cells if is_slvt(inst)]
    share = 100.0 * len(slvt) / max(1, len(cells))
    rows.append(("slvt_share", "SLVT share of logic cells", f"{share:.2f}% ({len(slvt)} of {len(cells)})",
                 f"<= {SLVT_SHARE_LIMIT:.0f}%", share <= SLVT_SHARE_LIMIT))

    # Hold buffers and delay cells as a share of logic-cell area
    hold = [inst for inst in cells if is_hold_cell(inst)]
    cell_area = area(cells)
    hold_share = 100.0 * area(hold) / max(cell_area, 1e-9)
    rows.append(("hold_cells", "hold buffers and delay cells", f"{hold_share:.2f}% of area ({len(hold)} cells)",
                 f"< {HOLD_AREA_LIMIT:.0f}%", hold_share < HOLD_AREA_LIMIT))

    # Utilization: cells, taps and macros over the core
    core = block.getCoreArea()
    utilization = 100.0 * (cell_area + area(taps) + area(macros)) / (core.dx() * core.dy() / dbu / dbu)
    limit = place_max_utilization()
    rows.append(("utilization", "utilization", f"{utilization:.1f}%", f"<= {limit:.0f}%", utilization <= limit))

    # Scan chains from each scan_in to its scan_out
    misses = []
    chains = [trace_chain(block, index, misses) for index in range(len(CHAIN_DOMAINS))]
    lengths = [len(chain) for chain in chains]
    for line in misses:
        print(f"check_targets: {line}")
    rows.append(("scan_chains", "scan chains traced", f"{len(chains) - len(misses)} of {len(chains)}", f"{len(chains)}",
                 not misses))

    # Every scan flip-flop on exactly one chain
    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDF")}
    stitched = [inst.getName() for chain in chains for inst in chain]
    on_chains = len(set(stitched) & scan_flops)
    rows.append(("scan_flops", "scan flip-flops on chains", f"{on_chains} of {len(scan_flops)}", "all, once",
                 bool(scan_flops) and on_chains == len(scan_flops) and len(stitched) == len(set(stitched))))

    # Balance of the mclk chains
    main_lengths = [length for length, domain in zip(lengths, CHAIN_DOMAINS) if domain == "mclk"]
    spread = max(main_lengths) - min(main_lengths)
    rows.append(("chain_balance", "mclk chain lengths", f"{min(main_lengths)} to {max(main_lengths)}",
                 f"spread <= {BALANCE_LIMIT}", spread <= BALANCE_LIMIT and min(main_lengths) > 0))

    # One clock domain a chain, the functional clock behind each multiplexer
    cache = {}
    wrong = []
    for index, (chain, domain) in enumerate(zip(chains, CHAIN_DOMAINS)):
        for inst in chain:
            reached = clock_ports(inst.findITerm("CLK").getNet(), cache) & set(CHAIN_DOMAINS)
            functional = reached - {SHIFT_CLOCK}
            found = functional.pop() if len(functional) == 1 else SHIFT_CLOCK if reached == {SHIFT_CLOCK} else None
            if found != domain:
                wrong.append(f"chain {index} holds {inst.getName()} of {sorted(reached)}, not {domain}")
    for line in wrong[:10]:
        print(f"check_targets: {line}")
    rows.append(("chain_domains", "chains in their domains", f"{len(wrong)} flip-flops elsewhere", "0", not wrong))

    # Each synchronizer stage that feeds another one is followed by it on its chain
    apart = []
    for chain in chains:
        for position, inst in enumerate(chain):
            if SYNCHRONIZER_STAGE.search(inst.getName()):
                following = chain[position + 1] if position + 1 < len(chain) else None
                if following is None or not feeds_at_d(inst.findITerm("QN").getNet(), following):
                    apart.append(inst.getName())
    for name in apart:
        print(f"check_targets: synchronizer stage {name} is not followed by its next stage")
    rows.append(("synchronizer_order", "synchronizer stages apart", f"{len(apart)}", "0", not apart))

    # Print the table
    print("check_targets: chain lengths " + " ".join(str(length) for length in lengths))
    for key, name, figure, limit_text, passed in rows:
        print(f"target {key:18} | {name:30} | {figure:36} | {limit_text:16} | {'pass' if passed else 'MISS'}")
    missed = [row[1] for row in rows if not row[4]]
    if missed:
        print(f"check_targets: {len(missed)} missed: {', '.join(missed)}")
        sys.exit(1)
    print("check_targets: passed")


if __name__ == "__main__":
    main()
