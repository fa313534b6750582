rbd_grad, second back end: routed top, clock insertion measured
================================================================

The first back end of the top stopped in detailed routing when its session
ended (``rbd_grad_backend_1.rst``). This run takes its globally routed
database, built on early tile views from the tile's first global route,
through detailed routing, then merges the routed tile of
``rnea_tile_backend_2.rst`` and repairs the top once more against that
tile's final views (``make top-eco ECO_TILE_VIEWS=build/rnea_tile/views``).
6 threads.

Detailed route
--------------

The first attempt ran the stored database unchanged. Its passes fell
quickly from 8,427 markers to 33, and then stayed there::

   Start 0th optimization iteration.   Number of violations = 8427.
   Start 1st optimization iteration.   Number of violations = 978.
   Start 3rd optimization iteration.   Number of violations = 48.
   Start 8th guides tiles iteration.   Number of violations = 27.

   Viol/Layer          M5
   Rect Only           27

Every one of the 27 lies on a net of the clock trunk or the H-tree
(``clock_west_clock``, ``clock_column1_clock``, ``core_clk`` and two nets of
the repair buffers on the trunk). M5 only takes rectangles, and the trunk's
rule gives its wires double width on M5 to M7, so each bend and via on M5
was a marker that the router cannot remove. It would have spent the
remaining 55 of its 64 passes on them, so the run was stopped after 75
minutes.

The route stage now sets the trunk rule's M5 width back to the layer's
minimum before routing, and keeps double width on M6 and M7 and double
spacing on all three (``flow/rbd_grad/detail_route_setup.tcl``). It also
limits the router to 20 passes. The second attempt started again from the
same globally routed database.

With the trunk at minimum width on M5, the router finished with no marker
after six passes, in 1 h 51 min on 6 threads (peak 16.5 GB)::

   Start 0th optimization iteration.   Number of violations = 8350.   36:16
   Start 1st optimization iteration.   Number of violations = 890.    43:35
   Start 2nd optimization iteration.   Number of violations = 402.    16:38
   Start 3rd optimization iteration.   Number of violations = 11.      7:08
   Start 4th guides tiles iteration.   Number of violations = 3.       0:18
   Start 5th guides tiles iteration.   Number of violations = 0.       1:25

The wire is 99,171 um on M2, 91,288 on M3, 56,263 on M4, 32,375 on M5,
51,448 on M6 and 343 on M7.

The tile's last repair did not finish (``rnea_tile_backend_2.rst``), so the
top's final stage merged the tile's final GDS (``TILE_LAST=final``), and the
top's own last repair against the routed tile views was not run. The whole
sign-off of the top judges the final database.

The routed tile's abstract differs from the early one only in its
obstructions, which now start 0.3 um lower above the south edge (y = 1.831
in place of 2.137 um in the tile). The pins are the same.

Final database
--------------

``make top-final TILE_LAST=final`` merged the tile's GDS and timed the top
with the flow's constraints and the early tile views::

   func  slow  setup worst slack    304.8 ps
   func  fast  hold  worst slack      2.2 ps
   func setup tns -201.0 ps, hold tns 0.0 ps
   shift slow  hold  worst slack   -470.1 ps
   shift fast  hold  worst slack   -318.8 ps
   cells 31721: LVT 25.9%, RVT 63.5%, SLVT 10.6%

The worst setup slack printed per corner (+304.8 ps) and the TNS (-201.0 ps)
disagree. The report's worst-slack query reads one path group, and which
group holds the failing paths was not looked at in this run, nor were the
shift-mode hold misses (52.6 ns in all) broken down. The whole sign-off
below times both modes on its own.

Clock tree, extracted
---------------------

``make checks`` (``scripts/clock_tree_check.tcl``) read both levels'
signed-off netlists and SPEF, each tile copy by its path, without derates:

=========  ===============  ===============  ==========
corner     spine flops      tile flops       skew (ps)
=========  ===============  ===============  ==========
SS         420.8 to 702.5   564.5 to 637.6   281.7
TT         n/a              n/a              226.2
FF         n/a              n/a              195.9
=========  ===============  ===============  ==========

The latest flop is a spine register in the feeder
(``u_feeder/bcast_data[44]``, 702.5 ps at SS); insertion passes at TT
(557.5 ps) and FF (477.0 ps). Inside each tile the spread stays 36.2 ps. So
the tile pins see the clock at about 310 to 350 ps at SS, and the spine's
registers, behind a tap, a gate and up to seven levels of local tree, at 420
to 700 ps.

This settles the question left open in back end 1. The figures read there in
fresh sessions (tile pins at 147 to 160 ps) could not be reproduced: the
same globally routed database, timed with the flow's placement estimate for
clock wires (M5, minimum width), puts the tile pins at 438 to 469 ps and the
spine's flops at 561 to 867 ps, which agrees with the tree builder's report
of 826 to 867 ps. The extracted wires, at double width on M6 and M7, are
faster than that estimate by about 120 ps at the tile pins.

An experiment judged at the clock tree stage, with BUFx16f every 100 um, a
buffer at the clock pin and each tap delayed towards the tiles' mean
arrival, put the tile pins later (475.6 ps, same estimate) and setup worse
(-242.6 against -219.2 ps), so it was not kept. The next step is the
spine's local trees: more taps and fewer levels behind them.

Whole sign-off
--------------

``signoff run signoff/rbd_grad.toml -D stage=final -D tile_stage=final
--record``, both modes, SS, TT and FF, with the routed tile's views, 52
minutes, most of them in DRC::

   SIGNOFF FAIL rbd_grad (not signed off): 20 passed; failed: gatesim, equiv,
   rtl, crossings, macros, ir, clocks; open: slack, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

==========  =======  ==========================================================
check       verdict  figure
==========  =======  ==========================================================
slack       open     setup -30.4 ps at SS (25 of 11,255 endpoints, -201 ps),
                     differencer to the Jacobian memory's write data; shift
                     hold -455.8 ps at SS on scan_en to the bus stages' SE
clocks      FAIL     port skew 145 ps at SS against 47 ps; clock slew 166 ps
                     at TT against 60 ps at 110 pins
ir          FAIL     VSS 2.57% against 2.5% (18 mV at u_tile2); VDD passes
gatesim     FAIL     0 of 20: the tile's write-port assertion fires in cycle
                     0 on the top's synthesized netlist, before any reset
equiv       FAIL     16 tile scan inputs that the flow wires to the chains
rtl         ERROR    the check could not read the top's RTL ($mem_v2 cells)
crossings   FAIL     the configuration's entry for the tiles' scan outputs
                     matches no crossing any more; with it removed,
                     ``--only crossings`` on the same databases passes
macros      FAIL     the tile's LEF differs from the early one in its
                     obstructions
levels      open     the tile's own run fails
drc         PASS     0 markers in 360 of 1,798 windows (182,737 in 19 rules
                     that stock blocks break too, not judged)
lvs         PASS     metal and vias traced to the pins; memories as black
                     boxes
power       PASS     211.8 mW, 208.3 of it the eight tiles' own runs
routing     PASS     330,891 um of wire
==========  =======  ==========================================================

The die is 615.6 x 289.4 um: the floorplan derives it from the tile's
abstract, which is 142.99 um wide.

Own checks on the same netlists and SPEF (``make -k checks-top
TILE_LAST=final TOP_LAST=final``): the clock tree fails (above); flat
timing across both levels closes the accumulate loop in all 48 lanes
(+283.9 ps setup at SS, +10.1 ps hold at FF, each lane at its own clock
arrival) but the design as a whole misses setup by 30.5 ps at SS; the
scan shift simulation passes through all 19 chains; the SLVT share is
10.6%, the widest channel 11.664 um and the tile's utilization at freeze
58.0%, all passing.
