# Timing repair once the tree is built, with port budgets at its real arrival

set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(TILE_FLOW)/balance_gates.tcl

# The platform bars the HB delay cells with the other fractional drives.
# One of them mends a scan link that would take two or three buffers.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_clock_skew
