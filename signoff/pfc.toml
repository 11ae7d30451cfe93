include = "signoff/pfc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interface.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/interface.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/interface.sdc"]

# MACROS

# The kit's behavioural models OR each write into the old word, so simulations use corrected models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# SCAN

# Chains are stitched after placement, and each scan_out is gated by scan_en, so it is 0 in
# functional mode as in the RTL.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains and their lockup latches are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock domain to another"

# PORTS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 5.0]

# POWER

# The peak run prints the bounds of its steady window.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
