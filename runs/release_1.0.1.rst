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

on the 15-core machine, from 22:16 to 02:48 UTC (4 h 32 min), and ended with exit code 0. With ``-j2`` the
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
last repair (route again)      rbd_grad      02:12:48      1 h 41 min
sign-off, --release            rnea_tile     02:17:35      5 min
sign-off, --release            rbd_grad      02:40:55      23 min
own checks (make -k checks)    both          02:47:56      7 min
=============================  ============  ============  ==========

Every stage gave the same reports as release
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

==========================  ==============================================
item                        result
==========================  ==============================================
``rnea_tile`` sign-off      ``SIGNOFF PASS`` with ``--release``: 28 passed;
                            not applicable: frozen, macros, antenna,
                            rebuilt, levels, faults
``rbd_grad`` sign-off       ``SIGNOFF PASS`` with ``--release``: 30 passed;
                            not applicable: frozen, antenna, rebuilt,
                            faults
tile clock tree             insertion 255.1 ps at SS, skew 35.2 / 28.4 /
                            28.7 ps at SS / TT / FF: PASS
tile flat timing            SS and FF: PASS
tile SLVT share             1.1% of 42,474 cells: PASS
tile scan shift             2 chains: PASS
top clock tree              insertion 551.6 ps at SS, block skew 96.1 /
                            78.5 / 74.6 ps at SS / TT / FF: PASS
top flat timing             setup +19.4 ps and hold +13.9 ps at SS, hold
                            +5.4 ps at FF; 24 accumulate loops: PASS
top SLVT share              10.4% of 32,850 cells: PASS
channels, utilization       11.664 um, 57.9% at RTL freeze: PASS
top scan shift              19 chains: PASS
==========================  ==============================================

A verdict counts the checks that passed and names those that had nothing to
judge; the README counts them the same way. Release 1.0's runs counted 26
and 29 because they ran with ``--record`` (record had nothing to compare)
and, at the tile, without the die-area goal; its ``--release`` runs counted
27 and 30.

Against release 1.0
-------------------

The record checks (``--release``) compared every main figure with
``runs/signoff.csv``, release 1.0's, and passed; the file is unchanged.

======================  ================  ================
figure                  release 1.0       release 1.0.1
======================  ================  ================
tile setup, hold        +28.2, +8.0 ps    +28.2, +8.0 ps
tile cell area          5,802.7 um2       5,802.7 um2
tile power              10.54 mW          10.54 mW
top setup, hold         +14.8, +6.5 ps    +14.8, +6.5 ps
top cell area           4,639.3 um2       4,639.3 um2
top wire length         322,708 um        322,708 um
top power               140.4 mW          140.4 mW
insertion, block skew   551.6, 96.1 ps    551.6, 96.1 ps
flat hold at FF         +5.4 ps           +5.4 ps
======================  ================  ================

The layout is release 1.0's; only the tile's Liberty views differ, by their
early arcs. With them, the top's worst hold path at FF is tile 2's output
to the top's ``tau[51]`` register at +6.6 ps (above +9.3 ps on the old
views), beside the design's worst, +6.5 ps, which is unchanged.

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

``make handoff`` in the clone after the run took 2 minutes, wrote 111 files
and the manifest, and passed the Liberty check at every corner: input
setup, input hold, output setup and output hold match the tile's own
extracted timing within 0.1 ps at SS, TT and FF (180 ports each; before:
output hold up to 21.0 ps optimistic at SS, 13.9 ps at TT, 10.5 ps at
FF).

Before the rebuild, the top's timing sign-off (``signoff run --only
timing``) on release 1.0's layout with these views gave the same figures as
with the old views (setup +14.8 ps at SS, hold +6.5 ps at FF); the worst hold
path at FF became tile 2's output to the top's ``tau[51]`` register at
+6.6 ps, which the old views had put above +9.3 ps.
