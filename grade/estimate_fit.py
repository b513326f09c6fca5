# Global route's parasitic estimate against extraction

import argparse
import collections
import os
import re
import sys
import time

import numpy as np
import odb
import openroad
from openroad import Design, Tech, Timing

HIGH_FANOUT = 32
LONG_NET_UM = 100.0
SPEF_COVERAGE = 0.95


def log(message):
    print(f"estimate: {message}", flush=True)


def fail(message):
    print(f"Error: {message}", flush=True)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Fit or check global route's parasitic estimate against extraction")
    parser.add_argument("mode", choices=["fit", "check"])
    parser.add_argument("--name", required=True, help="run name for the report")
    parser.add_argument("--db", required=True,
                        help="fit: database with the global route's guides; check: routed database to route again")
    parser.add_argument("--routed", help="fit: the routed database that was extracted")
    parser.add_argument("--spef", required=True, help="parasitics extracted from the routed wires")
    parser.add_argument("--rc", required=True, help="fit: RC file to write; check: RC file to check")
    parser.add_argument("--work", required=True, help="scratch folder for the estimates' SPEF and the reports")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--endpoints", type=int, default=500, help="worst endpoints compared")
    options = parser.parse_args()
    if options.mode == "fit" and not options.routed:
        parser.error("fit needs --routed")
    for path in [options.db, options.spef] + ([options.routed] if options.routed else []) + \
            ([options.rc] if options.mode == "check" else []):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(options.work, exist_ok=True)
    return options


class Session:
    def __init__(self):
        # Keep the Tech object alive: the design only points at it
        self.tech = Tech()
        self.design = Design(self.tech)

    # Tcl errors come back as the result string, so each command runs under catch
    def tcl(self, command):
        self.design.evalTclString(f"set ::estimate_status [catch {{{command}}} ::estimate_result]")
        result = self.design.evalTclString("set ::estimate_result")
        if self.design.evalTclString("set ::estimate_status") != "0":
            fail(f"'{command}' failed: {result}")
        return result


def normal(name):
    return name.replace("\\", "")


# SPEF parasitics

class SpefNet:
    __slots__ = ("conn", "cap_nodes", "edges", "r_start", "c_start")

    def __init__(self, r_start, c_start):
        self.conn = []
        self.cap_nodes = []
        self.edges = []
        self.r_start = r_start
        self.c_start = c_start


class Spef:
    """Nets with their pins, capacitance entries and resistors; the values sit in two flat arrays (fF, ohm)."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        capacitances = []
        resistances = []
        names = {}
        c_scale = r_scale = None
        net = None
        section = None

        def node(token):
            token = normal(token)
            if token.startswith("*"):
                key, colon, rest = token.partition(":")
                return normal(names.get(key, key)) + colon + rest
            return token

        with open(path) as spef:
            for line in spef:
                if not line.strip():
                    continue
                head = line[:2]
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = SpefNet(len(resistances), len(capacitances))
                    net_name = node(fields[1])
                    self.nets[net_name] = net
                    pins = set()
                    section = None
                elif net is not None and head == "*C" and line.startswith("*CONN"):
                    section = "conn"
                elif net is not None and head == "*C" and line.startswith("*CAP"):
                    section = "cap"
                elif net is not None and line.startswith("*RES"):
                    section = "res"
                elif net is not None and line.startswith("*END"):
                    net = None
                elif net is not None:
                    fields = line.split()
                    if section == "conn" and fields[0] in ("*I", "*P"):
                        net.conn.append((node(fields[1]), fields[2]))
                        pins.add(net.conn[-1][0])
                    elif section == "cap":
                        # A coupling capacitance is grounded at this net's own node, as timing reads it, and
                        # either of its two nodes can be that one
                        own = node(fields[1])
                        if len(fields) == 4 and own not in pins and not own.startswith(net_name + ":"):
                            own = node(fields[2])
                        net.cap_nodes.append(own)
                        capacitances.append(float(fields[-1]) * c_scale)
                    elif section == "res":
                        net.edges.append((node(fields[1]), node(fields[2])))
                        resistances.append(float(fields[3]) * r_scale)
                elif line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                elif line.startswith("*") and not line.startswith("*NAME_MAP") and section is None and \
                        re.match(r"^\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
        if c_scale is None or r_scale is None:
            fail(f"{path} has no *C_UNIT or *R_UNIT line")
        self.capacitances = np.array(capacitances)
        self.resistances = np.array(resistances)

    def totals(self, name):
        net = self.nets[name]
        c = self.capacitances[net.c_start:net.c_start + len(net.cap_nodes)].sum()
        r = self.resistances[net.r_start:net.r_start + len(net.edges)].sum()
        return c, r


class Network:
    """A net's RC tree from its driver, for Elmore delays to its loads"""

    __slots__ = ("order", "cap_entries", "pin_caps", "loads", "loops")

    def __init__(self, net, pin_caps):
        index = {}
        for name, _ in net.conn:
            index.setdefault(name, len(index))
        for a, b in net.edges:
            index.setdefault(a, len(index))
            index.setdefault(b, len(index))
        for name in net.cap_nodes:
            index.setdefault(name, len(index))
        drivers = [name for name, direction in net.conn if (direction == "O") != (":" not in name)]
        self.loads = [(name, index[name]) for name, direction in net.conn if name not in drivers]
        self.order = []
        self.loops = 0
        if len(drivers) != 1 or not self.loads:
            return
        neighbours = [[] for _ in index]
        for k, (a, b) in enumerate(net.edges):
            neighbours[index[a]].append((index[b], net.r_start + k))
            neighbours[index[b]].append((index[a], net.r_start + k))

        # Walk the tree from the driver; a resistor that closes a loop is left out
        root = index[drivers[0]]
        seen = [False] * len(index)
        seen[root] = True
        self.order = [(root, -1, -1)]
        position = 0
        while position < len(self.order):
            here = self.order[position][0]
            position += 1
            for there, edge in neighbours[here]:
                if seen[there]:
                    continue
                seen[there] = True
                self.order.append((there, here, edge))
        self.loops = len(net.edges) - (len(self.order) - 1)
        self.cap_entries = [(index[name], net.c_start + k) for k, name in enumerate(net.cap_nodes)]
        self.pin_caps = [0.0] * len(index)
        for name, node in self.loads:
            self.pin_caps[node] = pin_caps.get(name, 0.0)
        self.loads = [(name, node) for name, node in self.loads if seen[node]]

    def downstream(self, capacitances):
        cap = list(self.pin_caps)
        for node, k in self.cap_entries:
            cap[node] += capacitances[k]
        for node, parent, _ in reversed(self.order[1:]):
            cap[parent] += cap[node]
        return cap

    def delays(self, resistances, downstream):
        delay = [0.0] * len(downstream)
        for node, parent, edge in self.order[1:]:
            delay[node] = delay[parent] + resistances[edge] * downstream[node]
        # ohm times fF is fs
        return [delay[node] * 1e-3 for _, node in self.loads]


# Platform RC values

def platform_values(path):
    layers = {}
    vias = {}
    with open(path) as rc_file:
        for line in rc_file:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                vias[found.group(1)] = float(found.group(2))
    return layers, vias


# Routed wires per layer

def routed_lengths(block):
    decoder_type = odb.dbWireDecoder
    per_net = {}
    units = block.getDbUnitsPerMicron()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in (decoder_type.PATH, decoder_type.SHORT, decoder_type.VWIRE):
                layer = decoder.getLayer()
                previous = None
            elif opcode == decoder_type.JUNCTION:
                layer = decoder.getLayer()
                point = wire.getCoord(decoder.getJunctionValue())
                previous = (point.x(), point.y())
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()
                point = (point[0], point[1])
                if previous is not None and layer is not None:
                    lengths[layer.getName()] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getTechVia() if opcode == decoder_type.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                vias[top.getLowerLayer().getName()] += 1
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        per_net[normal(net.getName())] = (lengths, vias)
    return per_net


def global_route_lengths(session, path, layers):
    session.tcl(f"tee -quiet -file {path}.log [list report_wire_length -net [get_nets *] -global_route -verbose "
                f"-file {path}]")
    per_net = {}
    with open(path) as report:
        header = report.readline().split()
        columns = {name[:-3]: k for k, name in enumerate(header) if name.endswith("_wl")}
        for line in report:
            fields = line.split()
            if fields and fields[0] == "grt:":
                per_net[normal(fields[1])] = {layer: float(fields[columns[layer]]) for layer in layers
                                              if layer in columns}
    if not per_net or any(layer not in columns for layer in layers):
        fail(f"{path} has no global route length of {layers} for any net")
    return per_net


# Netlist of a database, net by net

def connections(block):
    nets = {}
    for net in block.getNets():
        pins = sorted((normal(term.getInst().getName()), term.getInst().getMaster().getName(),
                       term.getMTerm().getName()) for term in net.getITerms())
        ports = sorted(normal(term.getName()) for term in net.getBTerms())
        nets[normal(net.getName())] = (tuple(pins), tuple(ports))
    places = {normal(inst.getName()): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
              for inst in block.getInsts()}
    return nets, places


# Load pin capacitance at SS, for the Elmore delays

def load_pin_caps(design, block):
    timing = Timing(design)
    scene = timing.findCorner("ss")
    by_pin = {}
    caps = {}
    for inst in block.getInsts():
        name = normal(inst.getName())
        master = inst.getMaster().getName()
        for term in inst.getITerms():
            if not term.isInputSignal():
                continue
            key = (master, term.getMTerm().getName())
            if key not in by_pin:
                by_pin[key] = timing.getPortCap(term, scene, Timing.Max) * 1e15
            caps[f"{name}:{key[1]}"] = by_pin[key]
    return caps


def clock_nets(design, block):
    names = set()
    for net in block.getNets():
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if net.getSigType() == "CLOCK" or any(design.isInClock(term) for term in drivers):
            names.add(normal(net.getName()))
    return names


# Setup slack at SS of every endpoint

def endpoint_slacks(session, path):
    session.tcl(f"report_checks -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 "
                f"-format end -digits 3 > {path}")
    slacks = {}
    pattern = re.compile(r"^(\S+)\s+\(.*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
    with open(path) as report:
        for line in report:
            found = pattern.match(line)
            if found:
                name = normal(found.group(1))
                slacks[name] = min(slacks.get(name, float("inf")), float(found.group(4)))
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


def estimate(session, path):
    start = time.time()
    session.tcl(f"estimate_parasitics -global_routing -spef_file {path}")
    spef = Spef(path.replace(".spef", "_ss.spef"))
    log(f"estimate {os.path.basename(path)}: {len(spef.nets)} nets, {time.time() - start:.0f} s")
    return spef


# Nonnegative least squares (Lawson and Hanson), on columns scaled to unit norm

def nonnegative_fit(matrix, target):
    norms = np.linalg.norm(matrix, axis=0)
    norms[norms == 0] = 1.0
    scaled = matrix / norms
    columns = scaled.shape[1]
    passive = np.zeros(columns, dtype=bool)
    x = np.zeros(columns)
    gradient = scaled.T @ (target - scaled @ x)
    for _ in range(3 * columns):
        if passive.all() or np.max(np.where(passive, -np.inf, gradient)) <= 1e-12 * np.abs(gradient).max():
            break
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                break
            shrinking = passive & (trial <= 0)
            step = np.min(x[shrinking] / (x[shrinking] - trial[shrinking]))
            x = x + step * (trial - x)
            passive &= x > 1e-15
        x = trial
        gradient = scaled.T @ (target - scaled @ x)
    return x / norms


# Comparison of an estimate with extraction

def percentile(values, share):
    return float(np.percentile(values, share)) if len(values) else float("nan")


def compare_nets(estimated, extracted, names, pin_caps):
    """Per net: capacitance and resistance, and Elmore delay to each load, estimated and extracted"""
    rows = {}
    est_r = estimated.resistances.tolist()
    est_c = estimated.capacitances.tolist()
    ext_r = extracted.resistances.tolist()
    ext_c = extracted.capacitances.tolist()
    for name in names:
        est_net = Network(estimated.nets[name], pin_caps)
        ext_net = Network(extracted.nets[name], pin_caps)
        if not est_net.order or not ext_net.order:
            continue
        est_delay = dict(zip((load for load, _ in est_net.loads), est_net.delays(est_r, est_net.downstream(est_c))))
        ext_delay = dict(zip((load for load, _ in ext_net.loads), ext_net.delays(ext_r, ext_net.downstream(ext_c))))
        loads = [load for load in est_delay if load in ext_delay]
        rows[name] = (estimated.totals(name), extracted.totals(name), len(est_net.loads),
                      [(est_delay[load], ext_delay[load]) for load in loads])
    return rows


def net_statistics(rows, selection):
    """Median and 95th percentile of the errors, estimate against extraction"""
    c_error = []
    r_error = []
    delay_error = []
    for name in selection:
        if name not in rows:
            continue
        (est_c, est_r), (ext_c, ext_r), _, delays = rows[name]
        if ext_c > 0:
            c_error.append(100.0 * (est_c / ext_c - 1.0))
        if ext_r > 0:
            r_error.append(100.0 * (est_r / ext_r - 1.0))
        delay_error.extend(est - ext for est, ext in delays)
    c_error, r_error, delay_error = map(np.array, (c_error, r_error, delay_error))
    return dict(nets=len(c_error), loads=len(delay_error),
                c_median=percentile(c_error, 50), c_95=percentile(np.abs(c_error), 95),
                r_median=percentile(r_error, 50), r_95=percentile(np.abs(r_error), 95),
                d_median=percentile(delay_error, 50), d_95=percentile(np.abs(delay_error), 95),
                d_optimistic=float(-delay_error.min()) if len(delay_error) else float("nan"))


def endpoint_statistics(estimated, extracted, count):
    worst = sorted(extracted, key=extracted.get)[:count]
    missing = [name for name in worst if name not in estimated]
    if missing:
        fail(f"{len(missing)} of the worst endpoints have no estimated slack, for example {missing[0]}")
    # Positive errors are optimistic: the estimate's slack is larger than the extracted one
    errors = np.array([estimated[name] - extracted[name] for name in worst])
    worst_name = worst[int(np.argmax(errors))]
    return dict(count=len(worst), mean=float(errors.mean()), median=float(np.median(errors)),
                optimistic=float(errors.max()), pessimistic=float(-errors.min()),
                spread=float(np.percentile(errors, 95) - np.median(errors)), where=worst_name)


# Fit of the layers' values

def fit_values(session, before, extracted, signal, pin_caps, platform_rc, layers, vias, work):
    """Layer resistance and capacitance and via resistance that bring the estimate nearest extraction"""
    base_layers, base_vias = platform_values(platform_rc)
    groups = layers + vias

    # Find each layer's and via's share of every resistor and capacitance, from one estimate with it changed
    share_r = np.zeros((len(before.resistances), len(groups)))
    share_c = np.zeros((len(before.capacitances), len(layers)))
    for k, group in enumerate(groups):
        if k < len(layers):
            resistance, capacitance = base_layers[group]
            step_r = resistance
            step_c = capacitance if capacitance > 1e-3 else 0.1
            session.tcl(f"set_layer_rc -layer {group} -resistance {resistance + step_r} "
                        f"-capacitance {capacitance + step_c}")
        else:
            step_r = base_vias[group]
            session.tcl(f"set_layer_rc -via {group} -resistance {2 * step_r}")
        changed = estimate(session, os.path.join(work, f"share_{group}.spef"))
        session.tcl(f"source {platform_rc}")
        for corner in ("ss", "ff"):
            os.remove(os.path.join(work, f"share_{group}_{corner}.spef"))
        if len(changed.resistances) != len(before.resistances) or \
                len(changed.capacitances) != len(before.capacitances):
            fail(f"the estimate's networks changed with {group}'s values")
        share_r[:, k] = (changed.resistances - before.resistances) / (step_r * 1e3)
        if k < len(layers):
            share_c[:, k] = (changed.capacitances - before.capacitances) / step_c

    # Check that the shares rebuild the platform's estimate
    platform_r = np.array([base_layers[g][0] if g in base_layers else base_vias[g] for g in groups]) * 1e3
    platform_c = np.array([base_layers[g][1] for g in layers])
    error_r = np.abs(share_r @ platform_r - before.resistances).sum() / before.resistances.sum()
    error_c = np.abs(share_c @ platform_c - before.capacitances).sum() / before.capacitances.sum()
    log(f"layer shares rebuild the estimate within {100 * error_r:.3f}% (R) and {100 * error_c:.3f}% (C)")
    if error_r > 1e-3 or error_c > 1e-3:
        fail("the layer shares do not rebuild the estimate")

    # Fit capacitance per layer to the extracted total of each signal net
    ext_c = np.array([extracted.totals(name)[0] for name in signal])
    per_net_c = np.array([share_c[before.nets[name].c_start:before.nets[name].c_start +
                                  len(before.nets[name].cap_nodes)].sum(axis=0) for name in signal])
    used_c = per_net_c.sum(axis=0) > 0.01 * per_net_c.sum()
    fitted_c = platform_c.copy()
    rest = ext_c - per_net_c[:, ~used_c] @ platform_c[~used_c]
    fitted_c[used_c] = nonnegative_fit(per_net_c[:, used_c], rest)

    # Fit resistance per layer and via to the extracted Elmore delay of each signal load
    rows = []
    target = []
    ext_r = extracted.resistances.tolist()
    ext_cap = extracted.capacitances.tolist()
    capacitances = (share_c @ fitted_c).tolist()
    columns = [share_r[:, k].tolist() for k in range(len(groups))]
    for name in signal:
        est_net = Network(before.nets[name], pin_caps)
        ext_net = Network(extracted.nets[name], pin_caps)
        if not est_net.order or not ext_net.order:
            continue
        downstream = est_net.downstream(capacitances)
        features = list(zip(*[est_net.delays(column, downstream) for column in columns]))
        ext_delay = dict(zip((load for load, _ in ext_net.loads), ext_net.delays(ext_r, ext_net.downstream(ext_cap))))
        for (load, _), feature in zip(est_net.loads, features):
            if load in ext_delay:
                rows.append(feature)
                target.append(ext_delay[load])
    rows = np.array(rows)
    target = np.array(target)
    used_r = rows.sum(axis=0) > 0.01 * rows.sum()
    fitted_r = platform_r.copy()
    rest = target - rows[:, ~used_r] @ platform_r[~used_r]
    fitted_r[used_r] = nonnegative_fit(rows[:, used_r], rest)
    log(f"fitted on {len(signal)} signal nets and {len(target)} loads; kept the platform's values for "
        + (", ".join([g for g, used in zip(groups, used_r) if not used] +
                     [f"{g} (C)" for g, used in zip(layers, used_c) if not used]) or "none"))

    fitted_layers = {layer: (fitted_r[k] / 1e3, fitted_c[k]) for k, layer in enumerate(layers)}
    fitted_vias = {via: fitted_r[len(layers) + k] / 1e3 for k, via in enumerate(vias)}
    return fitted_layers, fitted_vias


def write_rc(options, fitted, layers, vias):
    fitted_layers, fitted_vias = fitted
    with open(options.rc, "w") as rc_file:
        rc_file.write("# Global route's parasitic estimate, corrected against extraction\n")
        rc_file.write(f"# Generated by grade/estimate_fit.py from run {options.name}: {options.db}, "
                      f"{options.routed} and {options.spef}.\n")
        rc_file.write("# Placement's estimate (set_wire_rc) stays as the platform sets it.\n\n")
        rc_file.write("source $::env(PLATFORM_DIR)/setRC.tcl\n\n")
        rc_file.write("# Set each layer's resistance (kohm/um) and capacitance (fF/um)\n")
        for layer in layers:
            resistance, capacitance = fitted_layers[layer]
            rc_file.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
        rc_file.write("\n# Set each via's resistance (kohm)\n")
        for via in vias:
            rc_file.write(f"set_layer_rc -via {via} -resistance {fitted_vias[via]:.5E}\n")
    log(f"wrote {options.rc}")


def main():
    options = arguments()
    layer_count = int(re.sub(r"\D", "", os.environ["MAX_ROUTING_LAYER"]))
    layers = [f"M{k}" for k in range(1, layer_count + 1)]
    vias = [f"V{k}" for k in range(1, layer_count)]
    platform_rc = os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")
    base_layers, base_vias = platform_values(platform_rc)
    if any(layer not in base_layers for layer in layers) or any(via not in base_vias for via in vias):
        fail(f"{platform_rc} does not set every layer of {layers} and via of {vias}")
    if options.mode == "check":
        fitted = platform_values(options.rc)
        if any(layer not in fitted[0] for layer in layers) or any(via not in fitted[1] for via in vias):
            fail(f"{options.rc} does not set every layer of {layers} and via of {vias}")
    work = options.work
    lines = []

    # Open the session as the flow's global route does
    session = Session()
    session.tcl("source $::env(FLOW_DIR)/setup.tcl")
    session.tcl(f"read_db {options.db}")
    session.tcl("set ::clock_tree_built 1")
    session.tcl("read_constraints")
    session.tcl("unset_case_analysis [get_ports scan_en]")
    session.tcl("set_wire_models")
    session.tcl("set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)")
    block = openroad.get_db_block()
    log(f"{options.name}: read {options.db}, {len(block.getInsts())} instances, {len(block.getNets())} nets")
    lines.append(f"Run {options.name}, mode {options.mode}: database {options.db}, extraction {options.spef}")

    if options.mode == "fit":
        # Guides of the global route must be there for its estimate
        guided = sum(1 for net in block.getNets() if len(net.getGuides()))
        if guided == 0:
            fail(f"{options.db} holds no global route guides, so global route's estimate cannot be made")
        log(f"{guided} nets with guides")

        # Compare only nets that the route stage left as they were
        grt_nets, grt_places = connections(block)
        routed_db = odb.dbDatabase.create()
        odb.read_db(routed_db, options.routed)
        routed_block = routed_db.getChip().getBlock()
        routed_nets, routed_places = connections(routed_block)
        unchanged = {name for name, pins in grt_nets.items() if routed_nets.get(name) == pins}
        moved = sum(1 for name, place in grt_places.items() if routed_places.get(name) != place)
        added = len(set(routed_places) - set(grt_places))
        line = (f"netlist: {len(grt_nets)} nets at global route, {len(routed_nets)} routed, {len(unchanged)} "
                f"unchanged; {moved} instances changed or moved, {added} added by the route stage")
        log(line)
        lines.append(line)
        drt = routed_lengths(routed_block)
        odb.dbDatabase.destroy(routed_db)
    else:
        # Route again on the routed database's placement, with its wires and guides taken off in this session only
        drt = routed_lengths(block)
        for net in block.getNets():
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            net.clearGuides()
        session.tcl("set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) "
                    "$::env(ROUTE_LAYER_ADJUSTMENT)")
        start = time.time()
        session.tcl("tee -quiet -variable ::estimate_route "
                    "[list global_route -congestion_iterations 100 -allow_congestion -verbose]")
        summary = re.search(r"^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                            session.tcl("set ::estimate_route"), re.MULTILINE)
        if not summary:
            fail("no total overflow in the global router's summary")
        if int(summary.group(3)):
            fail(f"the global route overflows in {summary.group(3)} places")
        length = re.search(r"Total wirelength: (\d+) um", session.tcl("set ::estimate_route"))
        line = (f"global route again on {options.db}: overflow 0, "
                f"{length.group(1) if length else 'no'} um of wire, {time.time() - start:.0f} s")
        log(line)
        lines.append(line)
        unchanged = {normal(net.getName()) for net in block.getNets()}

    pin_caps = load_pin_caps(session.design, block)
    clocks = clock_nets(session.design, block)

    # Estimate with the platform's values
    session.tcl(f"source {platform_rc}")
    before = estimate(session, os.path.join(work, "before.spef"))
    grt = global_route_lengths(session, os.path.join(work, "grt_lengths.txt"), layers)
    slacks_before = endpoint_slacks(session, os.path.join(work, "slack_before.rpt"))

    extracted = Spef(options.spef)
    found = [name for name in before.nets if name in extracted.nets]
    log(f"{options.spef}: {len(extracted.nets)} nets, {len(found)} of the estimate's {len(before.nets)}")
    if len(found) < SPEF_COVERAGE * len(before.nets):
        fail(f"{options.spef} annotates {len(found)} of the {len(before.nets)} estimated nets, "
             f"under {SPEF_COVERAGE:.0%}")
    common = [name for name in found if name in unchanged]
    signal = [name for name in common if name not in clocks]

    if options.mode == "fit":
        fitted = fit_values(session, before, extracted, signal, pin_caps, platform_rc, layers, vias, work)
        write_rc(options, fitted, layers, vias)
    lines.append("")
    lines.append(f"{'group':6} {'R platform':>11} {'R used':>11} {'C platform':>11} {'C used':>11}"
                 "   (kohm/um or kohm, fF/um)")
    for layer in layers:
        lines.append(f"{layer:6} {base_layers[layer][0]:11.4E} {fitted[0][layer][0]:11.4E} "
                     f"{base_layers[layer][1]:11.4f} {fitted[0][layer][1]:11.4f}")
    for via in vias:
        lines.append(f"{via:6} {base_vias[via]:11.4E} {fitted[1][via]:11.4E}")

    # Estimate with the corrected values
    session.tcl(f"source {options.rc}")
    after = estimate(session, os.path.join(work, "after.spef"))
    slacks_after = endpoint_slacks(session, os.path.join(work, "slack_after.rpt"))
    session.tcl(f"source {platform_rc}")

    # Time the extracted wires
    session.tcl(f"read_spef -corner ss {options.spef}")
    session.tcl(f"read_spef -corner ff {options.spef}")
    slacks_extracted = endpoint_slacks(session, os.path.join(work, "slack_extracted.rpt"))

    # Lengths per layer: global route against the routed wires
    lines.append("")
    lines.append(f"{'layer':6} {'global route um':>16} {'routed um':>12}")
    for layer in layers:
        est_length = sum(grt[name].get(layer, 0.0) for name in signal if name in grt)
        ext_length = sum(drt[name][0].get(layer, 0.0) for name in signal if name in drt)
        lines.append(f"{layer:6} {est_length:16.0f} {ext_length:12.0f}")
    lines.append(f"routed vias on signal nets: " + ", ".join(
        f"{via} {sum(drt[name][1].get(via, 0) for name in signal if name in drt)}" for via in vias))

    # Extraction's own resistance and capacitance per routed um and per via, on signal nets
    fit_names = [name for name in signal if name in drt]
    lengths = np.array([[drt[name][0].get(layer, 0.0) for layer in layers] for name in fit_names])
    counts = np.array([[drt[name][1].get(via, 0) for via in vias] for name in fit_names])
    totals = np.array([extracted.totals(name) for name in fit_names])
    unit_r = nonnegative_fit(np.hstack([lengths, counts]), totals[:, 1])
    unit_c = nonnegative_fit(lengths, totals[:, 0])
    lines.append("extraction per routed um, fitted on signal nets: " + ", ".join(
        f"{layer} {unit_r[k]:.1f} ohm {unit_c[k]:.3f} fF" for k, layer in enumerate(layers)))
    lines.append("extraction per via: " + ", ".join(
        f"{via} {unit_r[len(layers) + k]:.1f} ohm" for k, via in enumerate(vias)))

    # Nets: estimate against extraction, before and after
    classes = [("signal nets", signal),
               (f"signal, {HIGH_FANOUT} loads or more",
                [name for name in signal if len(extracted.nets[name].conn) > HIGH_FANOUT]),
               (f"signal, {LONG_NET_UM:.0f} um or longer", [n for n in signal if n in grt and
                                                            sum(grt[n].values()) >= LONG_NET_UM]),
               ("clock nets", [name for name in common if name in clocks])]
    compared_before = compare_nets(before, extracted, common, pin_caps)
    compared_after = compare_nets(after, extracted, common, pin_caps)
    lines.append("")
    lines.append("Errors of estimate against extraction: C and R per net in %, Elmore delay per load in ps")
    lines.append(f"{'class':34} {'nets':>6} {'loads':>7} {'':6} {'C med':>7} {'C p95':>7} {'R med':>7} {'R p95':>7} "
                 f"{'d med':>7} {'d p95':>7} {'d under':>8}")
    for label, selection in classes:
        for when, compared in (("before", compared_before), ("after", compared_after)):
            stats = net_statistics(compared, selection)
            lines.append(f"{label:34} {stats['nets']:6d} {stats['loads']:7d} {when:6} {stats['c_median']:7.1f} "
                         f"{stats['c_95']:7.1f} {stats['r_median']:7.1f} {stats['r_95']:7.1f} "
                         f"{stats['d_median']:7.2f} {stats['d_95']:7.2f} {stats['d_optimistic']:8.2f}")

    # Endpoints: setup slack at SS, estimate against extraction
    lines.append("")
    lines.append("Setup slack at SS, estimate minus extraction over the worst endpoints by extracted slack (ps)")
    lines.append("The spread is the 95th percentile less the median: the part of the error that a margin cannot "
                 "take out as a bias.")
    lines.append(f"{'endpoints':>9} {'':6} {'mean':>7} {'median':>7} {'spread':>7} {'max optimistic':>15} "
                 f"{'max pessimistic':>16}  at")
    worst_optimistic = -float("inf")
    for count in (100, options.endpoints):
        for when, slacks in (("before", slacks_before), ("after", slacks_after)):
            stats = endpoint_statistics(slacks, slacks_extracted, count)
            lines.append(f"{stats['count']:9d} {when:6} {stats['mean']:7.1f} {stats['median']:7.1f} "
                         f"{stats['spread']:7.1f} {stats['optimistic']:15.1f} {stats['pessimistic']:16.1f}  "
                         f"{stats['where']}")
            if when == "after":
                worst_optimistic = max(worst_optimistic, stats["optimistic"])
    lines.append(f"worst setup slack at SS: estimate {min(slacks_before.values()):.1f} ps before, "
                 f"{min(slacks_after.values()):.1f} ps after, extracted {min(slacks_extracted.values()):.1f} ps")
    lines.append(f"worst optimistic error after correction: {worst_optimistic:.1f} ps")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    log(f"wrote {options.report}")


if __name__ == "__main__":
    main()
