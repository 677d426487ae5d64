# Routing layers of a level, for the scratch database of a metal-only
# change: ECO_SIGNAL_LAYERS and ECO_CLOCK_LAYERS as the level's flow sets
# them, and its global-route adjustment.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25
