set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries most pin access and the SRAM pin escapes, so the global
# router keeps a third of it free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
