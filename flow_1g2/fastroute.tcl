# Global routing layers and derating

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Derate M6 less
# M6 is the one horizontal layer over the banks, and bank b of each east unit
# carries both parity buses of its row, 572 wires across 84 um. Its straps
# already take their tracks, and no cell pins or vias need room over a bank,
# but the full derating left those banks' corners one track over after
# repair whenever placement put a few port registers in the channel beside
# them. In the 1.2 GHz grade, whose repair and spare cells add more cells
# around the banks, the east edge of the north-east bank stayed one track over
# the adjusted capacity after repair at both 0.15 and 0.10, always with free
# tracks left on that edge, so M6 keeps only a twentieth in reserve.
set_global_routing_layer_adjustment M6 0.05
