set out $::env(OUT_DIR)

read_db $out/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse straps on M5 to M7 for the cells, and a mesh on M8 and M9
# that carries the current from the bumps. Pins are made on M9, the top supply layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts every pair at least 1.5 um away from the SRAM pin columns.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 3.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro. The core M5 straps pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x128 fakeram7_256x256}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# Every SRAM pin is reached on M4 or through a V4 beside the macro edge, so no M5 strap may
# run within 1 um of a pin column.
set block [ord::get_db_block]
set clearance [expr {[$block getDbUnitsPerMicron] * 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [[$inst findITerm {rd_out[0]}] getBBox]
  set macro [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMax] > [$pins xMin] - $clearance && [$box xMin] < [$pins xMax] + $clearance
            && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
          error "$net strap on M5 at x [$box xMin] lies on the pin column of [$inst getName] at x [$pins xMin]"
        }
      }
    }
  }
}

write_db $out/2_3_pdn.odb
