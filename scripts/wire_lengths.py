import os
import sys

import odb

# Routed length of every signal and clock net, in database units, for scripts/check_scan.tcl.
# The Tcl binding of dbWire::getLength returns a pointer, so the lengths are read here.
database = odb.read_db(odb.dbDatabase.create(), os.environ["DB"])
if database is None or database.getChip() is None:
    sys.exit(f"cannot read {os.environ['DB']}")
block = database.getChip().getBlock()
with open(os.environ["WIRE_LENGTHS"], "w") as handle:
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire:
            handle.write(f"{net.getName()}\t{wire.getLength()}\n")
