#!/usr/bin/env python3
import argparse
import os
import re
import time

from simulation import ROOT, VERILATOR_PATTERNS, CheckError, design_sources, main_guard, verdict, verilator

LIMIT = 1800

PATTERNS = VERILATOR_PATTERNS + [
    r"^FIGURE lookups_per_kcycle \d+$",
    r"^sustained window: ",
    r"^sweep with banks \d+ and \d+ loaded: \d+ cycles from the advance$",
    r"^test sustained: ",
    r"^ERROR ",
    r"^too many errors, stopping$",
    r"^BENCH (PASS|FAIL)$",
]


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--patch", default="", help="RTL patch that the check must reject")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/throughput"))
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    sources = design_sources([os.path.join(ROOT, "tb/pfc_tb.sv")], arguments.netlist, arguments.out, arguments.patch)
    output = verilator("pfc_tb", sources, arguments.out, arguments.timeout,
                       ["+test=sustained", f"+seed={arguments.seed}"])
    lines = verdict(output, PATTERNS)

    for line in lines:
        if not line.startswith("- "):
            print(line)
    figures = [int(line.split()[-1]) for line in lines if line.startswith("FIGURE lookups_per_kcycle")]
    benches = [line for line in lines if line.startswith("BENCH ")]
    design = arguments.netlist or ("RTL with " + arguments.patch if arguments.patch else "RTL")
    print(f"throughput: {design}, Verilator, {time.time() - start:.0f} s")
    if len(figures) != 1 or len(benches) != 1:
        raise CheckError("the bench gave no figure or no verdict")
    if figures[0] < LIMIT:
        print(f"FAIL throughput: {figures[0]} lookups per 1000 cycles, limit {LIMIT}")
        return 1
    if benches[0] != "BENCH PASS":
        print(f"FAIL throughput: {figures[0]} lookups per 1000 cycles, but the bench reported errors")
        return 1
    print(f"PASS throughput: {figures[0]} lookups per 1000 cycles, limit {LIMIT}")
    return 0


if __name__ == "__main__":
    main_guard(check)
