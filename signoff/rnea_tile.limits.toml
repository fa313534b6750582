# rnea_tile: the RNEA tile, hardened once and placed eight times in rbd_grad.
# Its port budgets belong to the partition and are set in its own configuration.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 at 6 lanes

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% static drop; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline at RTL freeze (3 lanes): 123.552 x 77.760 um, the core at 58% of
# the synthesized cells. Timing is closed inside it.
[[goal]]
figure = "die_area_um2"
max = 9607.5
