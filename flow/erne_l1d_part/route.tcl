# global routing capacity
# The stock adjustment keeps 25% of every layer free for the detailed router. The
# pin edge and the macro channels then overflow in a few tiles while the layers
# are a third used, so the adjustment is 18%, as the router suggests.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
