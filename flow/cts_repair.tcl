set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

# The tree is built in a session of its own. Repair in the same session as the chain
# reorder crashed in repair_design on a net that the reorder had disconnected.
read_db $out/4_1_clock_tree.odb
source [file dirname [info script]]/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# TIMING REPAIR
# Port budgets follow the built tree.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The port budgets are referred again now that the tree's wires are estimated
# (constraints/interface.sdc).
port_budgets
repair_design
repair_timing -setup -repair_tns 100

# Placement parasitics read flop hold within 5 ps of extraction for 95% of the endpoints
# under 40 ps on the last routed database (runs/closure_first.rst), so repair here works to
# 5 ps beyond the 8 ps uncertainty. Global route repairs again on its own estimate.
set hold_margin 5

# PORT DELAY
# An input may change right at the mean clock arrival (-min 0), so every register behind
# a port sees the 5% derate on both clock paths and misses hold by 25 to 45 ps at FF.
# Each input buffer whose port misses hold, with setup to spare, becomes a delay cell that
# all the port's loads share, in place of a chain of hold buffers at each load.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port_delays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[llength [[[$buffer findITerm Y] getNet] getITerms]] > 5} continue
  set output [sta::find_pin "[$buffer getName]/Y"]
  set hold [get_property $output slack_min_fall]
  set hold [expr {min($hold, [get_property $output slack_min_rise])}]
  set setup [expr {min([get_property $output slack_max_fall], [get_property $output slack_max_rise])}]
  if {$hold < $hold_margin && $setup > 150} {
    lappend port_delays [list $buffer [$buffer getMaster]]
    $buffer swapMaster $delay_cell
  }
}
estimate_parasitics -placement

# A delay cell that drives a long wire slows the edge so much that the input misses setup
# at SS (a descriptor input took 250 ps and 350 ps of slew). Such a port keeps its buffer
# and is left to hold repair, which checks setup as it goes.
set delay_count 0
foreach swap $port_delays {
  lassign $swap buffer original
  set output [sta::find_pin "[$buffer getName]/Y"]
  set setup [expr {min([get_property $output slack_max_fall], [get_property $output slack_max_rise])}]
  set edge [expr {max([get_property $output slew_max_fall], [get_property $output slew_max_rise])}]
  if {$setup < 60 || $edge > 160} {
    $buffer swapMaster $original
  } else {
    incr delay_count
  }
}
puts "port delay: $delay_count of [llength $port_delays] input buffers kept as delay cells"
estimate_parasitics -placement

# HOLD REPAIR
# The platform bars the HB delay cells with the other xp cells. They are freed for hold
# repair only, where they give about twice the delay of BUFx2 per cell.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

detailed_placement
source [file dirname [info script]]/mirror.tcl
mirror_cells
check_placement -verbose
write_db $out/4_2_cts_repair.odb

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "clock tree %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew
report_clock_latency -clocks clk
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
report_design_area
