# clock nets route on M5 and above, signals on M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
