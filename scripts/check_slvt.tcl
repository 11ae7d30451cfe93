set limit 25.0

read_db $::env(DB)
set block [ord::get_db_block]

# CELL COUNT
# Fill, tap and decap cells are physical only and are not counted. Macros are not standard cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} {
  puts "FAIL slvt: no standard cells in $::env(DB)"
  exit 1
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d standard cells are SLVT (%.2f%%), limit %.0f%%, fill, tap and decap cells not counted" \
  $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL slvt: share above the limit"
  exit 1
}
puts "PASS slvt"
