# Routing layers and global-route capacity

# Metal2 carries most pin access, so it is derated most, which keeps the
# detailed router out of crowded Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
