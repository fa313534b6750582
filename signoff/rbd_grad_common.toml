# The top's own settings, shared by the released top (signoff/rbd_grad.toml)
# and the top with ECO 1 (signoff/rbd_grad_eco1.toml): modes, macros, port
# budgets, inserted scan and clock crossings. The including file sets
# tile_views and tile_stage in [vars].

# The top holds eight tiles as RTL in its benches and their layouts in its
# decks, so the tools get three times their usual time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rbd_grad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbd_grad_shift.sdc"]

# SRAM macros: the kit's views, and our own behavioural models (the kit's
# models OR a write into the old word, and fakeram7_128x64 ships an empty stub)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the hardened tile, placed eight times
[[macro]]
name = "rnea_tile"
lef = "$tile_views/rnea_tile.lef"
gds = "build/rnea_tile/$tile_stage.gds"
lib = { slow = "$tile_views/rnea_tile_SS.lib", typical = "$tile_views/rnea_tile_TT.lib", fast = "$tile_views/rnea_tile_FF.lib" }

# Scan port budgets in functional use, where scan_en is 0 and nothing
# samples them. Chain 18 is the ring registers' chain and keeps the ring
# budget. Chains 0 to 15 run to the tiles, up to 600 um from the south
# edge, so chains 0 to 17 get 100 ps outside the block.
[[timing.port]]
name = ["scan_in[18]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The flow swaps every flop for its scan twin and stitches the top's three
# chains (16 to 18) by location. The RTL wires the tiles' chains to ports 0
# to 15 and ties scan_out[16] to scan_out[18] low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; scan_en is 0 in functional use"

# clock crossings
# Each reset pin is asserted asynchronously and released through the
# two-flop synchronizer of its own domain. In test mode the pins are cut off
# from those flops, so the shift mode has no such crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset"]
modes = ["func"]
reason = "core reset synchronizer, asserted asynchronously and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.reset"]
modes = ["func"]
reason = "ring reset synchronizer, asserted asynchronously and released on ring_clk"

# Each domain's synchronized reset also clears the request and acknowledge
# on the other side, through a two-flop synchronizer there.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_pipe[2]", "u_ring_reset_sync.reset"]
to = ["u_core_reset_seen.first_stage", "u_ring_reset_seen.first_stage"]
reason = "cross-clears of the configuration and status crossings by the other domain's reset"

# request and acknowledge of the configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge levels of the two handshakes, each held until the other side answers"

# The hold registers have no reset and load only while their crossing is
# idle, so their words are stable whenever the far side reads them after
# the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.request_config"]
reason = "configuration copy, read by the core only while the synchronized start request is up"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.hold"]
to = ["u_status_crossing.status_out"]
reason = "status word, loaded into the ring side through a clock gate opened by the synchronized request"
