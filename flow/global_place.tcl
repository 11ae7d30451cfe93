set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_db $out/2_3_pdn.odb
source [file dirname [info script]]/libraries.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
# The flow leaves scan_en free. Held at 0, its net of 17,000 loads is never buffered, and
# the shift paths would get no repair in later stages. Every mode SDC holds scan_en
# constant, so sign-off never times it, and its own paths are cut here to match.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl

# Repair may size the scan flops but uses no x4 flop, ICG or sub-x1 cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect
write_db $out/3_1_global_place.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
