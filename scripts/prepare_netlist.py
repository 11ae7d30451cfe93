#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE_RE = re.compile(r"^module\s+(\w+)\s*\(", re.M)
KIT_MODULE_RE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION_RE = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
CELL_RE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", re.M)
BIT_RE = re.compile(r"^\\?(\w+)\[(\d+)\]$")

# The kit's flops and latches are primitives that change their outputs in the active region of
# their clock edge, so a register that samples later in that time step (an SRAM model, or a flop
# behind a clock gate or buffer) can see the new value. Their outputs are passed on with a
# non-blocking assignment, as an RTL register would be, to avoid the race.
SEQUENTIAL_RE = re.compile(r"^(DFF|SDF|DHL|DLL)\w+_ASAP7_75t_(R|L|SL)$")
SUFFIX = "_registered"


def fail(message):
    print(f"prepare_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def kit_cells(model_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in KIT_MODULE_RE.finditer(text):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION_RE.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(ports) != set(directions):
                fail(f"{path}: cannot read the ports of {name}")
            cells[name] = [(port, directions[port]) for port in ports]
    if not cells:
        fail(f"no RVT cell models in {model_dir}")

    # Tap, fill and decap cells have no ports and their models are empty.
    with open(os.path.join(model_dir, "empty.v")) as handle:
        for name in re.findall(r"^module\s+(\w+)\s*;", handle.read(), re.M):
            cells[name] = []
    return cells


def top_ports(text):
    match = re.search(r"^module\s+pfc_top\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        fail("no module pfc_top in the netlist")
    header_end = match.end()
    body = text[header_end:text.index("endmodule", header_end)]

    # Port declarations come before the first cell.
    declarations = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith(("wire", "reg", "assign")) or not statement:
            continue
        head = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if not head:
            break
        direction, _, msb, lsb, names = head.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.strip()
            if msb is not None:
                declarations[name.lstrip("\\")] = (direction, int(msb), int(lsb), False)
            else:
                declarations[name] = (direction, None, None, True)

    # Bit-blasted ports such as \lkp0_key[3] are gathered into vectors.
    vectors = {}
    for name, (direction, msb, lsb, scalar) in declarations.items():
        bit = BIT_RE.match(name)
        if scalar and bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = vectors.setdefault(base, [direction, set(), True])
            if entry[0] != direction:
                fail(f"port {base} mixes directions")
            entry[1].add(index)
        elif scalar:
            vectors[name] = [direction, None, False]
        else:
            vectors[name] = [direction, (msb, lsb), False]
    return vectors


def write_ports(vectors, path):
    lines = ["module pfc_top ("]
    names = list(vectors)
    for position, name in enumerate(names):
        direction, bits, blasted = vectors[name]
        if blasted:
            if bits != set(range(max(bits) + 1)):
                fail(f"port {name} has gaps in its bits")
            width = f"[{max(bits)}:0] "
        elif bits:
            width = f"[{bits[0]}:{bits[1]}] "
        else:
            width = ""
        separator = "," if position < len(names) - 1 else ""
        lines.append(f"  {direction} wire {width}{name}{separator}")
    lines.append(");")
    lines.append("")
    lines.append("  pfc_top_netlist u_netlist (")
    connections = []
    for name in names:
        direction, bits, blasted = vectors[name]
        if blasted:
            for index in sorted(bits):
                connections.append(f"    .\\{name}[{index}] ({name}[{index}])")
        else:
            connections.append(f"    .{name}({name})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cells(used, cells, path):
    lines = []
    for name in sorted(used):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)
        sequential = SEQUENTIAL_RE.match(name)
        if base == name and not sequential:
            continue
        if base not in cells:
            fail(f"cell {name} has no RVT model {base} in the kit")
        ports = cells[base]
        outputs = [port for port, direction in ports if direction == "output"] if sequential else []
        wrapper = name + SUFFIX if sequential else name
        lines.append(f"module {wrapper} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        for port in outputs:
            lines.append(f"  wire {port}_model;")
            lines.append(f"  reg {port}_register;")
            lines.append(f"  always @({port}_model) {port}_register <= {port}_model;")
            lines.append(f"  assign {port} = {port}_register;")
        connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} not found")
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = MODULE_RE.findall(text)
    if modules != ["pfc_top"]:
        fail(f"expected one flat module pfc_top, found {modules[:5]}")

    cells = kit_cells(arguments.models)
    used = set(CELL_RE.findall(text))
    missing = sorted(name for name in used if name.endswith("_R") and name not in cells)
    if missing:
        fail(f"no kit model for {', '.join(missing[:5])}")

    os.makedirs(arguments.output, exist_ok=True)
    renamed, count = re.subn(r"^module\s+pfc_top\s*\(", "module pfc_top_netlist(", text, count=1, flags=re.M)
    if count != 1:
        fail("cannot rename the netlist module")
    renamed = re.sub(r"^(\s*)((?:DFF|SDF|DHL|DLL)\w+_ASAP7_75t_(?:R|L|SL))(\s)", rf"\1\2{SUFFIX}\3", renamed, flags=re.M)
    with open(os.path.join(arguments.output, "netlist.v"), "w") as handle:
        handle.write(renamed)
    write_ports(top_ports(text), os.path.join(arguments.output, "ports.v"))
    write_cells(used, cells, os.path.join(arguments.output, "cells.v"))
    print(f"prepare_netlist: {len(used)} cell types, netlist ready in {arguments.output}")


if __name__ == "__main__":
    main()
