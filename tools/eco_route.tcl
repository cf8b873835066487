# Detailed routing of an ECO's nets, for the layout scripts: route_eco_nets NETS REPORT
# laypnr routes every net with wire above -top_routing_layer anew, so the top layer stays at the
# design's, and the ECO's nets are routed first and without timing, which keeps them to the layers of
# their global routes.

proc route_eco_nets {nets report} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -no_timing -first_nets $nets
}
