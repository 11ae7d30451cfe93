# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set tck_edge [at_mean_arrival tck]

# LOOKUP AND RESULT PORTS (WEST)
set lookup_in [get_ports -filter "direction == input" lkp*]
set_input_delay {*}$clk_edge -max 364 $lookup_in
set_input_delay {*}$clk_edge -min 0 $lookup_in
set west_out [get_ports {lkp*_ready res*}]
set_output_delay {*}$clk_edge -max 409 $west_out
set_output_delay {*}$clk_edge -min 0 $west_out

# DESCRIPTOR BUS (WEST TO EAST)
set_input_delay {*}$clk_edge -max 455 [get_ports desc_in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports desc_in_*]
set_output_delay {*}$clk_edge -max 455 [get_ports desc_out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports desc_out_*]

# FILL PORT (EAST)
set fill_in [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$clk_edge -max 500 $fill_in
set_input_delay {*}$clk_edge -min 0 $fill_in
set_output_delay {*}$clk_edge -max 500 [get_ports fill_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports fill_ready]

# RING (EAST)
set_input_delay {*}$ring_edge -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# SCAN PORTS (EAST)
# The mode file sets scan_port_delay.
set_input_delay {*}$clk_edge -max $scan_port_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# TAP (EAST)
# The board changes TMS and TDI on the falling edge of TCK, half a period in, and samples
# TDO on the rising edge. TDO leaves on the falling edge, so a quarter period is left
# outside for it.
set tck_period [get_property [get_clocks tck] period]
set_input_delay {*}$tck_edge -max [expr {$tck_period / 2}] [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max [expr {$tck_period / 4}] [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously and released through its domain's synchronizer.
# A one-period bound keeps the reset tree and the test-mode bypass short.
set resets [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
