include = "signoff/pfc.limits.toml"
design = "design.json"
# Gate-level runs and timing of 100,000 cells in four modes outlast the default time-outs.
patience = 3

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
what = "constant_output"
names = ["res0_index[10]", "res1_index[10]"]
reason = "the bank field of resN_index is three bits wide for up to eight banks, and with four its top bit is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock domain to another"

# CROSSINGS
# The functional and BIST modes use the reset synchronisers. In capture, test_mode bypasses
# them and the tester steps every input with the capture clock, so that mode has entries
# of its own, which come first there.

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "in capture test_mode bypasses the reset synchronisers, and the tester changes the resets only between capture pulses"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring_node.cross_addr[*]_reg", "u_ring_node.cross_write_reg", "u_ring_node.cross_data[*]_reg", "u_ring_regs.cross_rdata[*]_reg", "u_ring_node.cross_req_reg", "u_ring_regs.cross_ack_reg", "u_bist.*_reg", "u_bist.fail_map[*]_reg", "u_tap.mbist_start_reg"]
reason = "in capture every clock pulses once per pattern from one tester generator, so a crossing is a single-cycle path that the capture constraints time"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_ctrl.u_core_reset.stages[*]_reg", "u_test_ctrl.u_ring_core_reset.stages[*]_reg"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchroniser in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_test_ctrl.u_core_ring_reset.stages[*]_reg", "u_test_ctrl.u_ring_node_reset.stages[*]_reg"]
reason = "ring_rst_n is asserted asynchronously and released through a two-stage synchroniser in each domain that it resets"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the asynchronous TAP reset of IEEE 1149.1, which clears the TAP controller, instruction register and shift registers directly while tck may be stopped; its release reaches the core through u_test_ctrl.u_tap_reset, and the TAP leaves Test-Logic-Reset only on tck edges with tms low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done_reg", "u_bist.bist_fail_reg", "u_bist.bist_sel_reg", "u_bist.fail_map[*]_reg", "u_bist.init_done_reg", "u_ring_node.cross_req_reg", "u_ring_regs.cross_ack_reg", "u_tap.mbist_start_reg"]
reason = "level status and the request and acknowledge of the ring access handshake, each through a two-stage synchroniser; the BIST status is stable whenever it is read"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_addr[*]_reg", "u_ring_node.cross_write_reg", "u_ring_node.cross_data[*]_reg"]
reason = "held request of the ring access handshake, stable from before cross_req rises until after cross_ack is seen, and taken in clk only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.cross_rdata[*]_reg"]
to = ["u_ring_node.result_data[*]_reg"]
reason = "read data held by the core side from before cross_ack rises, and taken in ring_clk only on the synchronised acknowledge"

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

# Supply bumps feed the M9 mesh. `make bump-sources` prints this block again from the grid.
# BUMP SOURCES: generated by scripts/bump_sources.tcl from the grid of flow/pdn.tcl
# 4 x 7 bumps on a 50 um pitch from (13.18, 24.15) um: 14 VDD, 14 VSS
sources.VDD = [
  ["M9", 19.860, 18.150],
  ["M9", 19.860, 24.150],
  ["M9", 19.860, 30.150],
  ["M9", 7.360, 18.150],
  ["M9", 7.360, 24.150],
  ["M9", 7.360, 30.150],
  ["M9", 19.860, 118.150],
  ["M9", 19.860, 124.150],
  ["M9", 19.860, 130.150],
  ["M9", 7.360, 118.150],
  ["M9", 7.360, 124.150],
  ["M9", 7.360, 130.150],
  ["M9", 19.860, 218.150],
  ["M9", 19.860, 224.150],
  ["M9", 19.860, 230.150],
  ["M9", 7.360, 218.150],
  ["M9", 7.360, 224.150],
  ["M9", 7.360, 230.150],
  ["M9", 19.860, 318.150],
  ["M9", 19.860, 324.150],
  ["M9", 19.860, 330.150],
  ["M9", 7.360, 318.150],
  ["M9", 7.360, 324.150],
  ["M9", 7.360, 330.150],
  ["M9", 69.860, 68.150],
  ["M9", 69.860, 74.150],
  ["M9", 69.860, 80.150],
  ["M9", 57.360, 68.150],
  ["M9", 57.360, 74.150],
  ["M9", 57.360, 80.150],
  ["M9", 69.860, 168.150],
  ["M9", 69.860, 174.150],
  ["M9", 69.860, 180.150],
  ["M9", 57.360, 168.150],
  ["M9", 57.360, 174.150],
  ["M9", 57.360, 180.150],
  ["M9", 69.860, 268.150],
  ["M9", 69.860, 274.150],
  ["M9", 69.860, 280.150],
  ["M9", 57.360, 268.150],
  ["M9", 57.360, 274.150],
  ["M9", 57.360, 280.150],
  ["M9", 119.860, 18.150],
  ["M9", 119.860, 24.150],
  ["M9", 119.860, 30.150],
  ["M9", 107.360, 18.150],
  ["M9", 107.360, 24.150],
  ["M9", 107.360, 30.150],
  ["M9", 119.860, 118.150],
  ["M9", 119.860, 124.150],
  ["M9", 119.860, 130.150],
  ["M9", 107.360, 118.150],
  ["M9", 107.360, 124.150],
  ["M9", 107.360, 130.150],
  ["M9", 119.860, 218.150],
  ["M9", 119.860, 224.150],
  ["M9", 119.860, 230.150],
  ["M9", 107.360, 218.150],
  ["M9", 107.360, 224.150],
  ["M9", 107.360, 230.150],
  ["M9", 119.860, 318.150],
  ["M9", 119.860, 324.150],
  ["M9", 119.860, 330.150],
  ["M9", 107.360, 318.150],
  ["M9", 107.360, 324.150],
  ["M9", 107.360, 330.150],
  ["M9", 169.860, 68.150],
  ["M9", 169.860, 74.150],
  ["M9", 169.860, 80.150],
  ["M9", 157.360, 68.150],
  ["M9", 157.360, 74.150],
  ["M9", 157.360, 80.150],
  ["M9", 169.860, 168.150],
  ["M9", 169.860, 174.150],
  ["M9", 169.860, 180.150],
  ["M9", 157.360, 168.150],
  ["M9", 157.360, 174.150],
  ["M9", 157.360, 180.150],
  ["M9", 169.860, 268.150],
  ["M9", 169.860, 274.150],
  ["M9", 169.860, 280.150],
  ["M9", 157.360, 268.150],
  ["M9", 157.360, 274.150],
  ["M9", 157.360, 280.150],
]
sources.VSS = [
  ["M9", 16.660, 68.150],
  ["M9", 16.660, 74.150],
  ["M9", 16.660, 80.150],
  ["M9", 16.660, 168.150],
  ["M9", 16.660, 174.150],
  ["M9", 16.660, 180.150],
  ["M9", 16.660, 268.150],
  ["M9", 16.660, 274.150],
  ["M9", 16.660, 280.150],
  ["M9", 66.660, 18.150],
  ["M9", 66.660, 24.150],
  ["M9", 66.660, 30.150],
  ["M9", 66.660, 118.150],
  ["M9", 66.660, 124.150],
  ["M9", 66.660, 130.150],
  ["M9", 66.660, 218.150],
  ["M9", 66.660, 224.150],
  ["M9", 66.660, 230.150],
  ["M9", 66.660, 318.150],
  ["M9", 66.660, 324.150],
  ["M9", 66.660, 330.150],
  ["M9", 116.660, 68.150],
  ["M9", 116.660, 74.150],
  ["M9", 116.660, 80.150],
  ["M9", 116.660, 168.150],
  ["M9", 116.660, 174.150],
  ["M9", 116.660, 180.150],
  ["M9", 116.660, 268.150],
  ["M9", 116.660, 274.150],
  ["M9", 116.660, 280.150],
  ["M9", 166.660, 18.150],
  ["M9", 166.660, 24.150],
  ["M9", 166.660, 30.150],
  ["M9", 166.660, 118.150],
  ["M9", 166.660, 124.150],
  ["M9", 166.660, 130.150],
  ["M9", 166.660, 218.150],
  ["M9", 166.660, 224.150],
  ["M9", 166.660, 230.150],
  ["M9", 166.660, 318.150],
  ["M9", 166.660, 324.150],
  ["M9", 166.660, 330.150],
]
# END BUMP SOURCES
