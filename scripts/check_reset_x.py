#!/usr/bin/env python3
import argparse
import os
import re
import time

from simulation import ROOT, CheckError, design_sources, icarus, main_guard, verdict

# Lines that the bench and the simulator may print. Anything else fails the check.
PATTERNS = [
    r"^UNKNOWN \S+ = [xz] at [\d.]+ ns$",
    r"^reset_x: ",
    r"^NOTE IDCODE read ",
    r"^RESET_X (PASS|FAIL)",
    r"^\S+: \$finish called at \d+ ",
    r"^VCD info: ",
]


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--patch", default="", help="RTL patch that the check must reject")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/reset_x"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    start = time.time()
    sources = design_sources([os.path.join(ROOT, "tests/pfc_reset_x_tb.sv")], arguments.netlist, arguments.out,
                             arguments.patch)
    output = icarus("pfc_reset_x_tb", sources, arguments.out, arguments.timeout, include=[os.path.join(ROOT, "tests")])
    lines = verdict(output, PATTERNS)

    for line in lines:
        if not line.startswith("VCD") and "$finish" not in line:
            print(line)
    results = [line for line in lines if line.startswith("RESET_X ")]
    if len(results) != 1:
        raise CheckError("the bench gave no verdict")
    design = arguments.netlist or ("RTL with " + arguments.patch if arguments.patch else "RTL")
    print(f"reset_x: {design}, Icarus, {time.time() - start:.0f} s")
    if not re.match(r"^RESET_X PASS$", results[0]):
        return 1
    return 0


if __name__ == "__main__":
    main_guard(check)
