# ORFS settings for rnea_tile from the clock tree on

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rnea_tile/clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rnea_tile/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clusters of at most 16 sinks within 20 um keep the leaf slew under the
# specification's 60 ps at TT: 50 um clusters reached 62.7 ps, and 30 um
# ones 64.2 ps at the far flops of one routed leaf.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L

# repair
# Setup keeps 30 ps after the tree and at global route, because the routed
# tile came out 20 ps worse than its global route (+5.0 to -15.5 ps), and a
# last repair on the routed tile should have little left to do. Hold keeps
# 10 ps at each corner: flat timing at the top takes 4 to 6 ps of it, and
# a 6 ps margin left +1.9 ps at FF in sign-off.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rnea_tile/route_setup.tcl
export SKIP_REPORT_METRICS = 1
