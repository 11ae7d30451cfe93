# CELL MIRRORING
# After each legalization a cell is flipped about its vertical axis where that shortens the
# half-perimeter wire of its nets. OpenROAD's optimize_mirroring does the same, but it visits
# nets in the order of their addresses, so one input gave two databases (runs/route_repeat.rst).
# This pass visits cells in the order of their names and works in database units, so it gives
# the same database for the same input. Nets of more than max_pins pins (clock roots, scan
# enable, resets) move too little with one cell to count, and are left out.
#
# A flip keeps the cell's footprint: R0 becomes MY and MX becomes R180, and the lower left
# corner stays where it was, so the placement stays legal.

namespace eval ::mirror {
  variable flipped {R0 MY MY R0 MX R180 R180 MX}
  variable max_pins 100

  proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }

  proc cell_nets {inst} {
    variable max_pins
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} continue
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    return $nets
  }

  proc wire {nets} {
    set total 0
    foreach net $nets { incr total [net_hpwl $net] }
    return $total
  }

  proc flip {inst orient} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient $orient
    $inst setLocation $x $y
  }

  # One pass over every placed standard cell; returns the count of cells flipped and the
  # wire gained in database units.
  proc run {block} {
    variable flipped
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      lappend cells [list [$inst getName] $inst]
    }
    set count 0
    set gained 0
    foreach entry [lsort -index 0 $cells] {
      set inst [lindex $entry 1]
      set nets [cell_nets $inst]
      if {![llength $nets]} continue
      set orient [$inst getOrient]
      if {![dict exists $flipped $orient]} continue
      set before [wire $nets]
      flip $inst [dict get $flipped $orient]
      set after [wire $nets]
      if {$after < $before} {
        incr count
        incr gained [expr {$before - $after}]
      } else {
        flip $inst $orient
      }
    }
    return [list $count $gained]
  }
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  set start [clock seconds]
  lassign [::mirror::run $block] count gained
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "mirror_cells: %d cells flipped, %.1f um of HPWL gained, %d s" \
    $count [expr {double($gained) / $dbu}] [expr {[clock seconds] - $start}]]
}
