include = "signoff/rnea_tile.limits.toml"
design = "designs/rnea_tile.json"

# About 60,000 cells after the tree and repair, so the tools get twice their
# usual time.
patience = 2

# The layout is the routed database (stage "final"); -D stage=eco judges the
# one after the last repair.
[vars]
stage = "final"

# synth is the netlist before scan
[files]
synth = "build/rnea_tile/synth.v"
odb = "build/rnea_tile/$stage.odb"
gds = "build/rnea_tile/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rnea_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rnea_tile_shift.sdc"]

# The partition's own port budgets, derived in the functional constraints from
# the top floorplan: every tile port is registered inside, and the outside part
# of a path (spine register, route along the spine, skew) takes about 290 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The flow swaps every flop for its scan twin, stitches two chains by
# location and rewires the scan ports, which the RTL declares but leaves
# unread and tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; scan_en is 0 in functional use"

# activity from the tile testbench's sustained stream of runs
[power]
workload = "test=stream"

# The tag's kind is bits 1:0 and its preload item bits 7:4, and a beat
# carries seven 18-bit values in bits 125:0, so these bits have no use in
# the tile. The top drives them as part of the broadcast bus.
[[allow]]
what = "unread_input"
names = ["bcast_data[126]", "bcast_data[127]", "bcast_tag[2]", "bcast_tag[3]"]
reason = "bits that the broadcast format leaves unused: tag bits 3:2 and data bits 127:126"
