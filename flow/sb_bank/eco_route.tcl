# sb_bank detailed route of the timing ECO
# ECO_ROUTE = keep routes only the nets that the ECO unrouted; guides routes
# every signal net again from the ECO's guides. The make rule tries keep
# first and falls back to guides. In run r14 the route from the guides
# took the worst setup path from -11.0 ps at the route stage and +2.0 ps
# after the ECO's repair to -53.5 ps, on new wires of nets the ECO had not
# touched.

source flow/sb_bank/setup.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_route_incremental.tcl
read_db $build_dir/eco_global.odb

# Route signals and clocks on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "guides"} {
  route_eco_from_guides
} else {
  route_eco_keeping_wires
}
