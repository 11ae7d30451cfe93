set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

# Shift mode times paths that the functional constraints leave out: every chain hop, the
# scan enable at each flop, and the crossings between clocks, which are related in
# shift. The scan flops have no hold check that depends on SE, so their D pins are held
# too. Hold is repaired here under the shift constraints, in a session of its own.
read_db $out/4_2_cts_repair.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(SHIFT_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7

# HOLD REPAIR
estimate_parasitics -placement
# The port budgets are referred again now that the wires are estimated
# (constraints/interface.sdc).
port_budgets
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
source [file dirname [info script]]/mirror.tcl
mirror_cells
check_placement -verbose
write_db $out/4_cts.odb

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
