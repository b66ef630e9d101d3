# the trunk and the corridor branches over the tiles keep to M6 and M7,
# the signal layers of lowest resistance
set_net_routing -layers M6-M7 [get_nets clk_trunk*]
