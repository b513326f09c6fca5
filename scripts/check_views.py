#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VIEWS = ["ste.gds", "ste.lef", "ste.v", "ste_pg.v", "ste_func_ss.lib", "ste_func_ff.lib", "ste_ss.spef",
         "ste_ff.spef", "ste_func.sdc", "ste_shift.sdc"]
CORNERS = {"ss": "SETUP_LIBS", "ff": "HOLD_LIBS"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
SESSION_TIMEOUT = 1800

# The model's checks are scalars taken with ideal transitions at the ports, and its clock-to-output tables
# see a lumped load, where the flat block is driven through the SDC's driving cell and sees the RC of its
# port wires. Each moves a port arc by a few ps, so 10 ps is allowed.
ARC_TOLERANCE = 10.0
# The resolved SDC counts the port budgets of a clock from one register, the one nearest the mean arrival
# at both corners, where sign-off takes the register nearest the mean at its own corner. Port slacks may
# differ by the gap between the two registers' arrivals, which the check measures, and by 0.5 ps more.
SDC_TOLERANCE = 0.5
# The gap itself stays small, because both registers are chosen near the same mean, and route-11's views gave
# at most 2.1 ps (dclk in func at FF). A wider gap means that the view counted from another mean, as release
# 1.0's shift view did, which was resolved on the kit's clock gates unmended (26.2 ps at SS).
REFERENCE_GAP_LIMIT = 5.0

started = time.monotonic()
results = []
setup = None


def say(message):
    print(f"check_views: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def judge(name, passed, detail):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def listed(items):
    return "; ".join(str(item) for item in items[:5]) if items else "none"


def records(lines, tag):
    return [line.split()[1:] for line in lines if line.split()[:1] == [tag]]


class Setup:
    def __init__(self, args):
        names = ["TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "MACRO_LIBS", "SETUP_LIBS", "HOLD_LIBS", "PLATFORM_DIR",
                 "MAX_ROUTING_LAYER"]
        missing = [name for name in names if not os.environ.get(name)]
        if missing:
            raise RuntimeError(f"{', '.join(missing)} not set; run it through 'make check-views'")
        self.build = Path(args.build).resolve()
        self.views = Path(args.views or self.build / "views").resolve()
        self.work = Path(args.work or self.build / "views_check").resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        self.modes = {mode: Path(path).resolve() for mode, path in (item.split("=", 1) for item in args.sdc)}
        self.top_layer = os.environ["MAX_ROUTING_LAYER"]
        # The tool sessions run in the scratch folder, so every path is made absolute here: the flow names the
        # Liberty files under the build folder, which may be given relative to the project's root.
        self.lefs = [str(Path(lef).resolve()) for lef in
                     [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
        self.libs = {corner: [str(Path(lib).resolve()) for lib in
                              os.environ[name].split() + os.environ["MACRO_LIBS"].split()]
                     for corner, name in CORNERS.items()}
        self.layer_map = Path(os.environ["PLATFORM_DIR"]) / "KLayout" / "asap7.lyt"

    def read_lefs(self):
        return "\n".join(f"read_lef {{{lef}}}" for lef in self.lefs)

    def read_libs(self, corner):
        return "\n".join(f"read_liberty {{{lib}}}" for lib in self.libs[corner])


# Tool sessions, each printing its figures as tagged lines and DONE at the end
DATABASE = """{lefs}
read_db {{{odb}}}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [[ord::get_db_tech] getLayers] {{
  puts "LAYER [$layer getName] [$layer getType] [$layer getPitch]"
}}
foreach bterm [$block getBTerms] {{
  puts "PIN [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts "BOX [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
set cells 0
foreach inst [$block getInsts] {{
  foreach mterm [[$inst getMaster] getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr cells
      break
    }}
  }}
}}
puts "CELLS $cells"
puts DONE
"""

ABSTRACT = """{lefs}
read_lef {{{lef}}}
set master [[ord::get_db] findMaster ste]
if {{$master eq "NULL"}} {{
  puts "Error: the abstract has no macro ste"
  exit 1
}}
puts "SIZE [$master getWidth] [$master getHeight] [$master getType]"
foreach mterm [$master getMTerms] {{
  puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "BOX [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts DONE
"""

NETLIST = """{lefs}
suppress_message ORD 2011
read_verilog {{{netlist}}}
link_design ste
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType]"
}}
set unconnected 0
set crossed 0
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    set type [$iterm getSigType]
    if {{$type ni {{POWER GROUND}}}} continue
    set net [$iterm getNet]
    if {{$net eq "NULL"}} {{
      incr unconnected
    }} elseif {{[$net getName] ne [dict get {{POWER VDD GROUND VSS}} $type]}} {{
      incr crossed
    }}
  }}
}}
puts "CELLS [llength [$block getInsts]]"
puts "SUPPLY $unconnected $crossed"
puts DONE
"""

# Slack at every port, and the worst of the design
SLACKS = """puts "WORST [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach port [get_ports *] {
  puts "SLACK [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
"""

# The flat block on the final database, with the probe of its port paths
FLAT = """{lefs}
suppress_message STA 1212
{libs}
read_db {{{odb}}}
read_spef {{{spef}}}
read_sdc {{{sdc}}}
{slacks}
foreach clock [all_clocks] {{
  sta::redirect_string_begin
  report_clock_latency -clocks $clock
  foreach line [split [sta::redirect_string_end] \\n] {{ puts "LATENCY [get_name $clock] $line" }}
}}
puts DONE
"""

# The project's SDC of a mode read as sign-off reads it, at one corner, with the arrivals at the registers
# that the budgets count from in this reading and in the view
ORIGINAL = """{lefs}
suppress_message STA 1212
{libs}
read_db {{{odb}}}
read_spef {{{spef}}}
set ::clock_tree_built 1
read_sdc {{{sdc}}}
{slacks}
proc rise_arrivals {{name}} {{
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {{}}
  foreach side {{min max}} {{
    set paths [$vertex path_iterator rise $side]
    while {{[$paths has_next]}} {{ lappend times [[$paths next] arrival] }}
    $paths finish
  }}
  set bounds [list [tcl::mathfunc::min {{*}}$times] [tcl::mathfunc::max {{*}}$times]]
  return [lmap time $bounds {{ sta::time_sta_ui $time }}]
}}
write_sdc -no_timestamp {{{own_sdc}}}
set file [open {{{own_sdc}}}]
set text [read $file]
close $file
set pattern {{get_clocks \\{{(\\S+)\\}}\\][^\\n]*-reference_pin \\[get_pins \\{{([^\\}}]+)\\}}\\]}}
set references {{}}
foreach {{all clock pin}} [regexp -all -inline $pattern $text] {{
  dict set references own $clock $pin
}}
foreach {{clock pin}} {{{view_references}}} {{
  dict set references view $clock $pin
}}
dict for {{kind pins}} $references {{
  dict for {{clock pin}} $pins {{ puts "REFERENCE $kind $clock [rise_arrivals $pin]" }}
}}
puts DONE
"""

# The views: the netlist with its parasitics and the resolved SDC; every unannotated driver must drive nothing
RESOLVED = """suppress_msg 1212
{libs}
read_verilog {{{netlist}}}
link_design ste
read_spef {{{spef}}}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set drivers 0
set loaded 0
foreach line [split [sta::redirect_string_end] \\n] {{
  if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers}} $line -> count partial]}} {{
    puts "ANNOTATION [expr {{$partial eq "" ? "unannotated" : "partial"}}] $count"
  }} elseif {{[regexp {{^ (\\S+)$}} $line -> name]}} {{
    incr drivers
    set pin [get_pins -quiet $name]
    if {{![llength $pin]}} {{ set pin [get_ports -quiet $name] }}
    if {{![llength $pin]}} {{
      puts "Error: no pin $name"
      continue
    }}
    set net [get_nets -quiet -of_objects $pin]
    if {{![llength $net]}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \\
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {{[llength $loads]}} {{ incr loaded }}
  }}
}}
puts "ANNOTATION listed $drivers"
puts "ANNOTATION loaded $loaded"
read_sdc {{{sdc}}}
{slacks}

# Count the flip-flops that their triggering clock edge reaches
set clocked 0
set unclocked {{}}
foreach pin [all_registers -edge_triggered -clock_pins] {{
  set vertex [lindex [$pin vertices] 0]
  set edge rise
  set arcs [$vertex out_edge_iterator]
  while {{[$arcs has_next]}} {{
    set arc [$arcs next]
    if {{[$arc role] eq "Reg Clk to Q"}} {{ set edge [[lindex [$arc timing_arcs] 0] from_edge_name] }}
  }}
  $arcs finish
  set paths [$vertex path_iterator $edge max]
  if {{[$paths has_next]}} {{ incr clocked }} else {{ lappend unclocked [get_full_name $pin] }}
  $paths finish
}}
puts "CLOCKED $clocked [llength $unclocked] [lrange $unclocked 0 2]"

# Name the worst endpoint of each side
foreach side {{max min}} {{
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {{$end ne ""}} {{
    puts "ENDPOINT $side [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]]"
  }}
}}
puts DONE
"""

# The timing model as one cell of a parent, with the probe of its port paths
MODEL = """read_liberty {{{buffer_lib}}}
read_liberty {{{model}}}
read_verilog {{{wrapper}}}
link_design ste_probe
read_sdc {{{sdc}}}
{slacks}
puts DONE
"""


def run_session(name, tool, script):
    """Run a Tcl session; return its lines, or None and the reason"""
    path = setup.work / f"{name}.tcl"
    path.write_text(script)
    log = setup.work / f"{name}.log"
    command = [tool, "-no_init", "-no_splash", "-exit"] + (["-threads", "1"] if tool == "openroad" else [])
    try:
        process = subprocess.run(command + [str(path)], cwd=setup.work, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        return None, f"{tool} not found"
    except subprocess.TimeoutExpired:
        return None, f"timed out after {SESSION_TIMEOUT} s"
    log.write_text(process.stdout)
    lines = process.stdout.splitlines()
    problems = [line for line in lines if re.search(r"\b(WARNING|ERROR)\b|^Error", line)]
    if process.returncode or "DONE" not in lines or problems:
        first = problems[0] if problems else f"exit {process.returncode}, no DONE"
        return None, f"{first} (log {log})"
    return lines, ""


def sdc_commands(path):
    """Commands of a written SDC, one a line"""
    return path.read_text().replace("\\\n", " ").splitlines()


def sdc_ports(commands, command):
    return {re.search(r"get_ports \{(\S+?)\}", line).group(1) for line in commands if line.startswith(command + " ")}


def port_delays(commands):
    """{port: (direction, clock)} of the ports with an input or output delay"""
    found = {}
    for line in commands:
        match = re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$",
                         line)
        if match:
            found.setdefault(match.group(3), (match.group(1), match.group(2)))
    return found


def reference_pins(commands):
    """{clock: register pin} that the port budgets of each clock count from"""
    found = {}
    for line in commands:
        match = re.search(r"get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            found.setdefault(match.group(1), match.group(2))
    return found


def probe_constraints(view_sdc):
    """The mode's clocks, case analysis, driving cell and load, with a zero budget on every clocked port"""
    commands = sdc_commands(view_sdc)
    clocks = [line for line in commands if line.startswith("create_clock ")]
    constants = [line for line in commands if line.startswith("set_case_analysis ")]
    driver = next((re.search(r"-lib_cell (\S+) -pin \{?(\w+)\}?", line) for line in commands
                   if line.startswith("set_driving_cell ")), None)
    load = next((re.search(r"-pin_load (\S+)", line) for line in commands if line.startswith("set_load ")), None)
    if not clocks or not driver or not load:
        raise RuntimeError(f"{view_sdc} has no create_clock, set_driving_cell or set_load to probe with")

    # Leave out the ports held constant and those bounded by set_max_delay, which a Liberty arc can't carry
    bounded = set()
    for line in commands:
        if line.startswith("set_max_delay "):
            bounded.update(re.findall(r"get_ports \{(\S+?)\}", line))
    skipped = bounded | sdc_ports(commands, "set_case_analysis")
    ports = {port: delay for port, delay in port_delays(commands).items() if port not in skipped}
    text = clocks + ["set_propagated_clock [all_clocks]"] + constants
    text.append(f"set_driving_cell -lib_cell {driver.group(1)} -pin {driver.group(2)} [all_inputs -no_clocks]")
    text.append(f"set_load {load.group(1)} [all_outputs]")
    for port, (direction, clock) in sorted(ports.items()):
        text.append(f"set_{direction}_delay 0 -clock {clock} [get_ports {{{port}}}]")
    return "\n".join(text) + "\n", ports, driver.group(1), sorted(skipped)


def wrapper_netlist(netlist):
    """A parent module that holds the block as one cell, with the netlist's ports"""
    head = netlist.read_text()[:2000000]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", head, re.M)
    if not declarations:
        raise RuntimeError(f"no port declarations read from {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module ste_probe ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  ste block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def slack_table(lines):
    return {name: tuple(None if value == "INF" else float(value) for value in (late, early))
            for name, late, early in records(lines, "SLACK")}


def compare_slacks(first, second, names, sides, limits):
    """Largest difference and the offenders over the ports and sides (0 late, 1 early), each to its limit"""
    largest = (0.0, "-")
    offenders = []
    for name in names:
        if name not in first or name not in second:
            offenders.append((float("inf"), f"{name} missing"))
            continue
        for side in sides:
            a, b = first[name][side], second[name][side]
            label = f"{name} {'late' if side == 0 else 'early'}"
            if a is None or b is None:
                if a is not b:
                    offenders.append((float("inf"), f"{label} {a} against {b}"))
                continue
            difference = abs(a - b)
            if difference > largest[0]:
                largest = (difference, label)
            if difference > limits[name]:
                offenders.append((difference, f"{label} {a:.1f} against {b:.1f}"))
    offenders.sort(reverse=True)
    return largest, [text for _, text in offenders]


def boxes(lines):
    found = {}
    for name, layer, *corners in records(lines, "BOX"):
        found.setdefault(name, []).append((layer, *map(int, corners)))
    return {name: sorted(shapes) for name, shapes in found.items()}


def check_abstract(database, abstract, netlist):
    import klayout.db as db

    # Size against the die
    die = list(map(int, records(database, "DIE")[0]))
    width, height, kind = records(abstract, "SIZE")[0]
    width, height = int(width), int(height)
    judge("abstract size", (width, height) == (die[2] - die[0], die[3] - die[1]) and kind == "BLOCK",
          f"{width / 1000:g} by {height / 1000:g} um, class {kind}, against the die of final.odb, "
          f"{(die[2] - die[0]) / 1000:g} by {(die[3] - die[1]) / 1000:g} um")

    # Pins against the netlist's ports, and their shapes against the database's, moved to the abstract's origin
    expected = {name: sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                             for layer, x1, y1, x2, y2 in shapes) for name, shapes in boxes(database).items()}
    found = boxes(abstract)
    uses = {name: use for name, use, _ in records(abstract, "PIN")}
    signals = {name: direction for name, use, direction in records(abstract, "PIN") if use not in SUPPLIES.values()}
    ports = dict(records(netlist, "PORT"))
    differing = sorted(set(signals.items()) ^ set(ports.items()))
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    moved = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    judge("abstract pins", not (differing or missing or extra or moved),
          f"{len(signals)} signal pins against {len(ports)} ports of ste.v, differing {listed(differing)}; "
          f"shapes against final.odb missing {listed(missing)}, extra {listed(extra)}, moved {listed(moved)}")
    sides = {}
    for shapes in found.values():
        for layer, x1, y1, x2, y2 in shapes:
            side = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else \
                "north" if y2 == height else "inside"
            sides[side, layer] = sides.get((side, layer), 0) + 1
    say("abstract pin shapes by side: " + ", ".join(f"{side} {layer} {count}"
                                                    for (side, layer), count in sorted(sides.items())))
    wrong = [name for name, use in SUPPLIES.items()
             if uses.get(name) != use or not found.get(name) or {shape[0] for shape in found[name]} != {SUPPLY_LAYER}]
    judge("abstract supply pins", not wrong,
          f"{', '.join(f'{name} {len(found.get(name, []))} shapes' for name in SUPPLIES)} on {SUPPLY_LAYER}; "
          f"wrong {listed(wrong)}")

    # Obstructions over every routing layer up to the top one, with the pins cut out, and nothing above it
    layers = records(database, "LAYER")
    routing = [name for name, kind, _ in layers if kind == "ROUTING"]
    pitch = {name: int(value) for name, _, value in layers}
    below = routing[:routing.index(setup.top_layer) + 1]
    above = routing[routing.index(setup.top_layer) + 1:]
    obstructions = {}
    for layer, *corners in records(abstract, "OBS"):
        obstructions.setdefault(layer, []).append(tuple(map(int, corners)))
    intruding = [f"obstruction on {layer}" for layer in above if layer in obstructions] + \
        [f"{name} on {shape[0]}" for name, shapes in found.items() for shape in shapes if shape[0] in above]
    judge("abstract above top layer", not intruding, f"shapes on {', '.join(above)}: {listed(intruding)}")
    faults = []
    for layer in below:
        if layer not in obstructions:
            faults.append(f"{layer} not obstructed")
            continue
        blocked = db.Region([db.Box(*box) for box in obstructions[layer]])
        pins = db.Region([db.Box(*shape[1:]) for shapes in found.values() for shape in shapes if shape[0] == layer])
        if not (pins & blocked).is_empty():
            faults.append(f"{layer} obstructed over a pin at {(pins & blocked).bbox()}")
        free = db.Region(db.Box(0, 0, width, height)) - blocked - pins.sized(pitch[layer])
        if not free.is_empty():
            faults.append(f"{layer} free at {free.bbox()}")
    judge("abstract obstructions", not faults,
          f"{', '.join(below)} obstructed but for one pitch around each pin; faults {listed(faults)}")


def check_netlists(database, netlist, power_netlist):
    expected = {name: direction for name, use, direction in records(database, "PIN") if use not in SUPPLIES.values()}
    cells = int(records(database, "CELLS")[0][0])
    ports = dict(records(netlist, "PORT"))
    count = int(records(netlist, "CELLS")[0][0])
    judge("netlist", ports == expected and count == cells,
          f"ste.v has {len(ports)} ports and {count} cells, final.odb {len(expected)} signal pins and {cells} cells "
          f"that have signal pins; ports differing {listed(sorted(set(ports.items()) ^ set(expected.items())))}")
    power_ports = dict(records(power_netlist, "PORT"))
    power_count = int(records(power_netlist, "CELLS")[0][0])
    unconnected, crossed = map(int, records(power_netlist, "SUPPLY")[0])
    differing = sorted(set(power_ports) ^ set(expected) ^ set(SUPPLIES))
    judge("netlist with supplies", not differing and power_count == cells and not unconnected and not crossed,
          f"ste_pg.v has {len(power_ports)} ports and {power_count} cells, {unconnected} supply pins unconnected "
          f"and {crossed} on the other supply; ports differing {listed(differing)}")


def check_gds(abstract):
    import klayout.db as db
    layer_map = {name: (int(layer), int(datatype)) for name, layer, datatype
                 in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", setup.layer_map.read_text())}
    if not layer_map:
        raise RuntimeError(f"no layer map read from {setup.layer_map}")
    layout = db.Layout()
    layout.read(str(setup.views / "ste.gds"))
    to_abstract = db.ICplxTrans(layout.dbu * 1000)

    # Outline against the abstract's size
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell("ste")
    width, height = (int(value) for value in records(abstract, "SIZE")[0][:2])
    outline = to_abstract * top.bbox() if top else db.Box()
    judge("gds outline", tops == ["ste"] and outline == db.Box(0, 0, width, height),
          f"top cells {tops}, bounding box {outline.to_dtype(0.001)} um against the abstract's "
          f"{width / 1000:g} by {height / 1000:g} um")
    if not top:
        return

    # Pin shapes and labels against the abstract's pins, layer by layer
    found = boxes(abstract)
    faults = []
    labels = 0
    for layer in sorted({shape[0] for shapes in found.values() for shape in shapes}):
        pin_layer = layout.find_layer(*layer_map[f"{layer}.PIN"])
        label_layer = layout.find_layer(*layer_map[f"{layer}.LABEL"])
        drawn = db.Region(top.shapes(pin_layer)).transformed(to_abstract) if pin_layer is not None else db.Region()
        wanted = db.Region([db.Box(*shape[1:]) for shapes in found.values() for shape in shapes if shape[0] == layer])
        if not (drawn ^ wanted).is_empty():
            faults.append(f"{layer} pin shapes differ at {(drawn ^ wanted).bbox()}")
        named = {}
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                named.setdefault(shape.text.string, []).append(to_abstract * db.Point(shape.text.trans.disp))
                labels += 1
        for name, points in sorted(named.items()):
            targets = [db.Box(*shape[1:]) for shape in found.get(name, []) if shape[0] == layer]
            if not all(any(target.contains(point) for target in targets) for point in points):
                faults.append(f"label {name} on {layer} off its pin")
        for name, shapes in sorted(found.items()):
            if any(shape[0] == layer for shape in shapes) and name not in named:
                faults.append(f"{name} has no label on {layer}")
    judge("gds pins", not faults,
          f"{labels} labels and the pin shapes against the abstract's pins; faults {listed(faults)}")

    # Nothing above the top routing layer, nor the vias that would reach it
    level = int(setup.top_layer[1:])
    above = {layer_map[name]: name for name in layer_map
             if (match := re.fullmatch(r"([MV])(\d+)(\.\w+)?", name))
             and (int(match.group(2)) > level or (match.group(1) == "V" and int(match.group(2)) == level))}
    drawn = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = above.get((info.layer, info.datatype))
        if name:
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                drawn[name] = count
    judge("gds above top layer", not drawn, f"{', '.join(sorted(above.values()))}: {drawn or 'no shapes'}")


def check_sdc(mode, corner, original, resolved):
    view_sdc = setup.views / f"ste_{mode}.sdc"
    commands = sdc_commands(view_sdc)
    helpers = [line for line in commands if re.match(r"\s*source\b", line) or "mean_arrival" in line]

    # Allow each port the gap between sign-off's reference register of its clock and the view's
    arrivals = {}
    for kind, clock, early, late in records(original, "REFERENCE"):
        arrivals.setdefault(clock, {})[kind] = (float(early), float(late))
    if not arrivals or any(len(times) != 2 for times in arrivals.values()):
        raise RuntimeError(f"reference registers not measured: {arrivals}")
    gaps = {clock: max(abs(view - own) for view, own in zip(times["view"], times["own"]))
            for clock, times in arrivals.items()}
    owners = {port: clock for port, (_, clock) in port_delays(commands).items()}
    first, second = slack_table(original), slack_table(resolved)
    ports = sorted(set(second) - sdc_ports(commands, "create_clock") - sdc_ports(commands, "set_case_analysis"))
    limits = {port: SDC_TOLERANCE + gaps.get(owners.get(port), 0.0) for port in ports}
    largest, offenders = compare_slacks(first, second, ports, (0, 1), limits)
    late, early = map(float, records(original, "WORST")[0])
    view_late, view_early = map(float, records(resolved, "WORST")[0])
    widest = SDC_TOLERANCE + max(gaps.values())
    if abs(late - view_late) > widest or abs(early - view_early) > widest:
        offenders.insert(0, "worst slack")
    for clock, gap in sorted(gaps.items()):
        if gap > REFERENCE_GAP_LIMIT:
            offenders.insert(0, f"{clock} reference registers {gap:.2f} ps apart, limit {REFERENCE_GAP_LIMIT:g} ps")
    judge(f"sdc {mode} {corner.upper()}", ports and not helpers and not offenders,
          f"worst setup {view_late:.1f} ps and hold {view_early:.1f} ps against {late:.1f} and {early:.1f} from "
          f"{setup.modes[mode].name}; reference registers apart by "
          f"{', '.join(f'{clock} {gap:.2f}' for clock, gap in sorted(gaps.items()))} ps; {len(ports)} ports, largest "
          f"difference {largest[0]:.2f} ps at {largest[1]}; {'not plain: ' + helpers[0][:60] if helpers else 'plain'}; "
          f"offenders {listed(offenders)}")


def check_flat(mode, corner, resolved):
    late, early = map(float, records(resolved, "WORST")[0])
    clocked, unclocked, *examples = records(resolved, "CLOCKED")[0]
    ends = {side: rest for side, *rest in records(resolved, "ENDPOINT")}
    if set(ends) != {"max", "min"}:
        raise RuntimeError(f"worst endpoints not read: {ends}")
    paths = "; ".join(f"{word} {float(ends[side][0]):.1f} ps at {ends[side][1]} from {ends[side][2]}"
                      for side, word in (("max", "setup"), ("min", "hold")))
    judge(f"sdc {mode} {corner.upper()} slack", late >= 0 and early >= 0 and int(clocked) and not int(unclocked),
          f"ste_{mode}.sdc on ste.v and ste_{corner}.spef, worst {paths}; {clocked} flip-flops clocked, "
          f"{unclocked} that their clock edge does not reach{': ' + ' '.join(examples) if examples else ''}")


def check_liberty(corner, flat, model, probed):
    text = (setup.views / f"ste_func_{corner}.lib").read_text()
    first, second = slack_table(flat), slack_table(model)

    # Header note, pins against the ports, supplies as power and ground pins
    comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text, re.M)
    note = comment.group(1) if comment else ""
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    ports = set(first) - set(SUPPLIES)
    supplies = dict(re.findall(r'pg_pin\("([^"]+)"\)\s*\{[^{}]*pg_type\s*:\s*(\w+);', text))
    wanted = {name: f"primary_{use.lower()}" for name, use in SUPPLIES.items()}
    judge(f"liberty {corner.upper()} pins", note and pins == ports and supplies == wanted,
          f"{len(pins)} pins against {len(ports)} ports, differing {listed(sorted(pins ^ ports))}; supply pins "
          f"{supplies}; header note \"{note[:100]}...\"")

    # Setup and hold at the inputs, clock to output at the outputs
    inputs = sorted(port for port, (direction, _) in probed.items() if direction == "input")
    outputs = sorted(port for port, (direction, _) in probed.items() if direction == "output")
    limits = {port: ARC_TOLERANCE for port in probed}
    largest_in, offenders_in = compare_slacks(first, second, inputs, (0, 1), limits)
    largest_out, offenders_out = compare_slacks(first, second, outputs, (0,), limits)
    judge(f"liberty {corner.upper()} port arcs", inputs and outputs and not offenders_in + offenders_out,
          f"{len(inputs)} inputs (setup and hold) and {len(outputs)} outputs (clock to output) against the flat "
          f"block, largest difference {largest_in[0]:.1f} ps at {largest_in[1]} and {largest_out[0]:.1f} ps at "
          f"{largest_out[1]}, limit {ARC_TOLERANCE:g} ps; offenders {listed(offenders_in + offenders_out)}")

    # Each clock-to-output arc holds the latest path, which then stands for the earliest too
    earliest, _ = compare_slacks(first, second, outputs, (1,), {port: float("inf") for port in outputs})
    say(f"NOTE liberty {corner.upper()}: hold at the outputs is not compared, because each clock-to-output arc holds "
        f"the latest path only; the flat block's earliest is up to {earliest[0]:.1f} ps sooner ({earliest[1]})")

    # Clock tree paths against the flat block's earliest and latest register
    latencies = {}
    section = {}
    for clock, *rest in records(flat, "LATENCY"):
        if rest[1:2] == ["->"]:
            section[clock] = rest[0]
        elif section.get(clock) == "rise" and len(rest) == 3 and rest[2] == "latency":
            latencies[clock] = (float(rest[0]), float(rest[1]))
    faults = []
    for clock, (low, high) in sorted(latencies.items()):
        group = re.search(r'pin\("' + re.escape(clock) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
        arcs = r'timing_type : (m[a-z]+)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)'
        paths = dict(re.findall(arcs, group.group(1))) if group else {}
        if set(paths) != {"min", "max"} or abs(float(paths["min"]) - low) > ARC_TOLERANCE \
                or abs(float(paths["max"]) - high) > ARC_TOLERANCE:
            faults.append(f"{clock} model {paths} against {low:.1f} to {high:.1f}")
    judge(f"liberty {corner.upper()} insertion delay", latencies and not faults,
          ", ".join(f"{clock} {low:.1f} to {high:.1f} ps" for clock, (low, high) in sorted(latencies.items()))
          + f" at the flat block's registers, limit {ARC_TOLERANCE:g} ps; faults {listed(faults)}")


def check_spef(corner, lines):
    found = {kind: int(count) for kind, count in records(lines, "ANNOTATION")}
    judge(f"spef {corner.upper()}",
          found["partial"] == 0 and found["listed"] == found["unannotated"] and found["loaded"] == 0,
          f"ste_{corner}.spef read on ste.v, {found['unannotated']} drivers unannotated, {found['loaded']} of them with "
          f"loads, "
          f"{found['partial']} partly annotated")


def main():
    global setup
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ste", help="build folder with final.odb and final.spef")
    parser.add_argument("--views", help="folder of the views, by default BUILD/views")
    parser.add_argument("--work", help="scratch folder, by default BUILD/views_check")
    parser.add_argument("--jobs", type=int, default=4, help="tool sessions at once, one thread each")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="the project's SDC of a mode")
    args = parser.parse_args()
    try:
        setup = Setup(args)
    except (RuntimeError, ValueError) as error:
        judge("setup", False, str(error))
        sys.exit(1)
    say(f"views {setup.views}, database {setup.build}/final.odb, scratch {setup.work}")

    # Every view is there
    absent = [name for name in VIEWS if not (setup.views / name).is_file() or not (setup.views / name).stat().st_size]
    judge("files", not absent and set(setup.modes) == {"func", "shift"},
          f"{len(VIEWS) - len(absent)} of {len(VIEWS)} views, missing or empty {listed(absent)}; "
          f"modes {', '.join(sorted(setup.modes))}")
    if absent or set(setup.modes) != {"func", "shift"}:
        say(f"VIEWS FAIL: {results.count(False)} of {len(results)} checks failed")
        sys.exit(1)

    # Write the probe of the port paths from the resolved func SDC
    probed = None
    try:
        probe, probed, driver, skipped = probe_constraints(setup.views / "ste_func.sdc")
        (setup.work / "probe.sdc").write_text(probe)
        (setup.work / "probe_top.v").write_text(wrapper_netlist(setup.views / "ste.v"))
        say(f"probe: {len(probed)} clocked ports driven by {driver}; left out, held or bounded: {', '.join(skipped)}")
    except (RuntimeError, OSError) as error:
        judge("probe", False, str(error))

    # Write the sessions
    odb = setup.build / "final.odb"
    spef = setup.build / "final.spef"
    lefs = setup.read_lefs()
    sessions = {
        "database": ("openroad", DATABASE.format(lefs=lefs, odb=odb)),
        "abstract": ("openroad", ABSTRACT.format(lefs=lefs, lef=setup.views / "ste.lef")),
        "netlist": ("openroad", NETLIST.format(lefs=lefs, netlist=setup.views / "ste.v")),
        "netlist_pg": ("openroad", NETLIST.format(lefs=lefs, netlist=setup.views / "ste_pg.v")),
    }
    for corner in CORNERS:
        libs = setup.read_libs(corner)
        for mode, sdc in setup.modes.items():
            references = reference_pins(sdc_commands(setup.views / f"ste_{mode}.sdc"))
            sessions[f"original_{mode}_{corner}"] = ("openroad", ORIGINAL.format(
                lefs=lefs, libs=libs, odb=odb, spef=spef, sdc=sdc, slacks=SLACKS,
                own_sdc=setup.work / f"original_{mode}_{corner}.sdc",
                view_references=" ".join(f"{clock} {{{pin}}}" for clock, pin in references.items())))
            sessions[f"resolved_{mode}_{corner}"] = ("sta", RESOLVED.format(
                libs=libs, netlist=setup.views / "ste.v", spef=setup.views / f"ste_{corner}.spef",
                sdc=setup.views / f"ste_{mode}.sdc", slacks=SLACKS))
        if probed is None:
            continue
        holder = rf"cell\s*\(\s*\"?{re.escape(driver)}\"?\s*\)"
        buffer_lib = next((lib for lib in setup.libs[corner] if re.search(holder, Path(lib).read_text())), None)
        if buffer_lib is None:
            judge(f"liberty {corner.upper()} driver", False, f"no Liberty of {corner.upper()} holds {driver}")
            continue
        sessions[f"flat_{corner}"] = ("openroad", FLAT.format(
            lefs=lefs, libs=libs, odb=odb, spef=spef, sdc=setup.work / "probe.sdc", slacks=SLACKS))
        sessions[f"model_{corner}"] = ("sta", MODEL.format(
            buffer_lib=buffer_lib, model=setup.views / f"ste_func_{corner}.lib", wrapper=setup.work / "probe_top.v",
            sdc=setup.work / "probe.sdc", slacks=SLACKS))

    # Run them
    say(f"running {len(sessions)} tool sessions, {args.jobs} at a time")
    output = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(run_session, name, tool, script) for name, (tool, script) in sessions.items()}
        for name, future in futures.items():
            lines, reason = future.result()
            say(f"session {name}: {'done' if lines else 'FAILED ' + reason}")
            output[name] = lines

    def checked(title, function, *names):
        failed = [name for name in names if output.get(name) is None]
        if failed:
            judge(title, False, f"not judged, because session {', '.join(failed)} failed or did not run")
            return
        try:
            function(*[output[name] for name in names])
        except (IndexError, KeyError, ValueError, RuntimeError, ImportError, OSError, AttributeError) as error:
            judge(title, False, f"figures not read: {error!r}")

    # Judge the views
    checked("abstract", check_abstract, "database", "abstract", "netlist")
    checked("netlist", check_netlists, "database", "netlist", "netlist_pg")
    checked("gds", check_gds, "abstract")
    for corner in CORNERS:
        for mode in setup.modes:
            checked(f"sdc {mode} {corner.upper()}", lambda first, second, mode=mode, corner=corner:
                    check_sdc(mode, corner, first, second), f"original_{mode}_{corner}", f"resolved_{mode}_{corner}")
            checked(f"sdc {mode} {corner.upper()} slack", lambda lines, mode=mode, corner=corner:
                    check_flat(mode, corner, lines), f"resolved_{mode}_{corner}")
        checked(f"liberty {corner.upper()}", lambda flat, model, corner=corner:
                check_liberty(corner, flat, model, probed), f"flat_{corner}", f"model_{corner}")
        checked(f"spef {corner.upper()}", lambda lines, corner=corner: check_spef(corner, lines),
                f"resolved_func_{corner}")

    failed = results.count(False)
    say(f"VIEWS {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} checks failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
