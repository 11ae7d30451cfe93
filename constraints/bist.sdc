# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The TAP holds the MBIST instruction, so test mode is off. The TAP register holds
# test_mode on its inverted output, so QN is 1.
set_case_analysis 1 [get_pins u_tap.test_mode_reg/QN]
# The engine owns every macro while it runs: bist_sel is 1 and each memory port passes
# the BIST request, so the functional requests to the SRAMs are not timed here.
set_case_analysis 0 [get_pins u_bist.bist_sel_reg/QN]
# The scan enable is held low outside shift, so the scan inputs of the flops are idle.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# CLOCK CROSSINGS
# Ring to core: the held command register is sampled only after its request has passed a
# two-flop synchronizer, so its data is bounded to one core period and not timed for hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: acknowledge, read data and status are held until the ring side has
# synchronized the acknowledge, so they are bounded to one core period as well.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# TAP to core: the MBIST start level enters through a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP: BIST done, fail and map are static when Capture-DR samples them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SCAN PORTS
# The tester neither drives scan_in nor strobes scan_out in this mode. The ports take the
# descriptor budget, so the chain ends are timed at speed and need no exception.
set scan_port_delay 455
