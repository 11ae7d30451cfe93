# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
# port_budgets sets every port delay against it. A flow session that reads this file before
# its parasitics calls port_budgets again once they are in, since the register nearest the
# mean is another one with wire delays than without: on the clean build of 17aa2f2 the ECO
# stage, which read its extraction after the SDC, referred the ports to a register clocked
# 4.7 ps after the mean at the fast corner (runs/input_hold_reference.rst).
source /opt/signoff/sdc.tcl

# With one corner loaded, as in sign-off, at_mean_arrival picks the register nearest that
# corner's mean. With both corners loaded, as in the flow, it picks the register nearest the
# mean at both at once, and that register may be clocked some ps off the mean at one of them.
# Each budget is moved by the reference register's offset from the mean, the stricter way
# over the corners loaded. With one corner loaded both offsets are 0 and the budgets are as
# written.
proc reference_offsets {edge} {
  set at [lsearch -exact $edge -reference_pin]
  if {$at < 0} { return {0.0 0.0} }
  set pin [lindex $edge [expr {$at + 1}]]
  lassign [::clock_arrival::measure [lindex $edge 1]] name pins means
  if {[dict size $means] < 2} { return {0.0 0.0} }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set offsets {}
  dict for {corner mean} $means {
    lappend offsets [sta::time_sta_ui [expr {[dict get $rising $name $corner] - $mean}]]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
# An input's latest budget shrinks by the earliest offset and its earliest by the latest
# one; an output's budgets grow by the latest offset (setup) and the earliest (hold).
proc input_max {budget early} { expr {$budget - $early} }
proc input_min {budget late} { expr {$budget - $late} }
proc output_max {budget late} { expr {$budget + $late} }
proc output_min {budget early} { expr {$budget + $early} }

proc port_budgets {} {
  global scan_port_delay
  set clk_edge [at_mean_arrival clk]
  set ring_edge [at_mean_arrival ring_clk]
  set tck_edge [at_mean_arrival tck]

  lassign [reference_offsets $clk_edge] clk_early clk_late
  lassign [reference_offsets $ring_edge] ring_early ring_late
  lassign [reference_offsets $tck_edge] tck_early tck_late

  # LOOKUP AND RESULT PORTS (WEST)
  set lookup_in [get_ports -filter "direction == input" lkp*]
  set_input_delay {*}$clk_edge -max [input_max 364 $clk_early] $lookup_in
  set_input_delay {*}$clk_edge -min [input_min 0 $clk_late] $lookup_in
  set west_out [get_ports {lkp*_ready res*}]
  set_output_delay {*}$clk_edge -max [output_max 409 $clk_late] $west_out
  set_output_delay {*}$clk_edge -min [output_min 0 $clk_early] $west_out

  # DESCRIPTOR BUS (WEST TO EAST)
  set_input_delay {*}$clk_edge -max [input_max 455 $clk_early] [get_ports desc_in_*]
  set_input_delay {*}$clk_edge -min [input_min 0 $clk_late] [get_ports desc_in_*]
  set_output_delay {*}$clk_edge -max [output_max 455 $clk_late] [get_ports desc_out_*]
  set_output_delay {*}$clk_edge -min [output_min 0 $clk_early] [get_ports desc_out_*]

  # FILL PORT (EAST)
  set fill_in [get_ports -filter "direction == input" fill_*]
  set_input_delay {*}$clk_edge -max [input_max 500 $clk_early] $fill_in
  set_input_delay {*}$clk_edge -min [input_min 0 $clk_late] $fill_in
  set_output_delay {*}$clk_edge -max [output_max 500 $clk_late] [get_ports fill_ready]
  set_output_delay {*}$clk_edge -min [output_min 0 $clk_early] [get_ports fill_ready]

  # RING (EAST)
  set_input_delay {*}$ring_edge -max [input_max 2000 $ring_early] [get_ports ring_in_*]
  set_input_delay {*}$ring_edge -min [input_min 0 $ring_late] [get_ports ring_in_*]
  set_output_delay {*}$ring_edge -max [output_max 2000 $ring_late] [get_ports ring_out_*]
  set_output_delay {*}$ring_edge -min [output_min 0 $ring_early] [get_ports ring_out_*]

  # SCAN PORTS (EAST)
  # The mode file sets scan_port_delay.
  set_input_delay {*}$clk_edge -max [input_max $scan_port_delay $clk_early] [get_ports {scan_en scan_in*}]
  set_input_delay {*}$clk_edge -min [input_min 0 $clk_late] [get_ports {scan_en scan_in*}]
  set_output_delay {*}$clk_edge -max [output_max $scan_port_delay $clk_late] [get_ports scan_out*]
  set_output_delay {*}$clk_edge -min [output_min 0 $clk_early] [get_ports scan_out*]

  # TAP (EAST)
  # The board changes TMS and TDI on the falling edge of TCK, half a period in, and samples
  # TDO on the rising edge. TDO leaves on the falling edge, so a quarter period is left
  # outside for it.
  set tck_period [get_property [get_clocks tck] period]
  set_input_delay {*}$tck_edge -max [input_max [expr {$tck_period / 2}] $tck_early] [get_ports {tms tdi}]
  set_input_delay {*}$tck_edge -min [input_min 0 $tck_late] [get_ports {tms tdi}]
  set_output_delay {*}$tck_edge -max [output_max [expr {$tck_period / 4}] $tck_late] [get_ports tdo]
  set_output_delay {*}$tck_edge -min [output_min 0 $tck_early] [get_ports tdo]
}
port_budgets

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously and released through its domain's synchronizer.
# A one-period bound keeps the reset tree and the test-mode bypass short.
set resets [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
