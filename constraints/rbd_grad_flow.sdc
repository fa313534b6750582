# rbd_grad, the flow's repair constraints (ps, fF)
source [file join [file dirname [info script]] rbd_grad_func.sdc]

# Scan controls are left free for the flow, so that repair also sees the
# shift paths (QN to SI, scan_en to SE and to the clock-gate test enables)
# at the functional period. Sign-off sets them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en gets the shift mode's early budget, so that hold repair sees its
# paths to the SE pins and clock-gate test enables, and a late budget that
# those paths meet at the functional period. Its budget counts from core_clk.
# The ring domain's few SE pins would then see the core and ring periods
# side by side, which the shift mode never has (both clocks run at 10 ns
# there), so repair leaves them out.
set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# The memories have a typical view only, and their inputs need about 50 ps
# of hold at every corner beyond what the derate gives. Repair keeps that
# margin at their clock pins.
set_clock_uncertainty -hold 60 [get_pins -hierarchical */u_macro/clk]
