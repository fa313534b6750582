include = ["signoff/rbd_grad.limits.toml", "signoff/rbd_grad_bumps.toml", "signoff/rbd_grad_common.toml"]
design = "design.json"

# The tile's sign-off views, which keep scan_en live so that the shift mode
# times it into the tiles; CI points this at views of its placed tile. The
# layout is the routed top after its last repair (stage "eco") with the
# routed tile merged (tile_stage "final"); -D stage=final judges the top as
# first routed.
[vars]
tile_views = "build/rnea_tile/views_signoff"
stage = "eco"
tile_stage = "final"

# synth is the netlist before scan; odb and gds are the routed top with the
# tile's layout merged in
[files]
synth = "build/rbd_grad/synth.v"
odb = "build/rbd_grad/$stage.odb"
gds = "build/rbd_grad/$stage.gds"

