# Clock wire parasitics for estimates
#
# Global routing keeps the clock on M5 to M7 (route_setup.tcl), and the trunk
# and H-tree are twice the minimum width on M6 and M7. Their resistance is
# then about 6 ohm/um, a third of M5's at minimum width, which the estimates
# used before and which put the tile pins about 120 ps later than extraction
# did.
# The local trees are short, so their minimum-width wires on the same layers
# add little error.
set_wire_rc -clock -resistance 0.0061 -capacitance 0.17
