set out $::env(OUT_DIR)

read_db $::env(ECO_IN)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# NETS TO ROUTE
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco route: $unrouted nets without wires"

# DETAILED ROUTE
# Nets that kept their wires stay as routed, and the nets of the repair follow their guides.
if {$unrouted > 0} {
  detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -verbose 1
}
write_db $out/5_3_eco.odb
