# rnea_tile, the flow's repair constraints (times in ps, capacitance in fF)
source [file join [file dirname [info script]] rnea_tile_func.sdc]

# Scan controls are left free for the flow, so that repair also sees the
# shift paths (QN to SI, scan_en to SE and to the clock-gate test enables)
# at the functional period. Sign-off sets them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The specification allows 320 ps of signal slew at every corner. Repair
# aims 50 ps below it: at a 300 ps aim, 5 pins of the force file's entries
# (a chain link's SI pin among them) came out at 321 to 354 ps after
# extraction, up to 18% over their estimate.
set_max_transition 270 [current_design]

# A force-file select net of 22 pins still came out at 330 ps at FF after
# extraction with that aim, so repair also splits nets of more than 16 sinks.
set_max_fanout 16 [current_design]
