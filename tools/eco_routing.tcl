# Routing layers of the ECO's nets with laypnr's own command, sourced by
# flow/final_eco.tcl: the detailed router keeps them to eco_wire_layers,
# apart from the ways into pins.
set_net_routing -layers $eco_wire_layers [lmap net $eco_nets { get_nets [$net getName] }]
