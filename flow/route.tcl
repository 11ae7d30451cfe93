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
source [file dirname [info script]]/mirror.tcl

# GLOBAL ROUTE
# Signals stay on M2 to M7 and the clock on M5 to M7. M8 and M9 belong to the grid.
set_routing_layers -signal M2-M7 -clock M5-M7
# M2 and M3 carry the cell pin access and the dense local wiring, where detailed routing spends
# its time; M6 and M7 stand at 6 to 8% use with a flat 0.25. Holding back more of M2 and M3
# moves 11% of M2 demand and 7% of M3 demand up with no overflow (runs/route_second.rst).
# Reductions of 0.5 on M2 and 0.4 on M3 overflowed M6 in the macro channels.
foreach {layer adjustment} {M2 0.35 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_congestion.rpt

# SRAM HOLD MARGIN
# Extraction read the write-data hold at the walker SRAM 13 ps worse than this estimate
# (runs/route_second.rst), so repair here works to 20 ps more at every SRAM clock pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set_clock_uncertainty -hold 28 [sta::find_pin "[$inst getName]/clk"]
}

# TIMING AT GLOBAL ROUTE
# Extraction reads the slew of nets of 25 loads and more up to 36% above this estimate
# (net14391 of 45 loads, 240 ps here and 318 ps extracted), so slew is repaired to 30%
# inside the limit (runs/route_repeat.rst). Hold is repaired to 7 ps: chain hops between two
# gated branches that this estimate left at 2.8 ps read -2.0 ps once extracted
# (runs/closure_first.rst).
set hold_margin 7
set slew_margin 30
estimate_parasitics -global_routing
port_budgets
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
mirror_cells
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# SECOND REPAIR ROUND
# Once the repaired nets are routed again, the fill-word selects of the banks (about 90
# loads each) read up to 40 ps slower than the estimate that the first round repaired to,
# so slew, setup and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
port_budgets
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
mirror_cells
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair2.rpt
check_placement -verbose
write_db $out/5_1_global_route.odb

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# DETAILED ROUTE
# A marker report every fifth iteration shows where a slow run stands.
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $out/5_2_route.odb
