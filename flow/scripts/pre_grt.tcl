# The platform takes a quarter of every layer's tracks off for pin access.
# The top's pins are few for its area, and M6 and M7 over the partitions
# carry only top wires, so less is taken there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
