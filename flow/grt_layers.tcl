# ============================================================================
# grt_layers.tcl : global route capacity for the routing stage
# ============================================================================

# Placement keeps the tighter adjustments of the floorplan. At routing these
# left gcell edges over capacity at the mouth of the channel east of the sort
# memory, through which the centre band reaches the north bank ports, so the
# router is given most of the tracks on every layer.
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.00

# Clock nets keep off Metal2, where the crowded rows of the thread and bank
# port areas made their routed wires longer than the tree builder planned.
set_routing_layers -clock Metal3-Metal5

# Wire estimates of the repairs
source $::env(ESTIMATE_TCL)
