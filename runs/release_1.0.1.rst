Release 1.0.1
=============

Release 1.0.1 is the block at commit ``3a0eb6a``, rebuilt from an empty build
folder and signed off in one command. It changes no RTL and no layout step
against release 1.0: the routed tile's Liberty views gain early
clock-to-output arcs, the make files build from an empty folder in parallel,
and the locked limits gain the die-area goals (9,607.5 um2 for the tile,
142,312.5 um2 for the top).

The run
-------

A fresh clone of ``3a0eb6a`` with its ``build`` link pointing at an empty
folder ran::

    make -j2 signoff SIGNOFF_ARGS="-j 14 --release"

on the 15-core machine, from 22:16 UTC; at 01:50 the top's last repair was still routing. With ``-j2`` the
tile (8 threads) and the top (6 threads) were built side by side once the
tile's global route had given the top its early views. Times are from the
stage outputs' dates in the build folder:

=============================  ============  ============  ==========
stage                          level         ended (UTC)   took
=============================  ============  ============  ==========
synthesis                      rnea_tile     22:17:12      1 min
floorplan to clock tree        rnea_tile     22:24:50      8 min
global route and repair        rnea_tile     22:29:12      4 min
early views (global route)     rnea_tile     22:29:39      0.5 min
synthesis to clock tree        rbd_grad      22:42:04      12 min
global route and repair        rbd_grad      22:56:55      15 min
detailed route                 rnea_tile     23:53:05      1 h 24 min
final, GDS, timing reports     rnea_tile     23:55:24      2 min
views (SS, TT, FF)             rnea_tile     00:00:00      5 min
detailed route                 rbd_grad      00:25:51      1 h 29 min
final, GDS with the tile's     rbd_grad      00:31:53      6 min
last repair (route again)      rbd_grad      not yet       
sign-off, both levels          both          not yet        
own checks                     both          not yet        
=============================  ============  ============  ==========

Every stage up to the top's final database gave the same reports as release
1.0's build (the placement reports, scan chain lists and the global route's
repair tables are equal; the synthesized netlists differ only in the source
paths of their attributes). The top's last repair made release 1.0's repair
list again: 11 slew drivers to SLVT, the 4 earliest ``core_clk`` leaves to
RVT, 4 slew buffers and 5 hold buffers.

An earlier start of the same command at ``298de52`` stopped 41 minutes in,
once the top had reached global route: the top's final stamp hashed the
tile's GDS before the tile had written it (``stamp: input
build/rnea_tile/final.gds is missing``). Each stamp now depends on every
file it hashes (``3a0eb6a``), and the run above started again from an empty
folder.

Verdicts
--------

Not yet: the sign-off runs start once the top's last repair is written.

Against release 1.0
-------------------

Every stage that had finished gave release 1.0's results (see above).

Tile views and hand-off
-----------------------

``write_timing_model`` writes one clock-to-output arc an output, from the
latest arrival there. ``flow/common/early_arcs.tcl`` adds a second arc to each
of the tile's 26 outputs, labelled ``sdf_cond : "early"``, whose delay tables
are the late ones less the output's spread, its latest arrival less its
earliest for each edge, measured in the session that wrote the view (17.6 to
21.4 ps at SS, 11.7 to 14.1 ps at TT, 8.5 to 10.6 ps at FF). OpenSTA keeps one
arc of a pin pair, role and condition and drops a later copy: a plain second
arc changed nothing, and one with a ``when`` condition took both setup and
hold from the early tables; the ``sdf_cond`` label alone kept the late arc for
setup and the early one for hold (each tried on ``scan_out[0]`` with the
early tables 20 ps lower).

On release 1.0's routed tile, whose views are byte for byte those of this
run, the Liberty check (``scripts/liberty_check.py``, as ``make handoff``
runs it) passes at each corner: input setup, input hold, output setup and
output hold all match the tile's own extracted timing within 0.1 ps at SS,
TT and FF (before: output hold up to 21.0 ps optimistic at SS, 13.9 ps at
TT, 10.5 ps at FF).

Before the rebuild, the top's timing sign-off (``signoff run --only
timing``) on release 1.0's layout with these views gave the same figures as
with the old views (setup +14.8 ps at SS, hold +6.5 ps at FF); the worst hold
path at FF became tile 2's output to the top's ``tau[51]`` register at
+6.6 ps, which the old views had put above +9.3 ps.
