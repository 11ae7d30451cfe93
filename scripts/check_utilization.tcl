set target 52.0
set band 2.0

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# AREAS
# Fill, tap and decap cells are physical only, so they are reported but not counted.
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  puts "FAIL utilization: no core area or no standard cells in $::env(DB)"
  exit 1
}

# VERDICT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, %d macros %.0f um2, core %.0f um2 (%.2f x %.2f um)" \
  $cell_area $macros $macro_area $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization: %.2f%%, target %.0f%% +/- %.0f points; fill, tap and decap %.0f um2 not counted" \
  $utilization $target $band $physical_area]
if {abs($utilization - $target) > $band} {
  puts "FAIL utilization: outside the band"
  exit 1
}
puts "PASS utilization"
