name,figure,value
rbd_grad,bench_horizon_cycles,61758
rbd_grad,bench_knot_cycles,1920
rbd_grad,cell_area_um2,4639.31
rbd_grad,core_area_um2,135454
rbd_grad,die_area_um2,142312
rbd_grad,excepted_endpoints,5675
rbd_grad,exceptions,17
rbd_grad,hold_slack_ns,0.006478
rbd_grad,max_delays_ns,0.9375
rbd_grad,period_ns,0.9375
rbd_grad,power_mw,140.384
rbd_grad,setup_slack_ns,0.014764
rbd_grad,synth_cells,23758
rbd_grad,timed_endpoints,29121
rbd_grad,wire_length_um,322708
rbd_grad_eco1,bench_horizon_cycles,61758
rbd_grad_eco1,bench_knot_cycles,1920
rbd_grad_eco1,cell_area_um2,4733.28
rbd_grad_eco1,core_area_um2,135454
rbd_grad_eco1,die_area_um2,142312
rbd_grad_eco1,excepted_endpoints,5937
rbd_grad_eco1,exceptions,17
rbd_grad_eco1,hold_slack_ns,0.00056
rbd_grad_eco1,max_delays_ns,0.9375
rbd_grad_eco1,period_ns,0.9375
rbd_grad_eco1,power_mw,140.404
rbd_grad_eco1,setup_slack_ns,0.010664
rbd_grad_eco1,synth_cells,24263
rbd_grad_eco1,timed_endpoints,29791
rbd_grad_eco1,wire_length_um,330903
rnea_tile,cell_area_um2,5802.69
rnea_tile,core_area_um2,8756.4
rnea_tile,die_area_um2,9607.4
rnea_tile,excepted_endpoints,0
rnea_tile,exceptions,3
rnea_tile,hold_slack_ns,0.007979
rnea_tile,period_ns,0.9375
rnea_tile,power_mw,10.541
rnea_tile,setup_slack_ns,0.028195
rnea_tile,synth_cells,39514
rnea_tile,timed_endpoints,29362
rnea_tile,wire_length_um,230210
