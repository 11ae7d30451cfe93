set mode $::env(ECO_MODE)

read_db $::env(ECO_IN)
source [file dirname [info script]]/corners.tcl
# The extraction is read before the SDC, as sign-off does, so that the port budgets are
# referred to the register nearest the mean with the routed wires.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) { read_sdc $sdc }
set block [ord::get_db_block]
set db [ord::get_db]

# The three threshold flavours of a cell share its footprint and pin shapes, so a swap
# between them changes neither placement nor wiring, and the extracted parasitics stay valid.
set setup_margin 3.0
set hold_margin 2.0
set flavours {R L SL}

# Slack from a path search. After a cell swap worst_slack read -1228 ps on a database
# whose paths all had positive slack, so the figures come from the paths themselves.
proc slack_line {label} {
  set figures {}
  foreach corner {slow fast} {
    foreach {kind name} {max setup min hold} {
      set worst inf
      set total 0.0
      set count 0
      foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      if {!$count} {
        set path_end [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
        set worst [expr {$path_end eq "" ? 0.0 : [get_property $path_end slack]}]
      }
      lappend figures [format "%s %s %.1f ps (%d endpoints, total %.1f)" $name $corner $worst $count $total]
    }
  }
  puts "$label: [join $figures {, }]"
}
slack_line "eco $mode before"

# CLOCK NETWORK
# Buffers, inverters and gates between a clock port and the registers keep their flavour,
# because a swap there moves the clock of every register below.
set clock_cells [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "eco $mode: [dict size $clock_cells] clock network cells held"

# FLAVOUR SWAP
proc flavour_of {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} { return {} }
  list $base $flavour
}

# Swap to the next flavour in the given direction (+1 faster, -1 slower); returns the
# previous master, or "" when there is no such flavour.
proc swap_flavour {inst step} {
  set found [flavour_of $inst]
  if {![llength $found]} { return "" }
  lassign $found base flavour
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set master [$::db findMaster "$base[lindex $::flavours $index]"]
  if {$master eq "NULL"} { return "" }
  set original [$inst getMaster]
  if {[$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} {
    error "[$master getName] and [$original getName] differ in size"
  }
  $inst swapMaster $master
  return $original
}


proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set inst [db_inst $cell]
    if {$inst eq "NULL" || [dict exists $::clock_cells [$inst getName]]} continue
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

# The path objects are invalid once a cell changes, so the cells are gathered first.
proc paths_cells {ends} {
  set cells {}
  foreach path_end $ends {
    foreach inst [data_cells $path_end] {
      if {$inst ni $cells} { lappend cells $inst }
    }
  }
  return $cells
}

proc output_slack {inst kind} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${kind}_$edge]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Swap each cell one flavour in the given direction, and undo a swap that leaves the
# other kind of slack (min or max) at its output under the margin. Returns the swaps kept.
proc swap_guarded {cells step kind margin} {
  set kept 0
  foreach inst $cells {
    set original [swap_flavour $inst $step]
    if {$original eq ""} continue
    if {[output_slack $inst $kind] < $margin} {
      $inst swapMaster $original
      continue
    }
    incr kept
  }
  return $kept
}

# The timer prints names plain, and the database keeps the brackets of flattened names
# escaped (bank\[1\].u_bank...).
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc db_inst {cell} {
  find_inst [get_full_name $cell]
}

# SLEW
# The driver of a pin over the slew limit goes one flavour faster, which drives harder,
# where hold through it keeps its margin. Extraction read up to 9 ps over the 320 ps limit
# on a 52-load net that global-route repair had left 20% inside it.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin_name]} continue
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the slew report" }
    set iterm [$inst findITerm $pin_name]
    set driver $inst
    if {![$iterm isOutputSignal]} {
      set output [[$iterm getNet] getFirstOutput]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
    }
    if {[dict exists $::clock_cells [$driver getName]]} continue
    if {$driver ni $drivers} { lappend drivers $driver }
  }
  return $drivers
}

# SETUP
# Cells on failing paths are made faster one flavour at a time, worst paths first. A swap
# that takes hold through the cell under its margin is undone.
set faster 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $ends]} break
  set candidates [paths_cells $ends]
  set count [llength $ends]
  set swapped [swap_guarded $candidates 1 min $hold_margin]
  incr faster $swapped
  puts [format "eco %s setup round %d: %d paths under %.1f ps, %d cells made faster" \
    $mode $round $count $setup_margin $swapped]
  if {!$swapped} break
}

# HOLD
# Cells on failing hold paths are made slower where setup through them keeps its margin.
# A chain hop straight from a register has no cell to slow but a register already at the
# slowest flavour. There the capturing register is made faster instead, since its hold time
# at SI falls with the threshold (up to 1.4 ps for LVT and 4 ps for SLVT at FF), where its
# own outputs keep their hold margin and its inputs their setup margin.
proc pin_slack {pin kind} {
  set worst inf
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${kind}_$edge]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set slower 0
set capture_faster 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if {![llength $ends]} break
  set candidates [paths_cells $ends]
  set captures {}
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {[llength $cell]} {
      lappend captures [list [db_inst $cell] [get_property $endpoint lib_pin_name]]
    }
  }
  set count [llength $ends]
  set swapped [swap_guarded $candidates -1 max $setup_margin]
  foreach capture $captures {
    lassign $capture inst pin_name
    if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} continue
    set before [pin_slack [sta::find_pin "[$inst getName]/$pin_name"] min]
    if {$before >= $hold_margin} continue
    set original [swap_flavour $inst 1]
    if {$original eq ""} continue
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {[pin_slack $pin min] <= $before || [pin_slack $pin max] < $setup_margin
        || [output_slack $inst min] < $hold_margin} {
      $inst swapMaster $original
      continue
    }
    incr capture_faster
    incr swapped
  }
  incr slower $swapped
  puts [format "eco %s hold round %d: %d paths under %.1f ps, %d cells changed" \
    $mode $round $count $hold_margin $swapped]
  if {!$swapped} break
}

# CAPTURE CLOCK
# An endpoint still under the hold margin, with nothing on its path left to slow, gets its
# clock earlier: the cells on the clock path of the capturing register, from its leaf up to
# its clock gate, go one flavour faster, one at a time. A faster clock cell moves the clock
# of every register below it, so a swap stays only where the whole block gains: less hold
# shortfall under the margin at both corners, no worse hold, and setup kept at its margin
# (or no worse, where it was under it already). The launch side has no slower flavour,
# since the tree is built of the slowest one.
proc margin_state {} {
  set state {}
  foreach {kind margin} [list min $::hold_margin max $::setup_margin] {
    set worst inf
    set shortfall 0.0
    foreach path_end [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path_end slack]
      set worst [expr {min($worst, $slack)}]
      set shortfall [expr {$shortfall + $margin - $slack}]
    }
    lappend state $worst $shortfall
  }
  return $state
}

proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $cell
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

set clock_faster 0
set state [margin_state]
set captures {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if {[llength $cell]} { lappend captures [db_inst $cell] }
}
foreach capture [lsort -unique $captures] {
  if {$capture eq "NULL"} continue
  foreach cell [clock_path $capture] {
    set original [swap_flavour $cell 1]
    if {$original eq ""} continue
    set new_state [margin_state]
    lassign $state hold_worst hold_short setup_worst setup_short
    lassign $new_state new_hold_worst new_hold_short new_setup_worst new_setup_short
    if {$new_hold_short < $hold_short && $new_hold_worst >= $hold_worst
        && $new_setup_worst >= min($setup_worst, $setup_margin)} {
      puts [format "eco %s capture clock: %s made faster for %s, hold shortfall %.1f to %.1f ps" \
        $mode [$cell getName] [$capture getName] $hold_short $new_hold_short]
      set state $new_state
      incr clock_faster
      if {$new_hold_short == 0} break
    } else {
      $cell swapMaster $original
    }
  }
}
puts "eco $mode capture clock: $clock_faster clock cells made faster"

# SLEW REPAIR
# Run last, so that it also catches a hold swap that weakened a driver.
set stronger 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  if {![llength $drivers]} break
  set swapped [swap_guarded $drivers 1 min $hold_margin]
  incr stronger $swapped
  puts [format "eco %s slew round %d: %d drivers over the limit, %d made faster" $mode $round [llength $drivers] $swapped]
  if {!$swapped} break
}
puts "eco $mode slew: [llength [slew_drivers]] drivers left over the limit"

# RESULT
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set found [flavour_of $inst]
  if {![llength $found] || [string match {*FILLER*} [[$inst getMaster] getName]] || [string match {TAPCELL*} [[$inst getMaster] getName]]} continue
  incr cells
  if {[lindex $found 1] eq "SL"} { incr slvt }
}
slack_line "eco $mode after"

# HOLD LEFT
set left [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
puts "eco $mode: $left endpoints left under the hold margin of $hold_margin ps"
puts [format "eco %s: %d cells made faster for setup, %d changed for hold (%d capture registers made faster), %d capture clock cells made faster, %d drivers made faster for slew, %d nets to route, SLVT %d of %d cells (%.2f%%)" \
  $mode $faster $slower $capture_faster $clock_faster $stronger 0 $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(ECO_OUT)
