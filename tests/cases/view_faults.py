#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def remove_group(text, opening):
    start = text.index(opening)
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    raise ValueError(f"{opening} is not closed")


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for view in source.iterdir():
        if view.is_file():
            (target / view.name).symlink_to(view.resolve())

    def replace(name, text):
        (target / name).unlink()
        (target / name).write_text(text)

    # LEF WITHOUT A PIN
    lef = (source / "pfc_top.lef").read_text()
    lef, count = re.subn(r"^  PIN fill_ready\n.*?^  END fill_ready\n", "", lef, flags=re.S | re.M)
    if count != 1:
        raise ValueError("pfc_top.lef has no pin fill_ready")
    replace("pfc_top.lef", lef)

    # SLOW MODEL WITHOUT A PORT
    slow = (source / "pfc_top_slow.lib").read_text()
    replace("pfc_top_slow.lib", remove_group(slow, 'pin("tdo") {'))

    # FAST MODEL WITH THE SLOW DELAYS
    # As written from a session with both corners loaded.
    replace("pfc_top_fast.lib", slow.replace("library (pfc_top_slow)", "library (pfc_top_fast)", 1))

    # SDC WITHOUT A CLOCK
    sdc = (source / "pfc_top.sdc").read_text()
    sdc, count = re.subn(r"^create_clock -name ring_clk .*\n", "", sdc, flags=re.M)
    if count != 1:
        raise ValueError("pfc_top.sdc creates no clock ring_clk")
    replace("pfc_top.sdc", sdc)

    # CHAIN LIST WITH AN UNKNOWN FLOP
    lines = (source / "scan_chains.txt").read_text().splitlines()
    fields = lines[1].split()
    fields[2] = "u_removed.flop_reg"
    lines[1] = " ".join(fields)
    replace("scan_chains.txt", "\n".join(lines) + "\n")
    print(f"view_faults: five faulty views in {target}")


if __name__ == "__main__":
    main()
