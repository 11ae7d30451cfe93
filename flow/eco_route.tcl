set out $::env(OUT_DIR)

read_db $::env(ECO_IN)
set_routing_layers -signal M2-M7 -clock M5-M7

# DETAILED ROUTE
# Nets that kept their wires stay as routed, and the nets of the repair follow their guides.
detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -verbose 1
write_db $out/5_3_eco.odb
