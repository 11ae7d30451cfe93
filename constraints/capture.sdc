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
# Test mode is on: each reset input drives its domain directly and the clock gates take
# scan_en as their test enable. The TAP register holds test_mode on its inverted output.
set_case_analysis 0 [get_pins u_tap.test_mode_reg/QN]
# Capture cycles run at speed with the scan enable low. Each capture pulses one clock.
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
# A capture pulses one clock alone, so a path from another clock carries a value set by the
# last shift edge and held through the capture. These paths are not at speed. They keep the
# bounds of functional operation, and their hold is cut because the launching clock does
# not pulse in that capture.
# Ring to core: held command register behind a synchronized request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: acknowledge, read data and status held until the acknowledge is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# TAP to core: MBIST start level through a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP: BIST results are static when Capture-DR samples them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SCAN PORTS
# The tester neither drives scan_in nor strobes scan_out in this mode. The ports take the
# descriptor budget, so the chain ends are timed at speed and need no exception.
set scan_port_delay 455
