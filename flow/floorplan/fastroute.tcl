# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate Metal2 and Metal3 most, since pin access and the macro fingers crowd
# them, and leave the upper layers almost whole. Metal2 keeps 0.55 rather than
# 0.65, which left nine gcell edges over capacity in the die margin beside the
# record macros, the only way north at the west edge.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
