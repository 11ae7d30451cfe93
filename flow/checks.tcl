set out $::env(OUT_DIR)
set mode $::env(MODE)

read_db $out/3_1_global_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $::mode: $message"
  incr ::failures
}

if {$mode eq "layout"} {
  # MACROS
  # A legal macro is firmly placed inside the core, on the manufacturing grid and clear
  # of every other macro.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { fail "no macro in the design" }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  # Cells are not on their rails before detailed placement, so the grid is checked alone.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "grid of $net: $message" }
  }
} else {
  source [file dirname [info script]]/libraries.tcl

  # CONSTRAINTS
  # Every name in the SDC must match an object, so any STA warning or error while it is
  # read fails the check.
  foreach sdc [list constraints/$mode.sdc constraints/interface.sdc] {
    if {[catch {tee -variable log -quiet [list read_sdc $sdc]} message]} {
      fail "$sdc: $message"
      continue
    }
    foreach line [split $log "\n"] {
      if {[regexp {WARNING STA|ERROR|Warning:|Error:} $line]} { fail "$sdc: $line" }
    }
  }

  # ENDPOINTS
  tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: } $line]} { fail $line }
  }
}

if {$failures} {
  puts "checks $mode: $failures failures"
  exit 1
}
puts "checks $mode: clean"
