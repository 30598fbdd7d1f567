# M2 and M3 carry the cell pins and most of the wiring while M4 to M7 stay
# under a fifth full, so the lower layers keep more of their tracks free
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20
