# Global routing layers and derating

# Keep a quarter of M2 to M5
# Global routing does not see the access to cell pins on M2 and M3, the
# banks' pins on M4 and the vias down to them from M5, nor the via landings
# and line ends of each turn between layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25

# Keep a tenth of M6 and M7
# No cell, macro or block pin lies on M6 or M7, and global routing already
# counts the grid's straps. Their wires are the long ones, the parity buses
# running east over the banks on M6 among them, with few turns, so only the
# via landings of those turns need room. A region adjustment over the banks
# cannot serve instead, since it only takes further tracks away.
set_global_routing_layer_adjustment M6-M7 0.10
