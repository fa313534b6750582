# Parasitics of the clock wires and of the supply layers, and a slew limit
# for repair

source $::env(FLOW_TOP)/clock_rc.tcl

# Clock nets stay on M5 to M7, where the trunk's double width is, so that
# the tree's estimates hold after routing. The tiles' clock pins are on M5,
# and the tiles block M6 over them, so M5 must stay open to the clock.
set_routing_layers -clock M5-M7

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A tile's input pin has no slew limit in its Liberty, so repair left the
# scan nets from the south edge to the far tiles unbuffered (2.2 ns of slew
# over 500 um). The cells' own limit now holds at every load.
set_max_transition 320 [current_design]

# scan_en's late budget goes to 0 from here on. Its paths to the clock
# gates' test enables missed setup by up to 100 ps at the functional period
# after the tree, a period that shift never runs at (10 ns), and repair spent
# its effort there. The early budget, which hold repair needs, stays at 0.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]

