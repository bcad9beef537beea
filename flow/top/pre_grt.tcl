# Top global-route layers
# The tree is built against M5's resistance. Left to the global router, clock
# nets run on M2 and M3 at 36 to 46 ohm/um, and hold at global route was
# 150 ps worse than after the tree.
set_routing_layers -signal M2-M7 -clock M5-M7
