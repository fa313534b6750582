# Clock wires on M5, and the lower metals kept for pin access

# The platform's estimate for clock nets is 51 ohm/um, and the tree's trunk
# is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# With the stock adjustment of 0.25 on every layer, M2 to M4 carried 94% of
# the wire and the detailed router spent two hours on M2 spacing there,
# while M5 and M6 stayed under 7% full. Global routing now leaves more of M2
# and M3 to the cells' pins and sends longer nets up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.1
