set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views/model

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# LIBRARIES
# One corner a session, because write_timing_model takes its delays from every corner
# that is loaded, and the fast model would get the slow delays.
set process [dict get {slow SS fast FF} $corner]
set versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {R L} {
  foreach {group version} $versions {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$version
  }
}
# Timing repair may swap logic to SLVT.
foreach {group version} [dict remove $versions SEQ] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${process}_nldm_$version
}
# The fakeram views are typical only, so both corners read the same file.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_db $::env(VIEW_DB)

# PARASITICS
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  # A database from before extraction is timed on its global routes.
  puts "note: no SPEF given, parasitics are estimated from the global routes"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

# TEST-MODE CONSTRAINTS
# A session for shift, capture or BIST writes only that mode's SDC, with every mean clock
# arrival resolved, since the timing model covers the functional mode. The parasitics are
# read first, as in sign-off, so that the reference register is the one nearest the mean
# with the routed wires.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set ::clock_tree_built 1
  foreach sdc [list constraints/$::env(VIEW_MODE).sdc constraints/interface.sdc] { read_sdc $sdc }
  set sdc $views/pfc_top_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc
  set text [read_text $sdc]
  if {[regsub {\ncurrent_design pfc_top\n} $text "&set_units -time ps -capacitance fF\n" text] != 1} {
    error "$sdc has no current_design line"
  }
  write_text $sdc $text
  exit
}

# MODEL CONSTRAINTS
# The model is written from the functional constraints with set_driving_cell left out.
# write_timing_model sets port delays, port loads and derates aside by itself, but it
# keeps a driving cell and counts it into every arc, the clock port's too. Kept, the
# buffer added about 50 ps to every clock-to-output arc of the global-routed block and
# moved setup and hold by about 40 ps.
set removed {}
set sdc_files {}
foreach sdc $::env(FLOW_SDC) {
  set kept {}
  foreach line [split [read_text $sdc] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend removed $line
    } else {
      lappend kept $line
    }
  }
  set copy $views/model/${corner}_[file tail $sdc]
  write_text $copy [join $kept "\n"]
  lappend sdc_files $copy
}
if {![llength $removed]} {
  error "no set_driving_cell in $::env(FLOW_SDC), so the filter no longer matches the constraints"
}
puts "left out of the model constraints:"
foreach line $removed { puts "  $line" }

set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }

# TIMING MODEL
set model $views/pfc_top_$corner.lib
write_timing_model -library_name pfc_top_$corner -cell_name pfc_top $model

# The writer lists VDD and VSS as plain inputs. They become supply pins at the nominal
# voltage of the corner, as in the abstract.
set text [read_text $model]
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nominal voltage"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pin [string cat {pin\("} $supply {"\) \{[^{}]*\}}]
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} { error "$model has no pin $supply" }
}
regsub {\n(\s*)nom_voltage[^\n]*} $text "&\n\\1voltage_map(VDD, $voltage);\n\\1voltage_map(VSS, 0.0);" text
write_text $model $text

if {$corner eq "slow"} {
  # INTEGRATION CONSTRAINTS
  # The SDC that is handed on is written with every mean clock arrival resolved to its
  # register pin, and the drive goes back in as text, so that the session keeps the model
  # constraints for the port timing below. write_sdc states no units, so a set_units line
  # is added, on which a reader with other units warns.
  set sdc $views/pfc_top.sdc
  write_sdc -no_timestamp $sdc
  set text [read_text $sdc]
  set header "current_design pfc_top\nset_units -time ps -capacitance fF\n[join $removed \n]\n"
  if {[regsub {\ncurrent_design pfc_top\n} $text "\n$header" text] != 1} {
    error "$sdc has no current_design line"
  }
  write_text $sdc $text
}

# BLOCK PORT TIMING
# Reference figures for the read-back at the chip top, from the database with its SPEF at
# this corner. Outputs give their arrival and inputs the required time at the port, both
# from the clock edge at the clock port, without uncertainty. The model leaves the derates
# out, so the plain figures are taken without them too, and the derated ones show the OCV
# that the chip top must add.
proc port_times {label} {
  set lines {}
  foreach {port kind} {res0_valid output ring_out_valid output lkp0_valid input ring_in_valid input} {
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {$kind eq "output"} {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        if {![llength $ends]} { error "no $delay path through $edge of $port" }
        set times {}
        foreach end $ends {
          set points [get_property $end points]
          if {$kind eq "output"} {
            lappend times [get_property [lindex $points end] arrival]
          } elseif {$delay eq "max"} {
            lappend times [expr {[get_property [lindex $points 0] arrival] + [get_property $end slack]}]
          } else {
            lappend times [expr {[get_property [lindex $points 0] arrival] - [get_property $end slack]}]
          }
        }
        # The worst path sets the figure.
        set pick [expr {($kind eq "output") == ($delay eq "max") ? "max" : "min"}]
        lappend lines [format "%s %s %s %s %.2f" $label $port $delay $edge [tcl::mathfunc::$pick {*}$times]]
      }
    }
  }
  return $lines
}

set_clock_uncertainty 0 [all_clocks]
set reference [port_times derated]
unset_timing_derate
lappend reference {*}[port_times plain]
foreach clock [all_clocks] {
  lappend reference [format "period %s %.2f" [get_name $clock] [get_property $clock period]]
}
set die [[ord::get_db_block] getDieArea]
lappend reference [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
write_text $views/model/${corner}_ports.txt "[join $reference \n]\n"

if {$corner eq "slow"} {
  # ABSTRACT
  # The block routes M1 to M7 over its whole area, so every occupied layer is one
  # obstruction. The VDD and VSS pins are the M9 straps. The clock ports are marked as
  # clocks for the chip top, in this session only. The abstract comes last, because once
  # it was written the session timed the ports about 170 ps early, as if the parasitics
  # had gone.
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/pfc_top.lef
}
