# ECO 1's grafted logic, for synthesis (ps)
create_clock -name core_clk -period 937.5 [get_ports {core_clk hold_clk}]
create_clock -name ring_clk -period 10000 [get_ports status_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_case_analysis 0 [get_ports scan_en]
