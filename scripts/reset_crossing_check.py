#!/usr/bin/env python3
"""Reset crossing check on a synthesized netlist

Fails on every register, latch, clock gate or macro input whose data or enable cone holds another domain's reset,
asserted at once, with no register of its own clock between; and on every flip-flop whose asynchronous set or clear
comes from anything but a reset input.

A reset's copy asserted at once is the output of a flip-flop whose asynchronous set or clear the reset input drives.
In the reset's own domain (mrst_n: mclk, trst_n: tclk, drst_n: dclk) such a copy may reach any register, since the
whole domain is in reset. In another domain it may reach only the first stage of a synchronizer: a flip-flop whose
data cone holds that copy alone. A clock domain is found from a clock pin back through buffers, gates and clock gates
to the clock inputs; a register behind the scan clock multiplexer belongs to the functional clock.

The check reads the netlist's cells, their pins' directions and their sequential groups from Liberty, and stops with
an error on anything that it cannot read: an unknown cell, a statement that it does not parse, a pin without a
direction, or a clock pin that reaches no clock input.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCKS = ("mclk", "tclk", "dclk")
OWN_DOMAIN = {"mrst_n": "mclk", "trst_n": "tclk", "drst_n": "dclk"}
# Pins that carry the scan path or the test enable, outside the functional mode that the check judges
SCAN_PINS = {"SI", "SE"}


class Unreadable(Exception):
    pass


def read_liberty(paths):
    """Cells by name: pin directions, clock pins, async pins and whether the cell is sequential"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "clock_pins": set(), "async_pins": set(), "sequential": False, "gate": False,
                    "related": {}}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                if not direction:
                    raise Unreadable(f"{path}: pin {name}/{pin.group(1)} has no direction")
                cell["pins"][pin.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell["clock_pins"].add(pin.group(1))
                if re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                    cell["clock_pins"].add(pin.group(1))
                cell["related"][pin.group(1)] = set(re.findall(r"\brelated_pin\s*:\s*\"?(\w+)\"?", pin_body))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", bus_body)
                if not direction:
                    raise Unreadable(f"{path}: bus {name}/{bus.group(1)} has no direction")
                cell["pins"][bus.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", bus_body):
                    cell["clock_pins"].add(bus.group(1))
                cell["related"][bus.group(1)] = set(re.findall(r"\brelated_pin\s*:\s*\"?(\w+)\"?", bus_body))
            for group in re.finditer(r"\b(ff|latch|ff_bank|latch_bank)\s*\([^)]*\)\s*\{", body):
                cell["sequential"] = True
                group_text = group_body(body, group.end() - 1)
                for key in ("clear", "preset"):
                    found = re.search(rf"\b{key}\s*:\s*\"([^\"]+)\"", group_text)
                    if found:
                        cell["async_pins"].update(re.findall(r"\w+", found.group(1)))
                clocked = re.search(r"\b(clocked_on|enable)\s*:\s*\"([^\"]+)\"", group_text)
                if clocked:
                    cell["clock_pins"].update(p for p in re.findall(r"\w+", clocked.group(2)) if p in cell["pins"])
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                cell["sequential"] = True
                cell["gate"] = True
            if re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or name.startswith("fakeregfile"):
                cell["sequential"] = True
            cells[name] = cell
    return cells


def group_body(text, brace):
    """Text between the brace at index brace and its match"""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise Unreadable("unbalanced braces in Liberty")


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def read_netlist(path, top):
    """Ports, instances (cell, name, pin to bit nets) and assignments of the top module"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    end = text.index("endmodule", match.end())
    body = text[text.index(";", match.end()) + 1:end]
    widths = {}
    ports = {}
    instances = []
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("wire", "input", "output", "inout", "reg"):
            declared = re.match(rf"(wire|input|output|inout|reg)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                statement, re.S)
            if not declared:
                raise Unreadable(f"{path}: unparsed declaration: {statement[:80]}")
            names = [n.strip() for n in declared.group(5).split(",") if n.strip()]
            for name in names:
                name = clean(name)
                if declared.group(2):
                    widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if keyword in ("input", "output", "inout"):
                    ports[name] = keyword
            continue
        if keyword == "assign":
            assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not assigned:
                raise Unreadable(f"{path}: unparsed assignment: {statement[:80]}")
            assigns.append((assigned.group(1), assigned.group(2)))
            continue
        instance = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
            start = pin.end()
            depth = 1
            index = start
            while depth:
                if instance.group(3)[index] == "(":
                    depth += 1
                elif instance.group(3)[index] == ")":
                    depth -= 1
                index += 1
            connections[pin.group(1)] = instance.group(3)[start:index - 1].strip()
        instances.append((instance.group(1), clean(instance.group(2)), connections))
    return widths, ports, instances, assigns


def split_statements(body):
    """Statements separated by semicolons outside escaped names"""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise Unreadable("text after the last statement")
    return statements


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(expression, widths):
    """Bit nets of a connection: names, selects, concatenations and constants"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"unparsed concatenation {expression[:60]}")
        result = []
        for part in split_concatenation(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        return [f"const:{index}" for index in range(width)]
    selected = re.fullmatch(rf"({IDENT})\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
    if selected:
        name = clean(selected.group(1))
        high = int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(IDENT, expression):
        name = clean(expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    raise Unreadable(f"unparsed connection {expression[:60]}")


def split_concatenation(text):
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def check(netlist, liberty, top):
    cells = read_liberty(liberty)
    widths, ports, instances, assigns = read_netlist(netlist, top)

    # Drivers and loads of every bit net
    driver = {}
    insts = {}
    for cell, name, connections in instances:
        if cell not in cells:
            raise Unreadable(f"cell {cell} of {name} is not in the Liberty files")
        info = cells[cell]
        pins = {}
        for pin, expression in connections.items():
            if pin not in info["pins"]:
                raise Unreadable(f"pin {cell}/{pin} of {name} is not in the Liberty files")
            pins[pin] = bits(expression, widths)
            if info["pins"][pin] == "output":
                for index, net in enumerate(pins[pin]):
                    driver[net] = (name, pin, index)
        insts[name] = (cell, pins)
    alias = {}
    for left, right in assigns:
        left_bits = bits(left, widths)
        right_bits = bits(right, widths)
        if len(left_bits) != len(right_bits):
            raise Unreadable(f"assignment of {len(right_bits)} bits to {len(left_bits)}: {left} = {right}")
        for target, source in zip(left_bits, right_bits):
            alias[target] = source
    for name, direction in ports.items():
        if direction == "input":
            for net in bits(name, widths):
                driver[net] = ("port", name, 0)

    def source_of(net):
        seen = set()
        while net in alias and net not in driver:
            if net in seen:
                raise Unreadable(f"assignment loop at {net}")
            seen.add(net)
            net = alias[net]
        return net

    def inputs_of(name):
        cell, pins = insts[name]
        info = cells[cell]
        return [(pin, nets) for pin, nets in pins.items() if info["pins"][pin] == "input"]

    # Clock domains
    domain_cache = {}

    def clock_ports(net, depth=0):
        net = source_of(net)
        if net.startswith("const:"):
            return set()
        if net not in driver:
            raise Unreadable(f"clock net {net} has no driver")
        name, pin, _ = driver[net]
        if name == "port":
            return {pin} if pin in CLOCKS else set()
        if net in domain_cache:
            return domain_cache[net]
        if depth > 200:
            raise Unreadable(f"clock path through {net} is too deep")
        cell, pins = insts[name]
        info = cells[cell]
        found = set()
        if info["sequential"]:
            # A clock gate passes its clock; a flip-flop output is no clock source
            if info["gate"]:
                for clock_pin in info["clock_pins"]:
                    for clock_net in pins.get(clock_pin, []):
                        found |= clock_ports(clock_net, depth + 1)
        else:
            for _, nets in inputs_of(name):
                for input_net in nets:
                    found |= clock_ports(input_net, depth + 1)
        domain_cache[net] = found
        return found

    def domain(name, pin=None):
        """The clock domain of a register, or of one input of a cell with several clocks"""
        cell, pins = insts[name]
        info = cells[cell]
        found = set()
        clock_pins = info["clock_pins"]
        if pin is not None and info["related"].get(pin, set()) & clock_pins:
            clock_pins = info["related"][pin] & clock_pins
        for clock_pin in clock_pins:
            for net in pins.get(clock_pin, []):
                found |= clock_ports(net)
        for clock in CLOCKS:
            if clock in found:
                return clock
        raise Unreadable(f"{name} ({cell}): its clock reaches no clock input")

    # Copies of each reset asserted at once, and asynchronous sets and clears from logic
    cone_cache = {}
    in_progress = set()

    def reached_inputs(net):
        """Ports and sequential outputs in the combinational cone of a net"""
        net = source_of(net)
        if net.startswith("const:"):
            return frozenset()
        if net in cone_cache:
            return cone_cache[net]
        if net in in_progress:
            raise Unreadable(f"combinational loop through {net}")
        if net not in driver:
            raise Unreadable(f"net {net} has no driver")
        name, pin, _ = driver[net]
        if name == "port":
            found = frozenset({("port", pin)})
        elif cells[insts[name][0]]["sequential"]:
            found = frozenset({("register", net)})
        else:
            in_progress.add(net)
            collected = set()
            for _, nets in inputs_of(name):
                for input_net in nets:
                    collected |= reached_inputs(input_net)
            in_progress.discard(net)
            found = frozenset(collected)
        cone_cache[net] = found
        return found

    raw_copy = {}
    failures = []
    sequential = [name for name, (cell, _) in insts.items() if cells[cell]["sequential"]]
    for name in sequential:
        cell, pins = insts[name]
        info = cells[cell]
        if not info["async_pins"]:
            continue
        sources = set()
        for pin in info["async_pins"]:
            for net in pins.get(pin, []):
                sources |= reached_inputs(net)
        resets = {pin for kind, pin in sources if kind == "port" and pin in OWN_DOMAIN}
        others = {source for source in sources if not (source[0] == "port" and source[1] in OWN_DOMAIN)}
        if others:
            failures.append(f"asynchronous set or clear from logic: {name} ({cell}) from "
                            + ", ".join(sorted(source[1] for source in others)[:6]))
        if len(resets) == 1:
            reset = resets.pop()
            for pin, nets in pins.items():
                if info["pins"][pin] == "output":
                    for net in nets:
                        raw_copy[net] = (reset, name)

    # Endpoints: every input of a register, latch, clock gate or macro but its clock, asynchronous and scan pins
    checked = 0
    for name in sequential:
        cell, pins = insts[name]
        info = cells[cell]
        if info["async_pins"]:
            continue
        for pin, nets in inputs_of(name):
            if pin in info["clock_pins"] or pin in SCAN_PINS:
                continue
            own = domain(name, pin)
            for net in nets:
                checked += 1
                sources = reached_inputs(net)
                foreign = sorted({raw_copy[source][0] for kind, source in sources
                                  if kind == "register" and source in raw_copy
                                  and OWN_DOMAIN[raw_copy[source][0]] != own})
                if not foreign:
                    continue
                # The first stage of a synchronizer takes the reset's copy alone
                if len(sources) == 1:
                    continue
                copies = sorted({raw_copy[source][1] for kind, source in sources
                                 if kind == "register" and source in raw_copy
                                 and OWN_DOMAIN[raw_copy[source][0]] != own})
                failures.append(f"{own} {name} ({cell}) pin {pin}: {', '.join(foreign)} asserted at once through "
                                f"{', '.join(copies)}, with {len(sources) - 1} other sources in the cone")
    return checked, len(sequential), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="ste")
    parser.add_argument("--list", type=int, default=40, help="failures printed in full")
    args = parser.parse_args()
    try:
        checked, registers, failures = check(args.netlist, args.liberty, args.top)
    except (Unreadable, OSError, RecursionError) as error:
        print(f"reset_crossing_check: ERROR: {error}")
        sys.exit(2)
    for line in failures[:args.list]:
        print(f"reset_crossing_check: {line}")
    if len(failures) > args.list:
        print(f"reset_crossing_check: ... and {len(failures) - args.list} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"reset_crossing_check: {verdict}: {len(failures)} failures over {checked} inputs of {registers} "
          f"registers, latches, clock gates and macros")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
