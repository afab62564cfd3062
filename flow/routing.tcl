set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the cells' pin access, so global routing leaves
# part of their tracks to the detailed router. Metal3 and Metal5 are the only
# ways out of the SRAM pin channels.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
