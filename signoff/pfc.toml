include = "signoff/pfc.limits.toml"
design = "design.json"

[files]
synth = "build/pfc/synth/pfc_synth.v"
odb = "build/pfc/final/pfc_final.odb"
gds = "build/pfc/final/pfc_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS

# The kit's behavioural models OR each write into the old word, so simulations use corrected models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# POWER

# The peak run prints the bounds of its steady window.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
