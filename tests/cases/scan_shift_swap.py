#!/usr/bin/env python3
# A netlist in which two flops of chain 0 have their SI pins swapped, for scripts/check_scan_shift.py to reject.
# Usage: python3 tests/cases/scan_shift_swap.py NETLIST CHAINS OUTPUT
import re
import sys

CHAIN = 0
FIRST = 100                # flops counted from scan_in
SECOND = 400


def fail(message):
    print(f"scan_shift_swap: {message}", file=sys.stderr)
    sys.exit(1)


def statement(text, name):
    """The span of the instance statement of name, escaped or not."""
    match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\([^;]*;", text, re.M)
    if not match:
        fail(f"no scan flop {name} in the netlist")
    return match.span()


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_shift_swap.py NETLIST CHAINS OUTPUT")
    netlist, chains, output = sys.argv[1:]
    with open(chains) as handle:
        rows = [line.split() for line in handle.read().splitlines()[1:]]
    flops = [row[2] for row in rows if len(row) == 5 and row[0] == str(CHAIN) and row[4] == "flop"]
    if len(flops) <= SECOND:
        fail(f"chain {CHAIN} has only {len(flops)} flops")
    with open(netlist) as handle:
        text = handle.read()

    # SWAP
    # The second flop takes the scan input of the first, so the flops between them drop out
    # of the chain and close a loop through the first.
    spans = sorted(statement(text, flops[index]) for index in (FIRST, SECOND))
    pieces = [text[start:end] for start, end in spans]
    inputs = []
    for piece in pieces:
        found = re.findall(r"\.SI\(([^()]*)\)", piece)
        if len(found) != 1:
            fail(f"cannot read the SI connection of {piece.split()[1]}")
        inputs.append(found[0])
    swapped = [re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({inputs[1 - index]})", piece) for index, piece in enumerate(pieces)]
    text = text[:spans[0][0]] + swapped[0] + text[spans[0][1]:spans[1][0]] + swapped[1] + text[spans[1][1]:]

    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan_shift_swap: chain {CHAIN} flops {FIRST} and {SECOND} swap their SI, "
          f"so the chain keeps {len(flops) - (SECOND - FIRST)} of {len(flops)} flops")


if __name__ == "__main__":
    main()
