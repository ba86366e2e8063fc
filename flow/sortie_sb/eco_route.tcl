# sortie_sb detailed route of an ECO
# ECO_ROUTE = keep routes only the nets that the ECO unrouted; guides routes
# every signal net again from the ECO's guides. The make rule tries keep
# first and falls back to guides. ECO_STAGE names the ECO, whose globally
# routed database is ECO_STAGE_global.odb: eco for the timing ECO, eco_hold
# for the hold ECO on its extracted wires.

source flow/sortie_sb/setup.tcl
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
source flow/lib/eco_route.tcl
source flow/lib/eco_route_incremental.tcl
read_db $build_dir/${eco_stage}_global.odb

# Route signals on M2 to M7, clock trunks on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "guides"} {
  route_eco_from_guides
} else {
  route_eco_keeping_wires
}
