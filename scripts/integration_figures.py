#!/usr/bin/env python3
import argparse
import collections
import csv
import difflib
import hashlib
import json
import re
import sys
import tempfile
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
CORNERS = (("slow", "SS"), ("fast", "FF"))
MODE = "func"
BUMP_RADIUS_UM = 20.0  # feed points of one bump lie within its pad, bumps are 50 um apart

# Parts of the specification's drop limit at peak power, in mV, by the layers that they cover.
BUDGET = (
    ("M9 and M8 mesh from the bump, with V7 and V8", ("M9", "M8", "V7", "V8"), 7.7),
    ("M7 to M5 straps, with V5 and V6", ("M7", "M6", "M5", "V5", "V6"), 3.5),
    ("V2 to V4 stacks and M1 and M2 rails", ("V4", "V3", "V2", "M4", "M3", "M2", "M1", "V1"), 3.5),
)
MARGIN_MV = 2.1
RAIL_LAYERS = ("M1", "M2", "V1")


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            lines.append((lead + cell).rstrip())
    return lines


def mv(volts):
    return f"{volts * 1000:.1f} mV"


# SIGN-OFF REPORT

def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    for key in ("verdict", "inputs", "checks", "figures"):
        if key not in report:
            raise Failure(f"{run}/report.json has no {key}")
    return report


def check_items(report, check):
    if check not in report["checks"]:
        raise Failure(f"the sign-off run has no {check} check")
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


def run_input(report, name):
    if name not in report["inputs"]:
        raise Failure(f"the sign-off run lists no input {name}")
    return report["inputs"][name]


# LIBERTY CLOCK LATENCY

BRACE = re.compile(r"[{}]")


def groups(text, head):
    found = []
    for match in re.finditer(head + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index)
            if not brace:
                raise Failure(f"unbalanced group {head}({match.group(1)})")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def clock_latencies(lib_path):
    text = need(lib_path).read_text()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise Failure(f"{lib_path} gives no time_unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    latencies = {}
    for pin, body in groups(text, r"\bpin"):
        if not re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            continue
        arcs = {}
        for _, arc in groups(body, r"\btiming"):
            kind = re.search(r"timing_type\s*:\s*(\w+)_clock_tree_path\s*;", arc)
            if not kind:
                continue
            rise = groups(arc, r"\bcell_rise")
            values = re.search(r'values\s*\(\s*"([^"]+)"', rise[0][1]) if rise else None
            if not values:
                raise Failure(f"{lib_path}: the {kind.group(1)} clock-tree arc of {pin} has no cell_rise value")
            arcs[kind.group(1)] = float(values.group(1).split(",")[0]) * scale
        if set(arcs) != {"min", "max"}:
            raise Failure(f"{lib_path}: clock pin {pin} lacks a min or max clock-tree arc")
        latencies[pin] = (arcs["min"], arcs["max"])
    if not latencies:
        raise Failure(f"{lib_path} has no clock pin")
    return latencies


# CLOCK CHECK

PORT_SKEW = re.compile(r"^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+);")


def port_registers(report, clocks):
    items = check_items(report, "clocks")
    found = {}
    for clock in clocks:
        for _, corner in CORNERS:
            name = f"port_skew/{MODE}/{corner}/{clock}"
            if name not in items:
                raise Failure(f"the clocks check has no item {name}")
            match = PORT_SKEW.match(items[name])
            if not match:
                raise Failure(f"unparsed clocks item {name}: {items[name]}")
            found[clock, corner] = {"skew": float(match.group(1)) * 1000, "limit": float(match.group(2)) * 1000,
                                    "mean": float(match.group(5)) * 1000}
    return found


# FEED POINTS

def run_sources(ir, net, units):
    text = need(ir / f"{net}.tcl").read_text()
    line = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not line:
        raise Failure(f"{ir}/{net}.tcl sets no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        raise Failure(f"{ir}/{net}.tcl: unparsed sources")
    return [(layer, *(int(value) / units for value in box)) for layer, *box in boxes]


def bump_array(config, ir, units):
    with open(need(config), "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    bumps = []
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise Failure(f"{config} has no power sources for {net}")
        analysed = run_sources(ir, net, units)
        centres = sorted((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)) for layer, x0, y0, x1, y1 in analysed)
        if sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) != centres:
            raise Failure(f"the {net} sources of {config} are not those that the sign-off drop analysis used")
        layers = {layer for layer, _, _ in points}
        net_groups = []
        for _, x, y in points:
            for group in net_groups:
                if abs(group[0][0] - x) < BUMP_RADIUS_UM and abs(group[0][1] - y) < BUMP_RADIUS_UM:
                    group.append((x, y))
                    break
            else:
                net_groups.append([(x, y)])
        for group in net_groups:
            centre = (round(sum(p[0] for p in group) / len(group), 3), round(sum(p[1] for p in group) / len(group), 3))
            straps = len({x for x, _ in group})
            heights = len({y for _, y in group})
            bumps.append({"net": net, "x": centre[0], "y": centre[1], "points": len(group),
                          "straps": straps, "heights": heights, "layers": layers})

    columns = sorted({bump["x"] for bump in bumps})
    rows = sorted({bump["y"] for bump in bumps})
    if len(bumps) != len(columns) * len(rows):
        raise Failure(f"{len(bumps)} bumps do not form a full array of {len(columns)} columns and {len(rows)} rows")
    first = min(bumps, key=lambda bump: (bump["x"], bump["y"]))
    for bump in bumps:
        parity = (columns.index(bump["x"]) + rows.index(bump["y"])) % 2
        if (bump["net"] == first["net"]) != (parity == 0):
            raise Failure(f"the bump at ({bump['x']}, {bump['y']}) um breaks the checkerboard of VDD and VSS")
    shapes = {(bump["points"], bump["straps"], bump["heights"]) for bump in bumps}
    if len(shapes) != 1:
        raise Failure(f"bumps differ in their feed points: {sorted(shapes)}")
    return bumps, columns, rows, first


# STATIC DROP

DROP = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")


def ir_figures(report, ir):
    items = check_items(report, "ir")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", need(ir / "VDD.log").read_text(), re.M)
    if not supply:
        raise Failure(f"{ir}/VDD.log gives no supply voltage")
    drops = {}
    for net in NETS:
        name = f"drop/{net}"
        if name not in items:
            raise Failure(f"the ir check has no item {name}")
        match = DROP.match(items[name])
        if not match:
            raise Failure(f"unparsed ir item {name}: {items[name]}")
        drops[net] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)), "volts": float(match.group(3)) / 1000,
                      "pin": match.group(4), "x": float(match.group(5)), "y": float(match.group(6))}
    power = report["figures"].get("power_mw")
    total = check_items(report, "power").get("total", "")
    corner = re.search(r"corner (\w+)$", total)
    if power is None or not corner:
        raise Failure("the power check gives no total power and corner")
    return float(supply.group(1)), drops, float(power), corner.group(1)


# GRID GEOMETRY

def grid_geometry(def_path):
    units = None
    vias = {}
    widths = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    placed = collections.defaultdict(collections.Counter)
    section = None
    entry = ""
    net = None
    with open(need(def_path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "VIAS":
                section = "vias"
            elif words[0] == "SPECIALNETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "vias":
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    name = entry.split()[1]
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                    cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", entry)
                    rects = re.findall(r"\+ RECT (V\d+) ", entry)
                    if cut:
                        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                        vias[name] = (cut.group(1), cuts)
                    elif rects and len(set(rects)) == 1:
                        vias[name] = (rects[0], len(rects))
                    else:
                        raise Failure(f"{def_path}: unparsed via {name}")
                    entry = ""
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*\)\s*(\w*)\s*;?\s*$", line)
                if not wire or net not in NETS:
                    continue
                layer, width, via = wire.groups()
                if via:
                    if via not in vias:
                        raise Failure(f"{def_path}: via {via} of {net} is not defined")
                    placed[net][via] += 1
                elif int(width):
                    widths[net][layer][int(width)] += 1
    if not units or not placed:
        raise Failure(f"{def_path} has no units or no supply vias")
    return units, vias, widths, placed


# DROP BY PART
# The drop analysis writes the current of every grid segment and the voltage of every cell pin,
# but no node voltage above the pins. So the drop of the worst pin is split as follows: along
# its rail up to the foot of the via stack it is the difference of the two pin voltages, and
# above the foot it is shared out in proportion to current times resistance along the path
# that carries the most current up to a feed point.

def drop_by_part(ir, net, supply, drop, geometry, ohms):
    units, vias, widths, placed = geometry
    adjacency = collections.defaultdict(list)
    connections = collections.Counter()
    with open(need(ir / f"{net}.current.csv")) as handle:
        reader = csv.reader(handle)
        if next(reader, [""])[0] != "Node0 Layer":
            raise Failure(f"{ir}/{net}.current.csv has no header")
        for row in reader:
            if len(row) != 7:
                raise Failure(f"{ir}/{net}.current.csv: unparsed line {row}")
            start = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            end = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = abs(float(row[6]))
            adjacency[start].append((current, end))
            adjacency[end].append((current, start))
            if row[0] != row[3]:
                connections[cut_layer(row[0], row[3])] += 1

    pins = []
    with open(need(ir / f"{net}.voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                # The analysis escapes the brackets of instance names; the check's items do not.
                instance = row["Instance"].replace("\\[", "[").replace("\\]", "]")
                pins.append((instance, row["Layer"], round(float(row["X location"]), 4),
                             round(float(row["Y location"]), 4), supply - volts if net == "VDD" else volts))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{ir}/{net}.voltage.csv: unparsed line {row}")
    if not pins:
        raise Failure(f"{ir}/{net}.voltage.csv has no pins")
    # Pins that tie for the largest drop are equal here, so the one that the ir check names is taken.
    largest = max(pin[4] for pin in pins)
    tied = [pin for pin in pins if largest - pin[4] <= 5e-5]
    named = [pin for pin in tied if pin[0] == drop["pin"]]
    if not named or abs(named[0][4] - drop["volts"]) > 5e-5:
        raise Failure(f"the worst {net} pin of {ir} ({tied[0][0]}, {largest * 1000:.2f} mV) is not that of the ir check")
    worst = named[0]

    # PATH TO A FEED POINT
    sources = run_sources(ir, net, units)
    rail = [node for node in adjacency if node[0] == worst[1] and node[2] == worst[3]]
    if not rail:
        raise Failure(f"no {worst[1]} grid node lies on the rail of {worst[0]}")
    node = min(rail, key=lambda candidate: abs(candidate[1] - worst[2]))
    seen = {node}
    path = []
    while not any(node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                  for layer, x0, y0, x1, y1 in sources):
        choices = [(current, end) for current, end in adjacency[node] if end not in seen]
        if not choices or len(path) > 100000:
            raise Failure(f"the {net} current path from {worst[0]} ends at {node} before a feed point")
        current, end = max(choices)
        path.append((node, end, current))
        seen.add(end)
        node = end
    del adjacency

    # FOOT OF THE STACK
    foot = next((start for start, end, _ in path if {start[0], end[0]} == {"M2", "M3"}), None)
    if foot is None:
        raise Failure(f"the {net} current path from {worst[0]} has no M2 to M3 via")
    on_rail = [pin for pin in pins if pin[3] == foot[2]]
    if not on_rail:
        raise Failure(f"no {net} pin lies on the rail at the stack foot {foot}")
    foot_pin = min(on_rail, key=lambda pin: abs(pin[2] - foot[1]))
    rails = worst[4] - foot_pin[4]
    if rails < 0:
        raise Failure(f"the {net} pin at the stack foot ({foot_pin[0]}) drops more than the worst pin")

    # RESISTANCE ALONG THE PATH
    # Strap width from the grid, cuts per solver connection averaged over the net's vias.
    cuts = collections.Counter()
    for via, count in placed[net].items():
        layer, per_via = vias[via]
        cuts[layer] += count * per_via
    widths = widths[net]
    resistive = collections.Counter()
    above = False
    for start, end, current in path:
        if start == foot:
            above = True
        if start[0] == end[0]:
            layer = start[0]
            if layer not in widths or layer not in ohms:
                raise Failure(f"the {net} path runs on {layer}, which has no strap width or resistance")
            length = abs(start[1] - end[1]) + abs(start[2] - end[2])
            resistance = ohms[layer] * length / (widths[layer].most_common(1)[0][0] / units)
        else:
            layer = cut_layer(start[0], end[0])
            if not cuts[layer] or layer not in ohms:
                raise Failure(f"the {net} path crosses {layer}, which has no vias or resistance")
            resistance = ohms[layer] / (cuts[layer] / connections[layer])
        if above:
            resistive[layer] += current * resistance
    modelled = sum(resistive.values())
    if not modelled:
        raise Failure(f"the {net} path has no resistance above the stack foot")

    parts = []
    for name, layers, _ in BUDGET:
        share = sum(resistive[layer] for layer in layers) / modelled * foot_pin[4]
        parts.append(share + (rails if set(RAIL_LAYERS) <= set(layers) else 0.0))
    unknown = set(resistive) - {layer for _, layers, _ in BUDGET for layer in layers}
    if unknown:
        raise Failure(f"the {net} path crosses {sorted(unknown)}, which no part of the budget covers")
    return parts, modelled / foot_pin[4]


def cut_layer(lower, upper):
    numbers = sorted(int(layer[1:]) for layer in (lower, upper))
    if numbers[1] != numbers[0] + 1:
        raise Failure(f"unparsed via between {lower} and {upper}")
    return f"V{numbers[0]}"


def layer_ohms(ir, net):
    line = re.search(r"^set ::so::ohms \[list (.*)\]$", need(ir / f"{net}.tcl").read_text(), re.M)
    if not line:
        raise Failure(f"{ir}/{net}.tcl sets no layer resistances")
    values = re.findall(r'"(\w+)" "([0-9.eE+-]+)"', line.group(1))
    return {layer: float(value) for layer, value in values}


# TEXT

def write(arguments):
    run = Path(arguments.run)
    ir = run / "ir"
    views = Path(arguments.views)
    report = read_report(run)
    # The run is named by its configuration, not by its output folder, so that the same
    # figures check against a `make signoff` run and a `make release` run of one build.
    run_name = arguments.config
    database = run_input(report, "build/flow/6_final.odb")[:12]

    # LIBERTY
    latencies = {}
    for view, corner in CORNERS:
        lib = views / f"pfc_top_{view}.lib"
        if digest(need(lib)) != run_input(report, f"build/views/pfc_top_{view}.lib"):
            raise Failure(f"{lib} is not the model that the sign-off run read")
        latencies[corner] = clock_latencies(lib)
    clocks = list(latencies["SS"])
    if list(latencies["FF"]) != clocks:
        raise Failure("the slow and fast models have different clock pins")
    registers = port_registers(report, clocks)

    supply, drops, power, power_corner = ir_figures(report, ir)
    geometry = grid_geometry(arguments.def_file)
    bumps, columns, rows, first = bump_array(arguments.config, ir, geometry[0])
    parts = {}
    for net in NETS:
        parts[net] = drop_by_part(ir, net, supply, drops[net], geometry, layer_ohms(ir, net))

    limit_pct = drops["VDD"]["limit_pct"]
    if drops["VSS"]["limit_pct"] != limit_pct:
        raise Failure("the ir check gives the two rails different limits")
    limit = supply * limit_pct / 100
    budget_total = sum(part[2] for part in BUDGET) + MARGIN_MV
    if abs(budget_total - limit * 1000) > 0.05:
        raise Failure(f"the budget parts add up to {budget_total:.1f} mV, not the limit of {limit * 1000:.1f} mV")

    text = [f".. Generated by scripts/integration_figures.py (make integration-figures) from the sign-off run "
            f"of {run_name} on the final database {database}. Do not edit.", ""]
    source = f"sign-off run of ``{run_name}``, database ``{database}``"

    # BUILD
    text += [".. BUILD", "",
             f"The generated tables come from the sign-off run of ``{run_name}`` on the final database whose "
             f"SHA-256 begins ``{database}``, and from the Liberty models that this run read.", "",
             ".. END BUILD", ""]

    # CLOCK LATENCY
    rows_latency = []
    for clock in clocks:
        rows_latency.append([f"``{clock}``, shortest to longest path"] +
                            [f"{latencies[corner][clock][0]:.0f} to {latencies[corner][clock][1]:.0f} ps" for _, corner in CORNERS])
        rows_latency.append([f"``{clock}``, mean at the port registers"] +
                            [f"{registers[clock, corner]['mean']:.0f} ps" for _, corner in CORNERS])
    rows_latency.append(["``clk`` port register furthest from the mean"] +
                        [f"{registers['clk', corner]['skew']:.1f} ps (limit {registers['clk', corner]['limit']:.2f} ps)"
                         for _, corner in CORNERS])
    text += [".. CLOCK LATENCY", ""]
    text += table(f"Clock latency inside the block ({source})", ["Clock", "SS, 0.63 V, 100 C", "FF, 0.77 V, 0 C"], rows_latency)
    text += ["", ".. END CLOCK LATENCY", ""]

    # BUMP ARRAY
    shape = bumps[0]
    other = "VSS" if first["net"] == "VDD" else "VDD"
    counts = collections.Counter(bump["net"] for bump in bumps)
    layers = " and ".join(sorted(shape["layers"]))
    text += [".. BUMP ARRAY", ""]
    text += table("Bump array (die coordinates, bump centres)", ["Item", "Value"], [
        ["Array", f"{len(columns)} columns by {len(rows)} rows, {len(bumps)} bumps"],
        ["First bump, south-west", f"({first['x']:.3f}, {first['y']:.3f}) um, {first['net']}"],
        ["Columns", "x = " + ", ".join(f"{x:.3f}" for x in columns) + " um"],
        ["Rows", "y = " + ", ".join(f"{y:.3f}" for y in rows) + " um"],
        ["Nets", f"{first['net']} where column plus row is even, counted from 0 at the first bump, "
                 f"{other} elsewhere, {counts['VDD']} VDD and {counts['VSS']} VSS"],
        ["Feed points per bump", f"{shape['points']} for either net, on {shape['straps']} {layers} straps "
                                 f"at {shape['heights']} heights"],
    ])
    text += ["", ".. END BUMP ARRAY", ""]

    # CHIP SHARE
    text += [".. CHIP SHARE", ""]
    rows_share = []
    for net in NETS:
        block = drops[net]["volts"]
        rows_share.append([net, f"{limit_pct:g}% ({mv(limit)})", f"{drops[net]['pct']:.2f}% ({mv(block)})",
                           f"{limit_pct - drops[net]['pct']:.2f}% ({mv(limit - block)})"])
    text += table(f"Static drop at peak ({source}, {power:.1f} mW at {power_corner})",
                  ["Rail", "Limit", "Block", "Left for the chip"], rows_share)
    text += ["", ".. END CHIP SHARE", ""]

    # DROP PER RAIL
    text += [".. DROP PER RAIL", ""]
    text += table(f"Static drop at peak power, worst pin ({source}, {power:.1f} mW at {power_corner})",
                  ["Rail", "Drop", "Worst pin", "Feed points"],
                  [[net, f"{mv(drops[net]['volts'])} ({drops[net]['pct']:.2f}%)",
                    f"``{drops[net]['pin']}`` at ({drops[net]['x']:.1f}, {drops[net]['y']:.1f}) um",
                    str(counts[net] * shape["points"])] for net in NETS])
    text += ["", ".. END DROP PER RAIL", ""]

    # DROP BY PART
    rows_part = []
    for index, (name, _, budget) in enumerate(BUDGET):
        rows_part.append([name, f"{budget:.1f} mV ({budget / supply / 10:.1f}%)"] +
                         [f"{parts[net][0][index] * 1000:.1f} mV" for net in NETS])
    rows_part.append(["Margin", f"{MARGIN_MV:.1f} mV ({MARGIN_MV / supply / 10:.1f}%)", "", ""])
    rows_part.append(["Total", f"{mv(limit)} ({limit_pct:g}%)"] +
                     [f"{mv(drops[net]['volts'])} ({drops[net]['pct']:.2f}%)" for net in NETS])
    text += [".. DROP BY PART", ""]
    text += table(f"Drop budget per rail at peak power, measured on the worst pin ({source})",
                  ["Part", "Budget", "VDD", "VSS"], rows_part)
    excess = ", ".join(f"{net} {100 * (parts[net][1] - 1):+.0f}%" for net in NETS)
    text += ["", f"Modelled sum along the path above the stack foot, against the solved drop: {excess}.",
             "", ".. END DROP BY PART", ""]

    # DROP MAP
    text += [".. DROP MAP", "", ".. figure:: drop_map.png", "",
             f"   Static drop at peak power ({source}), VDD left and VSS right, on a scale that ends at the "
             f"{limit_pct:g}% limit, with the bump pads and the worst pin marked (``scripts/drop_map.py``, "
             "``make integration-figures``).", "", ".. END DROP MAP"]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--views", required=True, help="folder of the built Liberty models")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final database")
    parser.add_argument("--config", required=True, help="sign-off configuration with the power sources")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="file to write")
    target.add_argument("--check", help="committed file to compare with")
    arguments = parser.parse_args()

    try:
        text = write(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL integration figures: {error}")
        return 1

    if arguments.out:
        Path(arguments.out).write_text(text)
        print(f"integration figures: wrote {arguments.out}")
        return 0

    # CHECK
    with tempfile.NamedTemporaryFile("w", suffix=".rst", delete=False) as handle:
        handle.write(text)
    committed = Path(arguments.check)
    if not committed.is_file():
        print(f"FAIL integration figures: {committed} is missing")
        return 1
    difference = list(difflib.unified_diff(committed.read_text().splitlines(), Path(handle.name).read_text().splitlines(),
                                           str(committed), "regenerated", lineterm="", n=0))
    Path(handle.name).unlink()
    if difference:
        print("\n".join(difference))
        print(f"FAIL integration figures: {committed} differs from the build")
        return 1
    print(f"integration figures: {committed} matches the build")
    return 0


if __name__ == "__main__":
    sys.exit(main())
