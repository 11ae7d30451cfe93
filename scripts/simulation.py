import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


class CheckError(Exception):
    pass


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = []
    for group in KIT_GROUPS:
        found = sorted(name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_RVT_"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} RVT model in {folder}, found {found}")
        models.append(os.path.join(folder, found[0]))
    models.append(os.path.join(folder, "empty.v"))
    return folder, models


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"RTL files missing: {missing}")
    return files


def sram_models():
    models = [os.path.join(ROOT, "tb/models", name) for name in ("fakeram_256x128.v", "fakeram7_256x256.v")]
    for name in models:
        if not os.path.isfile(name):
            raise CheckError(f"{name} not found")
    return models


def patched_rtl(patch, folder):
    """Copy the RTL into folder and apply patch to the copy."""
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    files = []
    for name in rtl_files():
        target = os.path.join(copy, os.path.basename(name))
        shutil.copy(name, target)
        files.append(target)
    result = subprocess.run(["patch", "-p1", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return files


def design_sources(bench, netlist, folder, patch=None):
    """The bench after its package, then the RTL, a patched copy of it, or a netlist."""
    package = os.path.join(ROOT, "tb/pfc_tb_pkg.sv")
    for name in [package] + bench:
        if not os.path.isfile(name):
            raise CheckError(f"{name} not found")
    return [package] + bench + design_files(netlist, folder, patch)


def design_files(netlist, folder, patch):
    model_folder, models = kit_models()
    if netlist:
        prepared = os.path.join(folder, "netlist")
        run(["python3", os.path.join(ROOT, "scripts/prepare_netlist.py"), netlist, prepared,
             "--models", model_folder], 300, "netlist preparation")
        design = [os.path.join(prepared, name) for name in ("ports.v", "netlist.v", "cells.v")]
        return sram_models() + design + models
    # The RTL needs only the clock gate cell, which the sequential models hold.
    sequential = [name for name in models if "_SEQ_" in name]
    if patch:
        return sram_models() + patched_rtl(patch, folder) + sequential
    return sram_models() + rtl_files() + sequential


def run(command, timeout, label, log=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{label}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: no result within {timeout} s")
    output = result.stdout + result.stderr
    if log:
        with open(log, "w") as handle:
            handle.write(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if re.search(r"error", line, re.I)]
        shown = "\n".join((errors or output.splitlines())[-20:])
        raise CheckError(f"{label} failed with exit code {result.returncode}:\n{shown}")
    return output


# Icarus 12 reports unknown result flags and SRAM addresses on the RTL where 13 does not, so the
# four-state results are only taken from version 13.
ICARUS_VERSION = 13


def icarus(top, sources, folder, timeout, plusargs=(), include=()):
    version = re.search(r"Icarus Verilog version (\d+)", run(["iverilog", "-V"], 60, "iverilog"))
    if not version or int(version.group(1)) != ICARUS_VERSION:
        raise CheckError(f"Icarus Verilog {ICARUS_VERSION} is required, found {version.group(0) if version else 'no version'}")
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top]
    for path in include:
        command += ["-I", path]
    run(command + sources, 900, "iverilog", os.path.join(folder, "compile.log"))
    return run(["vvp", "-n", image] + list(plusargs), timeout, "vvp", os.path.join(folder, "simulation.log"))


def verilator(top, sources, folder, timeout, plusargs=(), include=(), threads=4):
    os.makedirs(folder, exist_ok=True)
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top, "--Mdir", objects,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1"]
    for path in include:
        command.append(f"-I{path}")
    run(command + sources, 3600, "verilator", os.path.join(folder, "compile.log"))
    return run([os.path.join(objects, f"V{top}")] + list(plusargs), timeout, "simulation",
               os.path.join(folder, "simulation.log"))


VERILATOR_PATTERNS = [
    r"^- \S+:\d+: Verilog \$finish$",
    r"^- S i m u l a t i o n   R e p o r t: ",
    r"^- Verilator: ",
]


def verdict(output, patterns):
    """Return the lines of output, failing on any line that no pattern accepts."""
    lines = []
    for line in output.splitlines():
        if not line.strip():
            continue
        if not any(re.match(pattern, line) for pattern in patterns):
            raise CheckError(f"unexpected line in the simulation output: {line}")
        lines.append(line)
    return lines


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
