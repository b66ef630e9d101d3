# the stock reserve of a quarter, less on M5 and M6. With a quarter their
# only overflows lay in front of the particle buffers' pins at the mouth of
# the centre channel (M5) and at the west edge of the bank pairs (M6), where
# the supply straps leave two to thirteen tracks to a gcell edge and a quarter
# of those is a whole track. At 0.15 on M6 the wires that cross a bank pair
# still overflowed its west edge by one track in some placements, so M6 keeps
# the reserve of M5.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
