# A database that has lost every SRAM macro, for scripts/check_utilization.tcl to reject.
# Usage: DB=placed.odb OUT=bad.odb openroad -no_init -exit tests/cases/utilization_no_macros.tcl

read_db $::env(DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "utilization_no_macros: $removed macros removed"

write_db $::env(OUT)
