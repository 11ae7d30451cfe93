set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_db $out/4_cts.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
file mkdir $out/reports

# GLOBAL ROUTE
# Signals stay on M2 to M7 and the clock on M5 to M7. M8 and M9 belong to the grid.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_congestion.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt
check_placement -verbose
write_db $out/5_1_global_route.odb

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -verbose 1
write_db $out/5_2_route.odb
