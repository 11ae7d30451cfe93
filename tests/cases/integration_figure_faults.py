#!/usr/bin/env python3
import json
import re
import shutil
import sys
from pathlib import Path

STALE_FIGURE = "3.23% (22.6 mV)"


def linked_copy(source, target, leave_out=()):
    target.mkdir(parents=True)
    for entry in source.iterdir():
        if entry.name not in leave_out:
            (target / entry.name).symlink_to(entry.resolve())


def main():
    committed, run, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    # STALE FIGURE IN THE COMMITTED FILE
    # The block's VSS drop of the chip-share table goes back to the previous outline's figure.
    text = committed.read_text()
    block = re.search(r"^\.\. CHIP SHARE\n.*?^\.\. END CHIP SHARE\n", text, re.S | re.M)
    if not block:
        raise ValueError(f"{committed} has no chip-share table")
    row = re.search(r"^   \* - VSS\n     - .*\n     - (.*)\n", block.group(0), re.M)
    if not row or row.group(1) == STALE_FIGURE:
        raise ValueError(f"{committed} has no VSS row to alter")
    start = block.start() + row.start(1)
    (target / "integration_figures.rst").write_text(text[:start] + STALE_FIGURE + text[block.start() + row.end(1):])

    # REPORT IN ANOTHER FORMAT
    # The VSS drop item loses its place, as from a sign-off version that words it differently.
    linked_copy(run, target / "run_report", leave_out=("report.json",))
    report = json.loads((run / "report.json").read_text())
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]
    if not items:
        raise ValueError(f"{run}/report.json has no drop/VSS item")
    items[0]["text"] = items[0]["text"].split(" at ")[0]
    (target / "run_report" / "report.json").write_text(json.dumps(report))

    # MISSING CURRENT FILE
    linked_copy(run, target / "run_missing", leave_out=("ir",))
    linked_copy(run / "ir", target / "run_missing" / "ir", leave_out=("VSS.current.csv",))
    # WORST PIN NOT THE ANALYSIS'S
    # The VDD drop item names a pin that is not the worst of the voltage file.
    linked_copy(run, target / "run_pin", leave_out=("report.json",))
    report = json.loads((run / "report.json").read_text())
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
    if not items or " at " not in items[0]["text"]:
        raise ValueError(f"{run}/report.json has no drop/VDD item with a pin")
    head, tail = items[0]["text"].split(" at ", 1)
    items[0]["text"] = head + " at not_the_worst_pin " + tail.split(" ", 1)[1]
    (target / "run_pin" / "report.json").write_text(json.dumps(report))
    print(f"integration_figure_faults: four faults in {target}")


if __name__ == "__main__":
    main()
