# Two scan chains of the tile, stitched by clock group and location after
# global placement

source $::env(FLOW_COMMON)/scan.tcl

set chains [scan_order_by_clock [scan_flops] 2]
foreach index {0 1} flops $chains {
    scan_stitch "scan_in\[$index\]" "scan_out\[$index\]" $flops
}
scan_write_chains $::env(SCAN_CHAINS) rnea_tile $chains

global_connect
