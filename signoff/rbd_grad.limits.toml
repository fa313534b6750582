# rbd_grad: the top level, with eight rnea_tile copies and five SRAM macros.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop; each tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9375              # a crossing or an asynchronous input settles within one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["load_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x64 = 6.0, fakeram7_128x64 = 6.0, fakeram_256x128 = 10.0 }

# Outline at RTL freeze: 537.84 x 264.60 um, four tiles and three 11.664 um
# channels wide, two tile rows and the spine high.
[[goal]]
figure = "die_area_um2"
max = 142312.5

# Throughput at LANES = 3, the size nearest the planned cell count at trial
# synthesis: one knot every 1,920 cycles, which the requirements accept at
# 3 lanes (960 at 6).
[[goal]]
figure = "bench_knot_cycles"
max = 1920

[[goal]]
figure = "bench_horizon_cycles"
max = 63360                        # 32 knots of 1,920 cycles, plus one knot interval of fill
