set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

# Chains are stitched on the legal placement, so that their order holds. Only the cells
# added here move in the detailed placement at the end.
read_db $out/3_2_place.odb
source [file dirname [info script]]/libraries.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} { return [centre $inst] }
  list $x $y
}

# SCAN FLOPS
# Every SDFH is a scan flop, kept as {instance x y clock first_stage qn_x qn_y si_x si_y}.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set clock [clock_port [$inst findITerm CLK]]
  set first_stage [regexp {\.meta(\\\[\d+\\\])?_reg$} [$inst getName]]
  lappend flops [list $inst $x $y $clock $first_stage {*}[pin_xy $inst QN] {*}[pin_xy $inst SI]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "only $flop_count scan flops" }

set by_clock [dict create]
foreach flop $flops { dict lappend by_clock [lindex $flop 3] $flop }
dict for {clock members} $by_clock { puts "scan_stitch: $clock [llength $members] flops" }
if {![dict exists $by_clock clk]} { error "no scan flop on clk" }

# PORTS
# Chains are counted north to south by the place of their ports on the east edge.
proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm
}

set chains {}
set port_xs {}
set port_ys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    lassign [port_centre "$port\[$chain\]"] x y
    lappend port_xs $x
    lappend port_ys $y
  }
  lappend chains [list $chain $y]
}
set chains [lmap chain [lsort -integer -decreasing -index 1 $chains] { lindex $chain 0 }]
set port_x [expr {[tcl::mathop::+ {*}$port_xs] / double([llength $port_xs])}]
set port_y [expr {[tcl::mathop::+ {*}$port_ys] / double([llength $port_ys])}]

# SECTORS
# The chains fan out from their ports. The clk flops are sorted by bearing from the middle
# of the scan ports, from north round by west to south, and cut into runs of the chain
# lengths, so that each chain goes out and back within its own sector and needs no long
# wire to reach it. The ring_clk and tck flops join the chain whose sector holds their
# mean bearing, so that only that chain changes clock, and its sector is cut shorter.
proc bearing {point} {
  expr {atan2($::port_x - [lindex $point 1], [lindex $point 2] - $::port_y)}
}

set other_flops {}
dict for {clock members} $by_clock {
  if {$clock ne "clk"} { lappend other_flops {*}$members }
}
set other_count [llength $other_flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
if {$other_count > $base} { error "$other_count flops on ring_clk and tck do not fit one chain of $base" }

set sorted {}
foreach flop [dict get $by_clock clk] { lappend sorted [list [bearing $flop] $flop] }
set sorted [lmap pair [lsort -real -index 0 $sorted] { lindex $pair 1 }]
set other_bearing 0.0
foreach flop $other_flops { set other_bearing [expr {$other_bearing + [bearing $flop] / $other_count}] }

proc cut_sectors {sorted mixed} {
  upvar base base extra extra other_count other_count chain_count chain_count
  set sectors {}
  set first 0
  for {set sector 0} {$sector < $chain_count} {incr sector} {
    set length [expr {$base + ($sector < $extra) - ($sector == $mixed ? $other_count : 0)}]
    lappend sectors [lrange $sorted $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $sectors
}

set mixed 0
if {$other_count} {
  for {set mixed 0} {$mixed < $chain_count - 1} {incr mixed} {
    set sectors [cut_sectors $sorted $mixed]
    if {[bearing [lindex $sectors $mixed end]] >= $other_bearing} break
  }
}
set sectors [cut_sectors $sorted $mixed]

# ORDER
# Each run of one clock starts as a nearest-neighbour path between flop centres from the
# point where the chain stands, and is shortened by 2-opt moves between near neighbours
# with its two ends held. Later rounds measure each hop from the QN pin to the next SI
# pin, which lie a cell width apart, so that they also pick the direction of travel
# along a row: 2-opt sweeps alternate with moves of one to three flops, turned or not, to
# a better place (Or-opt) until neither gains. A run that ends on a synchronizer first stage swaps that stage with the
# nearest flop ahead of it, because the stage would otherwise feed a lockup latch or
# scan_out as well as its second stage.
proc nearest_order {points x y} {
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    lappend order $point
    set points [lreplace $points $best $best]
    set x [lindex $point 1]
    set y [lindex $point 2]
  }
  return $order
}

# Set up, in the caller, the path 0 .. $last with the two held ends, the exit and entry
# points of each flop (entry index $leave and $enter of its record), and twelve near
# neighbours of each flop.
proc path_setup {order start end leave enter} {
  upvar path path position position last last near near
  upvar out_x out_x out_y out_y in_x in_x in_y in_y
  set last [expr {[llength $order] + 1}]
  set out_x [list [lindex $start 0]]
  set out_y [list [lindex $start 1]]
  set in_x [list 0]
  set in_y [list 0]
  foreach point $order {
    lappend out_x [lindex $point $leave]
    lappend out_y [lindex $point $leave+1]
    lappend in_x [lindex $point $enter]
    lappend in_y [lindex $point $enter+1]
  }
  lappend out_x 0
  lappend out_y 0
  lappend in_x [lindex $end 0]
  lappend in_y [lindex $end 1]
  set path {}
  for {set city 0} {$city <= $last} {incr city} {
    lappend path $city
    set position($city) $city
  }
  set neighbour_count [expr {min(12, $last - 2)}]
  for {set city 1} {$city < $last} {incr city} {
    set x [lindex $out_x $city]
    set y [lindex $out_y $city]
    set distances {}
    for {set other 1} {$other < $last} {incr other} {
      if {$other != $city} {
        lappend distances [list $other [expr {abs([lindex $in_x $other] - $x) + abs([lindex $in_y $other] - $y)}]]
      }
    }
    set near($city) [lmap pair [lrange [lsort -integer -index 1 $distances] 0 $neighbour_count-1] { lindex $pair 0 }]
  }
}

# Hop from the exit of one flop to the entry of another, on the caller's path.
proc hop {from to} {
  upvar out_x out_x out_y out_y in_x in_x in_y in_y
  expr {abs([lindex $out_x $from] - [lindex $in_x $to]) + abs([lindex $out_y $from] - [lindex $in_y $to])}
}

# One sweep of 2-opt moves on the caller's path. Sums of the hops along the path and
# against it are renewed after each move, since a reversed stretch changes direction.
proc two_opt_sweep {} {
  upvar path path position position last last near near
  upvar out_x out_x out_y out_y in_x in_x in_y in_y
  set update_from 0
  set improved 0
  for {set city 1} {$city < $last} {incr city} {
    foreach other $near($city) {
      foreach shift {0 -1} {
        if {$update_from <= $last} {
          set forward(0) 0
          set backward(0) 0
          for {set index [expr {max(1, $update_from)}]} {$index <= $last} {incr index} {
            set here [lindex $path $index]
            set before [lindex $path $index-1]
            set forward($index) [expr {$forward([expr {$index - 1}]) + [hop $before $here]}]
            set backward($index) [expr {$backward([expr {$index - 1}]) + [hop $here $before]}]
          }
          set update_from [expr {$last + 1}]
        }
        set a [expr {min($position($city), $position($other)) + $shift}]
        set b [expr {max($position($city), $position($other)) + $shift}]
        if {$a < 0 || $b >= $last || $a + 1 >= $b} continue
        set old [expr {$forward([expr {$b + 1}]) - $forward($a)}]
        set new [expr {[hop [lindex $path $a] [lindex $path $b]] + $backward($b) - $backward([expr {$a + 1}])
          + [hop [lindex $path $a+1] [lindex $path $b+1]]}]
        if {$new >= $old} continue
        set path [lreplace $path $a+1 $b {*}[lreverse [lrange $path $a+1 $b]]]
        for {set index [expr {$a + 1}]} {$index <= $b} {incr index} {
          set position([lindex $path $index]) $index
        }
        set update_from [expr {$a + 1}]
        incr improved
      }
    }
  }
  return $improved
}

# One sweep of Or-opt moves on the caller's path: one to three flops are moved beside a
# near neighbour of either end, in either direction.
proc or_opt_sweep {} {
  upvar path path position position last last near near
  upvar out_x out_x out_y out_y in_x in_x in_y in_y
  set improved 0
  for {set length 1} {$length <= 3} {incr length} {
    for {set first 1} {$first + $length <= $last} {incr first} {
      set final [expr {$first + $length - 1}]
      set before [lindex $path $first-1]
      set head [lindex $path $first]
      set tail [lindex $path $final]
      set after [lindex $path $final+1]
      set saved [expr {[hop $before $head] + [hop $tail $after] - [hop $before $after]}]
      set turned 0
      for {set index $first} {$index < $final} {incr index} {
        set here [lindex $path $index]
        set next [lindex $path $index+1]
        set turned [expr {$turned + [hop $here $next] - [hop $next $here]}]
      }

      set best 0
      set best_place -1
      set best_turn 0
      foreach other [lsort -unique [concat $near($tail) $near($head)]] {
        foreach place [list [expr {$position($other) - 1}] $position($other)] {
          if {$place < 0 || $place >= $last || ($place >= $first - 1 && $place <= $final)} continue
          set left [lindex $path $place]
          set right [lindex $path $place+1]
          set base [expr {$saved + [hop $left $right]}]
          set gain [expr {$base - [hop $left $head] - [hop $tail $right]}]
          if {$gain > $best} {
            set best $gain
            set best_place $place
            set best_turn 0
          }
          set gain [expr {$base + $turned - [hop $left $tail] - [hop $head $right]}]
          if {$gain > $best} {
            set best $gain
            set best_place $place
            set best_turn 1
          }
        }
      }
      if {$best_place < 0} continue

      set segment [lrange $path $first $final]
      if {$best_turn} { set segment [lreverse $segment] }
      set path [lreplace $path $first $final]
      if {$best_place > $final} { incr best_place -$length }
      set path [linsert $path $best_place+1 {*}$segment]
      for {set index [expr {min($first, $best_place + 1)}]} {$index <= max($final, $best_place + $length)} {incr index} {
        set position([lindex $path $index]) $index
      }
      incr improved
    }
  }
  return $improved
}

# Alternate the two kinds of move until neither finds a gain, for at most $rounds rounds.
proc improve {order start end leave enter rounds moves} {
  if {[llength $order] < 5} { return $order }
  path_setup $order $start $end $leave $enter
  for {set round 0} {$round < $rounds} {incr round} {
    set improved 0
    foreach move $moves { incr improved [${move}_sweep] }
    if {!$improved} break
  }
  lmap city [lrange $path 1 end-1] { lindex $order $city-1 }
}

proc keep_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  if {![lindex $order $last 4]} { return $order }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $order $index 4]} break
  }
  if {$index < 0} { error "run of synchronizer first stages only" }
  set swap [lindex $order $index]
  lset order $index [lindex $order $last]
  lset order $last $swap
  return $order
}

proc centroid {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc run_order {points start end} {
  set order [nearest_order $points {*}$start]
  set order [improve $order $start $end 1 1 3 two_opt]
  improve $order $start $end 5 7 6 {two_opt or_opt}
}

# Every chain starts and ends on clk, like its ports. The ring_clk and tck runs are
# spliced into the clk run of their chain where it passes closest to them.
set chain_flops [dict create]
set sector 0
foreach index $chains points $sectors {
  set start [lrange [port_centre "scan_in\[$index\]"] 0 1]
  set finish [lrange [port_centre "scan_out\[$index\]"] 0 1]
  set order [run_order $points $start $finish]
  if {$sector == $mixed && $other_count} {
    lassign [centroid $other_flops] x y
    set splice 0
    set best_distance inf
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      set distance [expr {abs([lindex $order $position 5] - $x) + abs([lindex $order $position 6] - $y)}]
      if {$distance < $best_distance} {
        set splice $position
        set best_distance $distance
      }
    }
    set runs [list [keep_stage_inside [lrange $order 0 $splice]]]
    set here [lrange [lindex $order $splice] 5 6]
    set resume [lrange [lindex $order $splice+1] 7 8]
    set clocks [lsearch -all -inline -not -exact [lsort [dict keys $by_clock]] clk]
    foreach clock $clocks next [lrange $clocks 1 end] {
      set end [expr {$next eq "" ? $resume : [centroid [dict get $by_clock $next]]}]
      set run [keep_stage_inside [run_order [dict get $by_clock $clock] $here $end]]
      lappend runs $run
      set here [lrange [lindex $run end] 5 6]
    }
    lappend runs [lrange $order $splice+1 end]
    set order [concat {*}$runs]
  }
  dict set chain_flops $index [keep_stage_inside $order]
  incr sector
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]

# Placement repair buffers scan_en, so an SE pin can sit a few buffers below the port.
proc on_scan_enable {net} {
  while {$net ne "NULL"} {
    if {$net eq $::scan_enable} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc drive_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set chain_list [open $out/scan_chains.txt w]
puts $chain_list "chain order instance clock kind"
set latches 0
set scan_length 0

dict for {index order} $chain_flops {
  # scan input buffer at the port
  lassign [port_centre "scan_in\[$index\]"] pin_x pin_y bterm
  set input_net [$bterm getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $input_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net
  place_at $buffer [expr {$pin_x - 3 * $dbu}] $pin_y
  set x $pin_x
  set y $pin_y

  set previous ""
  set position 0
  foreach flop $order {
    lassign $flop inst flop_x flop_y clock first_stage qn_x qn_y si_x si_y
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      # Lockup latch, open while the launching clock is low.
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$position"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${index}_${position}_q"]
      [$latch findITerm Q] connect $net
      place_at $latch [expr {($x + $flop_x) / 2}] [expr {($y + $flop_y) / 2}]
      puts $chain_list "$index $position [string map {\\ {}} [$latch getName]] [lindex $previous 3] lockup"
      incr position
      incr latches
    }
    set scan_length [expr {$scan_length + abs($si_x - $x) + abs($si_y - $y)}]
    drive_pin [$inst findITerm SI] $net
    if {![on_scan_enable [[$inst findITerm SE] getNet]]} { error "[$inst getName] SE is not on scan_en" }
    set net [output_net $inst QN]
    puts $chain_list "$index $position [string map {\\ {}} [$inst getName]] $clock flop"
    incr position
    set previous $flop
    set x $qn_x
    set y $qn_y
  }

  # The tie or buffer that held scan_out low gives way to a gate on the last flop. The
  # output stays low outside shift, as in the RTL, since the gate takes scan_en too.
  lassign [port_centre "scan_out\[$index\]"] pin_x pin_y bterm
  set port_net [$bterm getNet]
  set old_driver [$port_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    set old_inst [$old_driver getInst]
    if {![regexp {^(TIE|BUF)} [[$old_inst getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$old_inst getName]"
    }
    odb::dbInst_destroy $old_inst
  }
  # A buffer drives the port, since an output port may not meet logic directly.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  place_at $gate [expr {$pin_x - 4 * $dbu}] $pin_y
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $port_net
  place_at $port_buffer [expr {$pin_x - 2 * $dbu}] $pin_y
  set scan_length [expr {$scan_length + abs($pin_x - $x) + abs($pin_y - $y)}]
  puts "scan_stitch: chain $index [llength $order] flops"
}
close $chain_list
# The clock tree stage orders the chains again and rewrites the list. The fault test of
# the chain check reads this stage's database, so it keeps this stage's list.
file copy -force $out/scan_chains.txt $out/scan_chains_stitched.txt

puts "scan_stitch: $latches lockup latches"

# WIRE SHARE
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set box [$net getTermBBox]
  if {$box ne "NULL"} { set total [expr {$total + [$box dx] + [$box dy]}] }
}
puts [format "scan_stitch: stitching %.0f um, %.2f%% of %.0f um placed half-perimeter" \
  [expr {$scan_length / double($dbu)}] [expr {100.0 * $scan_length / $total}] [expr {$total / double($dbu)}]]

# REPAIR
# The functional constraints hold scan_en and test mode constant, which hides their nets
# from repair. Both are freed here, so that their fanout is buffered with the new nets.
global_connect
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tap.test_mode_reg/QN]
estimate_parasitics -placement
repair_design
detailed_placement
source [file dirname [info script]]/mirror.tcl
mirror_cells
check_placement -verbose
write_db $out/3_3_scan.odb
