# A database in which three of every ten standard cells are SLVT, for scripts/check_slvt.tcl to reject.
# Usage: DB=placed.odb OUT=bad.odb openroad -no_init -exit tests/cases/slvt_swap.tcl

read_db $::env(DB)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# SWAP TO SLVT
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  if {[incr count] % 10 >= 3} continue
  set slvt_master [$db findMaster $slvt_name]
  if {$slvt_master eq "NULL"} continue
  $inst swapMaster $slvt_master
  incr swapped
}
puts "slvt_swap: $swapped of $count cells swapped to SLVT"

write_db $::env(OUT)
