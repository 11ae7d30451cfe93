set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_db $out/3_1_global_place.odb
source [file dirname [info script]]/libraries.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
# The flow leaves scan_en free. Held at 0, its net of 17,000 loads is never buffered, and
# the shift paths would get no repair in later stages. Every mode SDC holds scan_en
# constant, so sign-off never times it, and its own paths are cut here to match.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# For the same reason test_mode is freed before repair, or the test enable of the 152
# clock gates stays unbuffered. Its paths are cut as well, since it is static.
unset_case_analysis [get_pins u_tap.test_mode_reg/QN]
set_false_path -through [get_pins u_tap.test_mode_reg/QN]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# The bank compare reads the macro output straight into the result register, so its
# paths get setup repair here rather than only after the clock tree.
repair_timing -setup -setup_margin 0 -skip_pin_swap
global_connect

# DETAILED PLACEMENT
# Every legalization is followed by the flow's own mirroring pass (flow/mirror.tcl), which
# visits cells by name. optimize_mirroring visits nets in the order of their addresses, so
# one input gave two databases in the tree stage, and in its repair even with address
# randomization off (runs/route_repeat.rst).
source [file dirname [info script]]/mirror.tcl
detailed_placement
mirror_cells
check_placement -verbose
write_db $out/3_2_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
