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
# them and each capture pulses one clock while the other two stay still, so that mode has
# entries of its own, which come first there.

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "in capture test_mode bypasses the reset synchronisers, and the tester changes the resets only between capture pulses"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring_node.cross_addr[*]_reg", "u_ring_node.cross_write_reg", "u_ring_node.cross_data[*]_reg", "u_ring_regs.cross_rdata[*]_reg", "u_ring_node.cross_req_reg", "u_ring_regs.cross_ack_reg", "u_bist.*_reg", "u_bist.fail_map[*]_reg", "u_tap.mbist_start_reg"]
reason = "each capture pulses one clock while the other two stay still, so a register fed from another clock captures the value left by the last shift edge; these paths are not at speed, and the capture constraints keep their functional bound of 909 ps and cut their hold because the launching clock does not pulse in that capture"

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
reason = "level status and the request and acknowledge of the ring access handshake, each through a two-stage synchroniser; fail and the map are loaded 253 clk cycles before done rises and then hold until the next start or rst_n, so a capture that shows done also shows the final map"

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
# 4 x 7 bumps on a 50 um pitch from (12.534, 25.095) um: 14 VDD, 14 VSS, 6 points each
sources.VDD = [
  ["M9", 6.284, 19.095],
  ["M9", 6.284, 25.095],
  ["M9", 6.284, 31.095],
  ["M9", 18.784, 19.095],
  ["M9", 18.784, 25.095],
  ["M9", 18.784, 31.095],
  ["M9", 6.284, 119.095],
  ["M9", 6.284, 125.095],
  ["M9", 6.284, 131.095],
  ["M9", 18.784, 119.095],
  ["M9", 18.784, 125.095],
  ["M9", 18.784, 131.095],
  ["M9", 6.284, 219.095],
  ["M9", 6.284, 225.095],
  ["M9", 6.284, 231.095],
  ["M9", 18.784, 219.095],
  ["M9", 18.784, 225.095],
  ["M9", 18.784, 231.095],
  ["M9", 6.284, 319.095],
  ["M9", 6.284, 325.095],
  ["M9", 6.284, 331.095],
  ["M9", 18.784, 319.095],
  ["M9", 18.784, 325.095],
  ["M9", 18.784, 331.095],
  ["M9", 56.285, 69.095],
  ["M9", 56.285, 75.095],
  ["M9", 56.285, 81.095],
  ["M9", 68.785, 69.095],
  ["M9", 68.785, 75.095],
  ["M9", 68.785, 81.095],
  ["M9", 56.285, 169.095],
  ["M9", 56.285, 175.095],
  ["M9", 56.285, 181.095],
  ["M9", 68.785, 169.095],
  ["M9", 68.785, 175.095],
  ["M9", 68.785, 181.095],
  ["M9", 56.285, 269.095],
  ["M9", 56.285, 275.095],
  ["M9", 56.285, 281.095],
  ["M9", 68.785, 269.095],
  ["M9", 68.785, 275.095],
  ["M9", 68.785, 281.095],
  ["M9", 106.286, 19.095],
  ["M9", 106.286, 25.095],
  ["M9", 106.286, 31.095],
  ["M9", 118.786, 19.095],
  ["M9", 118.786, 25.095],
  ["M9", 118.786, 31.095],
  ["M9", 106.286, 119.095],
  ["M9", 106.286, 125.095],
  ["M9", 106.286, 131.095],
  ["M9", 118.786, 119.095],
  ["M9", 118.786, 125.095],
  ["M9", 118.786, 131.095],
  ["M9", 106.286, 219.095],
  ["M9", 106.286, 225.095],
  ["M9", 106.286, 231.095],
  ["M9", 118.786, 219.095],
  ["M9", 118.786, 225.095],
  ["M9", 118.786, 231.095],
  ["M9", 106.286, 319.095],
  ["M9", 106.286, 325.095],
  ["M9", 106.286, 331.095],
  ["M9", 118.786, 319.095],
  ["M9", 118.786, 325.095],
  ["M9", 118.786, 331.095],
  ["M9", 156.287, 69.095],
  ["M9", 156.287, 75.095],
  ["M9", 156.287, 81.095],
  ["M9", 168.787, 69.095],
  ["M9", 168.787, 75.095],
  ["M9", 168.787, 81.095],
  ["M9", 156.287, 169.095],
  ["M9", 156.287, 175.095],
  ["M9", 156.287, 181.095],
  ["M9", 168.787, 169.095],
  ["M9", 168.787, 175.095],
  ["M9", 168.787, 181.095],
  ["M9", 156.287, 269.095],
  ["M9", 156.287, 275.095],
  ["M9", 156.287, 281.095],
  ["M9", 168.787, 269.095],
  ["M9", 168.787, 275.095],
  ["M9", 168.787, 281.095],
]
sources.VSS = [
  ["M9", 10.451, 69.095],
  ["M9", 10.451, 75.095],
  ["M9", 10.451, 81.095],
  ["M9", 14.617, 69.095],
  ["M9", 14.617, 75.095],
  ["M9", 14.617, 81.095],
  ["M9", 10.451, 169.095],
  ["M9", 10.451, 175.095],
  ["M9", 10.451, 181.095],
  ["M9", 14.617, 169.095],
  ["M9", 14.617, 175.095],
  ["M9", 14.617, 181.095],
  ["M9", 10.451, 269.095],
  ["M9", 10.451, 275.095],
  ["M9", 10.451, 281.095],
  ["M9", 14.617, 269.095],
  ["M9", 14.617, 275.095],
  ["M9", 14.617, 281.095],
  ["M9", 60.452, 19.095],
  ["M9", 60.452, 25.095],
  ["M9", 60.452, 31.095],
  ["M9", 64.618, 19.095],
  ["M9", 64.618, 25.095],
  ["M9", 64.618, 31.095],
  ["M9", 60.452, 119.095],
  ["M9", 60.452, 125.095],
  ["M9", 60.452, 131.095],
  ["M9", 64.618, 119.095],
  ["M9", 64.618, 125.095],
  ["M9", 64.618, 131.095],
  ["M9", 60.452, 219.095],
  ["M9", 60.452, 225.095],
  ["M9", 60.452, 231.095],
  ["M9", 64.618, 219.095],
  ["M9", 64.618, 225.095],
  ["M9", 64.618, 231.095],
  ["M9", 60.452, 319.095],
  ["M9", 60.452, 325.095],
  ["M9", 60.452, 331.095],
  ["M9", 64.618, 319.095],
  ["M9", 64.618, 325.095],
  ["M9", 64.618, 331.095],
  ["M9", 110.453, 69.095],
  ["M9", 110.453, 75.095],
  ["M9", 110.453, 81.095],
  ["M9", 114.619, 69.095],
  ["M9", 114.619, 75.095],
  ["M9", 114.619, 81.095],
  ["M9", 110.453, 169.095],
  ["M9", 110.453, 175.095],
  ["M9", 110.453, 181.095],
  ["M9", 114.619, 169.095],
  ["M9", 114.619, 175.095],
  ["M9", 114.619, 181.095],
  ["M9", 110.453, 269.095],
  ["M9", 110.453, 275.095],
  ["M9", 110.453, 281.095],
  ["M9", 114.619, 269.095],
  ["M9", 114.619, 275.095],
  ["M9", 114.619, 281.095],
  ["M9", 160.454, 19.095],
  ["M9", 160.454, 25.095],
  ["M9", 160.454, 31.095],
  ["M9", 164.620, 19.095],
  ["M9", 164.620, 25.095],
  ["M9", 164.620, 31.095],
  ["M9", 160.454, 119.095],
  ["M9", 160.454, 125.095],
  ["M9", 160.454, 131.095],
  ["M9", 164.620, 119.095],
  ["M9", 164.620, 125.095],
  ["M9", 164.620, 131.095],
  ["M9", 160.454, 219.095],
  ["M9", 160.454, 225.095],
  ["M9", 160.454, 231.095],
  ["M9", 164.620, 219.095],
  ["M9", 164.620, 225.095],
  ["M9", 164.620, 231.095],
  ["M9", 160.454, 319.095],
  ["M9", 160.454, 325.095],
  ["M9", 160.454, 331.095],
  ["M9", 164.620, 319.095],
  ["M9", 164.620, 325.095],
  ["M9", 164.620, 331.095],
]
# END BUMP SOURCES

# HAND-OFF VIEWS
# The committed abstract and models equal those that make views writes from the final database.
[[rebuilt]]
committed = "views/pfc_top.lef"
built = "build/views/pfc_top.lef"

[[rebuilt]]
committed = "views/pfc_top_slow.lib"
built = "build/views/pfc_top_slow.lib"

[[rebuilt]]
committed = "views/pfc_top_fast.lib"
built = "build/views/pfc_top_fast.lib"
