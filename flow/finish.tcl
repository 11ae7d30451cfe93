set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_db $out/5_3_eco.odb
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]

# FILL
# Taps stay where the floorplan put them. Plain fill only, since decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# GDS
# KLayout resolves relative LEF paths from the folder of the DEF, so the copy of the
# platform technology names every LEF by its absolute path.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x256.lef]
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
regsub {<lef-files>.*</lef-files>} $technology $entries technology
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# The fakeram macros come as abstracts with no layout.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set cells [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/6_final.def \
  -rd in_files=[join $cells] -rd seal_file= -rd layer_map= \
  -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# FINAL TIMING
# Parasitics are extracted after the views are written, because extraction drops the
# router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $out/6_final.spef }
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
foreach corner {slow fast} {
  puts [format "final %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
