rnea_tile, third back end: 3 lanes, chains by clock group, routed with timing met
=================================================================================

The tile was re-sized to 3 lanes (``rnea_tile_lanes.rst``) and built from
synthesis to GDS at commit ``dd35b2d`` with 8 threads (``make tile-views``).
The changes against back end 2 answer its misses.

=====================================  ===============  ===============
figure                                 back end 2       back end 3
=====================================  ===============  ===============
lanes, synthesized cells               6, 53,324        3, 39,514
tile outline (um)                      142.992 x 90.18  123.552 x 77.76
hold buffers at the tree               4,460            153
hold buffers at global route           113              4
utilization after route                68.6%            65%
global-route overflow                  0                0
detailed route, passes, time           6, 2 h 24 min    2 h 28 min, 0 markers
setup at SS after route (ps)           -15.5            +12.3
hold at FF after route (ps)            +1.9             +1.9
clock latency at SS (flow report)      n/a              189.0 to 247.5 ps
cells after route                      57,007           38,830
SLVT share                             0.6%             1.1%
=====================================  ===============  ===============

Scan chains. Flops are grouped by the net on their clock pin, the groups are
visited in snake order and each is walked in the same order, so neighbours
in a chain share a clock gate (``scan_order_by_clock`` in
``flow/common/scan.tcl``)::

   [INFO FLW-0937] scan: 113 clock groups in 2 chains of 2911, 2957 flops

The tree stage then inserted 153 hold buffers in place of 4,460, and the
tile ended at 65% of its core instead of 68.6%. This build broke the chains
at the group edge nearest an even split, so they differ by 46 flops, which
the floorplan check's limit of one flop fails (CI). The committed flow now
splits them evenly (2,934 and 2,934 on this placement); the next build of
the tile takes that change from global placement on.

Timing margin. Repair kept 30 ps of setup after the tree and at global route
(+22.7 ps left at global route), because back end 2 lost 20 ps from global
route to extraction. The routed tile met setup by 12.3 ps, so the last
repair found nothing to do::

   [INFO FLW-0940] eco: setup 12.25 ps and hold 1.89 ps already met, the database is kept as it is

The ECO's router therefore did not run in this back end. Its fault of back
end 2 (the router re-routed the whole tile) is not found and stays open.

Clock. Sink clusters of at most 16 within 30 um, LVT ICGx2 gates in place
of ICGx1, and the gated branches balanced by delay cells (10 cells)::

   balance: 112 gated branches, flops from 229.9 to 263.3 ps before
   balance: 10 delay cells, flops from 234.1 to 266.8 ps after

Slew. The flow's constraints now carry a 300 ps slew limit, so every repair
sees it.

Views. The abstract's obstructions are the whole outline on the implant
layers and M1 to M6, so views of the globally routed tile and of the routed
tile are the same LEF. The Liberty views are written without the tile's OCV
derates (``scripts/liberty_check.py`` found views written with them 40 to
100 ps off the extracted tile on the previous tile); the check was not yet
run on these views.

Not run or not finished at the time of this record: the whole sign-off of
this database, the own checks, and the Liberty check on the new views.
