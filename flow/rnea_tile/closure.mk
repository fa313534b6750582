# ORFS settings for rnea_tile from the clock tree on

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rnea_tile/clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rnea_tile/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L

# repair
# Hold keeps 6 ps at each corner, of which flat timing at the top takes
# 4 to 6 ps.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rnea_tile/route_setup.tcl
export SKIP_REPORT_METRICS = 1
