read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checked 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc plain {name} { string map {\\ {}} $name }

# RULES
# Chains are balanced within ten flops. A hop is the Manhattan distance from the pin that
# drives a scan input to that input, through any buffers between them. Within each run of one clock, the hops may add up to
# at most 25% more than a nearest-neighbour tour of the same flops from the same first
# flop, which any order by placement meets and a shuffled one misses many times over.
# Stitching, all hops with those from and to the ports, is at most 3% of all signal and
# clock wire.
set chain_count 16
set balance_limit 10
set tour_factor 1.25
set wire_share_limit 3.0

# Drivers between chain elements may only buffer, so the chain keeps the polarity that
# its flops give it. The result is {kind object wire}, where wire adds up the hops from
# the start pin back to the driver, through any buffers on the way.
proc driver_of {iterm_or_net} {
  set net $iterm_or_net
  set here ""
  if {![string match *dbNet* $net]} {
    set net [$iterm_or_net getNet]
    set here [pin_xy $iterm_or_net]
  }
  set wire 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$here ne ""} { set wire [expr {$wire + [distance $here [pin_xy $bterm]]}] }
        return [list port $bterm $wire]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list open $net $wire] }
    if {$here ne ""} { set wire [expr {$wire + [distance $here [pin_xy $driver]]}] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set input [$inst findITerm A]
      set net [$input getNet]
      set here [pin_xy $input]
      continue
    }
    return [list pin $driver $wire]
  }
  return [list open NULL $wire]
}

# ROUTED LENGTHS
set routed_length [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists routed]} {
  set lengths_file [file join [file dirname $::env(DB)] wire_lengths.tsv]
  if {[catch {exec env DB=$::env(DB) WIRE_LENGTHS=$lengths_file openroad -python -no_init -exit \
      [file join [file dirname [info script]] wire_lengths.py] 2>@1} message]} {
    fail "routed lengths not read: $message"
  } else {
    set handle [open $lengths_file]
    while {[gets $handle line] >= 0} {
      lassign [split $line "\t"] name length
      dict set routed_length $name $length
    }
    close $handle
  }
}

# A hop on a routed database counts the routed length of each net that serves only the
# chain, and the pin-to-pin distance on a net that also carries functional loads.
proc routed_hop {iterm} {
  set net [$iterm getNet]
  set here [pin_xy $iterm]
  set wire 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
    set name [$net getName]
    if {$loads == 1 && [dict exists $::routed_length $name]} {
      set wire [expr {$wire + [dict get $::routed_length $name]}]
    } elseif {$driver ne "NULL"} {
      set wire [expr {$wire + [distance $here [pin_xy $driver]]}]
    } else {
      foreach bterm [$net getBTerms] { set wire [expr {$wire + [distance $here [pin_xy $bterm]]}] }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set net [$input getNet]
    set here [pin_xy $input]
  }
  return $wire
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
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
  return ""
}

proc pin_xy {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SCAN FLOPS
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}
if {![dict size $scan_flops]} { fail "the database holds no scan flop" }

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }

# TRACE
# Each chain is followed back from scan_out to scan_in. A chain is kept as a list of
# {instance kind clock} from scan_in onwards.
set chains [dict create]
set on_chain [dict create]
set stitch_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  # The port is driven through an AND with scan_en.
  set elements {}
  set load $out_port
  lassign [driver_of [$out_port getNet]] kind object
  if {$kind eq "pin" && [string match AND2* [[[$object getInst] getMaster] getName]]} {
    set gate [$object getInst]
    if {[lindex [driver_of [$gate findITerm B]] 1] ne [lindex [driver_of $scan_enable] 1]} {
      fail "scan_out\[$chain\] is not gated by scan_en"
    }
    set load [$gate findITerm A]
  } else {
    fail "scan_out\[$chain\] is not gated by scan_en"
  }
  set source [driver_of $load]
  while 1 {
    lassign $source kind object wire
    if {[dict size $routed_length]} { set wire [routed_hop $load] }
    set stitch_length [expr {$stitch_length + $wire}]
    if {$kind eq "port"} {
      if {$object ne $in_port} { fail "chain $chain starts at [$object getName]" }
      break
    }
    if {$kind eq "open"} {
      fail "chain $chain is open ahead of [plain [[$load getInst] getName]]"
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] && [[$object getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain $name]} {
        fail "[plain $name] is on chain [dict get $on_chain $name] and chain $chain"
        break
      }
      dict set on_chain $name $chain
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock eq ""} { fail "[plain $name] has no clock from a port" }
      lappend elements [list $inst flop $clock]
      if {[lindex [driver_of [$inst findITerm SE]] 1] ne [lindex [driver_of $scan_enable] 1]} {
        fail "[plain $name] takes SE from elsewhere than scan_en"
      }
      set load [$inst findITerm SI]
    } elseif {[string match DLL* $master]} {
      lappend elements [list $inst lockup [clock_port [$inst findITerm CLK]]]
      set load [$inst findITerm D]
    } else {
      fail "chain $chain passes [plain $name] ($master), which is neither a scan flop, a lockup latch nor a buffer"
      break
    }
    set source [driver_of $load]
  }
  dict set chains $chain [lreverse $elements]
  incr checked
}

# BALANCE AND COVER
set lengths {}
dict for {chain elements} $chains {
  lappend lengths [llength [lsearch -all -index 1 $elements flop]]
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chains: [llength $lengths], $shortest to $longest flops"
  if {$longest - $shortest > $balance_limit} {
    fail "chains hold $shortest to $longest flops, more than $balance_limit apart"
  }
}
set missing 0
dict for {name inst} $scan_flops {
  if {![dict exists $on_chain $name]} {
    if {$missing < 5} { fail "scan flop [plain $name] is on no chain" }
    incr missing
  }
}
if {$missing >= 5} { fail "$missing scan flops in all are on no chain" }
puts "scan flops: [dict size $scan_flops], [dict size $on_chain] on chains"

# CLOCKS
# A lockup latch stands at every change of clock, open on the launching clock, and
# nowhere else. A chain starts and ends on clk, which times its ports, every other clock
# forms one run in it, and no run ends on a synchronizer first stage.
set latch_count 0
dict for {chain elements} $chains {
  set previous ""
  set pending ""
  set seen {}
  foreach element $elements {
    lassign $element inst kind clock
    if {$kind eq "lockup"} {
      incr latch_count
      if {$previous eq "" || $pending ne ""} {
        fail "chain $chain has a lockup latch [plain [$inst getName]] with no flop ahead of it"
      }
      set pending $element
      continue
    }
    if {$previous ne ""} {
      set previous_clock [lindex $previous 2]
      if {$previous_clock ne $clock} {
        if {$pending eq ""} {
          fail "chain $chain passes from $previous_clock to $clock at [plain [$inst getName]] with no lockup latch"
        } elseif {[lindex $pending 2] ne $previous_clock} {
          fail "chain $chain lockup latch [plain [[lindex $pending 0] getName]] is clocked by [lindex $pending 2], not $previous_clock"
        }
        if {[regexp {\.meta(\\\[\d+\\\])?_reg$} [[lindex $previous 0] getName]]} {
          fail "chain $chain leaves $previous_clock on synchronizer first stage [plain [[lindex $previous 0] getName]]"
        }
      } elseif {$pending ne ""} {
        fail "chain $chain has lockup latch [plain [[lindex $pending 0] getName]] inside one clock"
      }
    }
    if {$previous eq "" && $clock ne "clk"} {
      fail "chain $chain starts on $clock at [plain [$inst getName]]"
    }
    if {$clock ni $seen} {
      lappend seen $clock
    } elseif {$clock ne "clk" && [lindex $previous 2] ne $clock} {
      fail "chain $chain returns to $clock at [plain [$inst getName]]"
    }
    set previous $element
    set pending ""
  }
  if {$previous ne "" && [regexp {\.meta(\\\[\d+\\\])?_reg$} [[lindex $previous 0] getName]]} {
    fail "chain $chain ends on synchronizer first stage [plain [[lindex $previous 0] getName]]"
  }
  if {$previous ne "" && [lindex $previous 2] ne "clk"} {
    fail "chain $chain ends on [lindex $previous 2] at [plain [[lindex $previous 0] getName]]"
  }
}
puts "lockup latches: $latch_count"

# ORDER
# Compared run by run, from each QN pin to the next SI pin.
proc tour_length {flops} {
  set here [lindex $flops 0 0]
  set left [lrange $flops 1 end]
  set length 0
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set step [distance $here [lindex $flop 1]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set length [expr {$length + $best_distance}]
    set here [lindex $left $best 0]
    set left [lreplace $left $best $best]
  }
  return $length
}

set worst_ratio 0
dict for {chain elements} $chains {
  set runs {}
  set run {}
  set run_clock ""
  foreach element $elements {
    lassign $element inst kind clock
    if {$kind ne "flop"} continue
    if {$clock ne $run_clock && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_clock $clock
    lappend run [list [pin_xy [$inst findITerm QN]] [pin_xy [$inst findITerm SI]]]
  }
  if {[llength $run]} { lappend runs $run }
  foreach run $runs {
    if {[llength $run] < 3} continue
    set length 0
    for {set index 1} {$index < [llength $run]} {incr index} {
      set length [expr {$length + [distance [lindex $run $index-1 0] [lindex $run $index 1]]}]
    }
    set reference [tour_length $run]
    set ratio [expr {$reference > 0 ? double($length) / $reference : 1.0}]
    if {$ratio > $worst_ratio} { set worst_ratio $ratio }
    if {$ratio > $tour_factor} {
      fail [format "chain %d runs %.0f um through %d flops, %.2f times the nearest-neighbour tour" \
        $chain [expr {$length / double($dbu)}] [llength $run] $ratio]
    }
  }
}
puts [format "order: worst run %.2f times its nearest-neighbour tour" $worst_ratio]

# CHAIN LIST
# The list must name the same elements, in the same order, with the same clocks.
if {[info exists ::env(CHAINS)]} {
  if {[catch {open $::env(CHAINS)} handle]} {
    fail "cannot read chain list $::env(CHAINS)"
  } else {
    set listed [dict create]
    set line_number 0
    while {[gets $handle line] >= 0} {
      incr line_number
      if {$line_number == 1 && $line eq "chain order instance clock kind"} continue
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]] || ![string is integer -strict [lindex $line 1]]} {
        fail "chain list line $line_number is not understood: $line"
        continue
      }
      lassign $line chain order name clock kind
      dict lappend listed $chain [list $order $name $clock $kind]
    }
    close $handle
    dict for {chain elements} $chains {
      set expected {}
      set order 0
      foreach element $elements {
        lassign $element inst kind clock
        lappend expected [list $order [plain [$inst getName]] $clock $kind]
        incr order
      }
      set given [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
      if {$given ne $expected} {
        set index 0
        foreach want $expected have $given {
          if {$want ne $have} break
          incr index
        }
        fail "chain list differs from chain $chain at order $index: listed {[lindex $given $index]}, stitched {[lindex $expected $index]}"
      }
    }
    foreach chain [dict keys $listed] {
      if {![dict exists $chains $chain]} { fail "chain list names chain $chain, which is not stitched" }
    }
  }
} else {
  fail "CHAINS names no chain list"
}

# WIRE SHARE
# On a routed database the wire is measured, on a placed one each net counts its
# half-perimeter, which is shorter than its route and so makes the share larger.
set total 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[dict exists $routed_length [$net getName]]} {
    set total [expr {$total + [dict get $routed_length [$net getName]]}]
    incr routed
  } else {
    set box [$net getTermBBox]
    if {$box ne "NULL"} { set total [expr {$total + [$box dx] + [$box dy]}] }
  }
}
set basis [expr {$routed ? "routed wire" : "placed half-perimeter"}]
if {$routed} { puts "note: wire share against routed wire on $routed nets" } else { puts "note: placed database, so the share is taken against half-perimeter wirelength" }
if {$total <= 0} {
  fail "no wire to compare the stitching with"
} else {
  set share [expr {100.0 * $stitch_length / $total}]
  puts [format "stitching: %.0f um, %.2f%% of %.0f um of %s" \
    [expr {$stitch_length / double($dbu)}] $share [expr {$total / double($dbu)}] $basis]
  if {$share > $wire_share_limit} {
    fail [format "stitching is %.2f%% of the wire, over %.1f%%" $share $wire_share_limit]
  }
}

puts "checked $checked chains, $failures failures"
if {$failures} { exit 1 }
