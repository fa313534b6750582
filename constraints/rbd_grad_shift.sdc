# rbd_grad, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]

# mode
# The tester holds test mode, which opens every clock gate. scan_en stays a
# timed input, so that the switch between shift and capture is timed too.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# scan enable, to both domains
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# Each domain's budget counts from its own registers' clock. Into the other
# domain the clocks are asynchronous, so the budget keeps its setup bound of
# the shift period and has no hold relation. Timed for hold, the ring budget,
# which counts from an arrival about 250 ps earlier, reached the core
# registers' SE pins as a 245 ps miss.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# ports of the core domain, chains 0 to 17 among them
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [concat {load_valid load_data[*] drain_ready} [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_outputs [get_ports [concat {load_ready drain_valid drain_data[*]} [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports of the ring domain, chain 18 among them
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[18]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[18]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# Both resets are asserted asynchronously at the pins and reach only their
# own two-flop synchronizers, which must see them within one core period.
# The bound counts from the clock edge of each reset's own domain.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers release the resets, so the pins need no hold bound.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
# No chain mixes the clocks, so shift paths never cross. The functional
# crossings keep their bound of one core period. The bounds start at
# registers, so scan_en keeps its budget into both domains.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
# Status and the acknowledge cross back the same way.
set_max_delay 937.5 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
# The same for the way back.
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
