# metal2 keeps some room for pin access, the channels between the SRAM rows need the rest
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
