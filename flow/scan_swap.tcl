set out $::env(OUT_DIR)

read_db $out/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SWAP
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt under its own
# name on the same nets. The asynchronous flops (DFFASRHQN) have no scan twin and stay
# off the chains.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI takes the flop's own QN. An open SI would be an
  # unconstrained endpoint, and with its own QN the flop toggles in shift.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left DFFHQN flops were not swapped" }
puts "scan_swap: $swapped flops swapped to SDFH"

write_db $out/2_2_scan.odb
