read_db build/flow/3_2_place.odb
set block [ord::get_db_block]

# MACRO FACING AWAY
foreach inst [$block getInsts] {
  if {[regexp {^u_rule_matrix\..*u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  if {[regexp {^bank\\?\[1\\?\]\.u_bank\.u_mem_hi\..*u_macro$} [$inst getName]]} { set neighbour $inst }
}

# EAST PORT ON THE WEST EDGE
place_pin -pin_name fill_valid -layer M4 -location {0.1 150.012} -pin_size {0.2 0.024} -force_to_die_boundary

# CELL IN A MACRO HALO
set box [$neighbour getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] - 540}]
    break
  }
}

# SIGNALS ALLOWED ON M8
set_routing_layers -signal M2-M8

file mkdir build/flow/faults
write_db build/flow/faults/floorplan_faults.odb
