# CLOCKS
# The tester drives all three clocks from one timing generator with the same waveform,
# so they are related here and every chain segment between domains is timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is left free although it is 1 in shift. With both held at 1 the SE pin of each
# ICG is constant, and OpenSTA then passes no clock edge through the gate, which leaves
# every gated register untimed. Free, it times both settings of the reset bypass.

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# SCAN PORTS
# The tester drives scan_en and scan_in 2 ns after the rising edge and strobes scan_out
# 2 ns before the next one.
set scan_port_delay 2000

# LOCKUP LATCHES
# A chain that changes clock passes a DLLx1 clocked by the launching domain. With the
# clocks related, each latch is timed as a transparent-low stage and needs no exception.

# CROSSINGS
# With scan_en at 1 every scan flop loads SI and every clock gate is held open by its SE
# pin, so a path from another clock that ends on a flop's D pin or a gate's ENA pin carries
# no shift data. Its hold check is cut, because the scan flops have no hold arc that
# depends on SE and hold repair would otherwise pad the functional crossings past their
# 909 ps bound in func. Chain segments between clocks end on SI pins and lockup latches,
# so they stay timed.
# The cut is stated per capture clock with -to pins, since a -through list of every D pin
# made each path tag carry 18,000 pins and stalled hold repair.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach capture {clk ring_clk tck} {
  set scan_flops {}
  foreach cell [all_registers -clock $capture -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} { lappend scan_flops $cell }
  }
  set endpoints [get_pins -of_objects $scan_flops -filter "name == D"]
  foreach gate $gates {
    if {[get_name [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]] eq $capture} {
      lappend endpoints [get_pins -of_objects $gate -filter "name == ENA"]
    }
  }
  foreach launch {clk ring_clk tck} {
    if {$launch ne $capture} { set_false_path -hold -from [get_clocks $launch] -to $endpoints }
  }
}
