# The top with ECO 1 (port wait counters, release 1.1): the released top's
# routed database after its last repair, changed by the scripted functional
# ECO (flow/rbd_grad_eco1/). The RTL and bench are the released ones with
# eco/eco1.patch applied in build/eco1/ (make eco1-source).
include = ["signoff/rbd_grad.limits.toml", "signoff/rbd_grad_bumps.toml", "signoff/rbd_grad_common.toml"]
name = "rbd_grad_eco1"
design = "eco/design.json"

[vars]
tile_views = "build/rnea_tile/views_signoff"
tile_stage = "final"

# synth is the patched RTL through the top's synthesis script, before scan;
# odb and gds are the ECO's routed top with the tile's layout merged in
[files]
synth = "build/eco1/synth.v"
odb = "build/rbd_grad_eco1/eco1_clean.odb"
gds = "build/rbd_grad_eco1/eco1_clean.gds"

# The ECO starts from the released top after its last repair and keeps its
# ports, pins, pin order, outline and placement: new cells go into free
# sites, and existing cells may only change size.
[frozen]
start = "build/rbd_grad/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 2500

# 1% over release 1.0.1's 140.384 mW on the workload
[[goal]]
figure = "power_mw"
max = 141.78
