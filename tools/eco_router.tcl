# The layout tool's own options for the rehearsal's metal-only route: the
# rewired nets are held to met1-met3, and antenna faults are cured by metal
# bridges alone, since a repeater or a diode would add a cell.
proc hold_eco_layers { nets } {
  set_net_routing -layers met1-met3 $nets
}

set eco_route_args {-bridge_antennas}
