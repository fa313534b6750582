make signoff from a clean checkout
==================================

This run takes the block from a clean checkout and an empty build folder
through every level to GDS, ECO 1 included, and signs off the tile, the
released top and the top with ECO 1, in one command.

The run
-------

A checkout of ``7b61684`` with its ``build`` link pointing at an empty
folder ran::

    make -j3 signoff

on the 15-core machine, started at 19:42 UTC. It was still running when
this record was written; the stages below are those that had ended. Times
are from the stage outputs' dates in the build folder:

=============================================  ==============  ============  ==========
stage                                          level           ended (UTC)   took
=============================================  ==============  ============  ==========
synthesis                                      rnea_tile       19:43:36      1.5 min
floorplan to clock tree                        rnea_tile       19:52:46      9 min
global route and repair                        rnea_tile       19:57:57      5 min
early views (global route)                     rnea_tile       19:58:25      0.5 min
synthesis                                      rbd_grad        20:01:05      3 min
synthesis of the patched RTL                   rbd_grad_eco1   20:01:07      3 min
floorplan to clock tree                        rbd_grad        20:11:32      10 min
global route and repair                        rbd_grad        20:28:23      17 min
detailed route                                 rnea_tile       21:25:33      1 h 28 min
final, GDS, timing reports                     rnea_tile       21:28:05      2.5 min
views and sign-off views (SS, TT, FF)          rnea_tile       21:33:23      5 min
graft synthesis                                rbd_grad_eco1   21:33:50      0.5 min
sign-off                                       rnea_tile       21:43:04      10 min
detailed route                                 rbd_grad        22:03:42      1 h 35 min
final, GDS with the tile's                     rbd_grad        22:09:53      6 min
last repair (route again)                      rbd_grad        00:07:33      1 h 58 min
sign-off                                       rbd_grad        01:00:07      53 min
own checks (make -k checks)                    both            01:12:51      13 min
ECO stage (make eco1)                          rbd_grad_eco1   01:16:45      1 h 9 min
=============================================  ==============  ============  ==========

The graft's synthesis started after the routed tile's views were written,
as its rule now requires. The tile's detailed route and the top's ran side
by side. CI (the test command on a fresh clone) ran beside the run's first
18 minutes at the lowest priority.

Against the recorded build
--------------------------

The stages that ended gave the figures recorded for the build that the
README's tables come from (``rnea_tile_backend_5.rst``,
``rbd_grad_backend_5.rst``, ``release_1.0.1.rst``, ``rbd_grad_eco1.rst``):

==============================================  ================  ================
figure                                          recorded          this run
==============================================  ================  ================
tile final, setup at SS (flow report)           +28.2 ps          +28.2 ps
top final, setup at SS, hold (flow report)      +16.3, +5.2 ps    +16.3, +5.2 ps
top last repair, setup at SS, hold at FF        +16.6, +6.5 ps    +16.6, +6.5 ps
top last repair, SLVT share of 32,822 cells     10.4%             10.4%
ECO stage, cells and nets added (log)            573 and 573       573 and 573
ECO stage, cells added, nets touched (log)       598, 658          598, 658
ECO stage, nets routed differently (log)         661 of 663        661 of 663
==============================================  ================  ================

Sign-off
--------

``rnea_tile``: ``SIGNOFF PASS``, 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults. Its record check compared the 14 main
figures with ``runs/signoff.csv`` and passed (setup +28.2 ps, hold +8.0 ps,
cell area 5,802.7 um2, power 10.54 mW).

``rbd_grad``: ``SIGNOFF PASS``, 30 passed; not applicable: frozen, antenna,
rebuilt, faults. Its record check compared the 17 main figures with
``runs/signoff.csv`` and passed (setup +14.8 ps, hold +6.5 ps, cell area
4,639.3 um2, power 140.38 mW, 5,675 excepted endpoints). It counted 29,129 timed endpoints, 8 more than the file holds,
within the check's tolerance.

Own checks (``make -k checks``, exit 0): the tile's clock tree (insertion
255.1 ps at SS, skew 35.2 / 28.4 / 28.7 ps at SS / TT / FF), flat timing,
SLVT share and 2 scan chains pass; the top's clock tree (insertion 551.6 ps
at SS, block skew 96.1 / 78.5 / 74.6 ps), flat timing in both modes, SLVT
share (10.4%), channels (11.664 um) and utilization at RTL freeze (57.9%)
and 19 scan chains pass, with release 1.0.1's figures.

The top's sign-off ran beside ECO 1's first stage (6 threads), which made
it slower than release 1.0.1's 23 minutes.

Not yet run
-----------

When this record was written (01:20 UTC), ECO 1's first stage had ended
with the recorded log (its placement, chains 16 to 18, 6 long nets
buffered, 4 hold buffers, 0 router markers); its flow report gives setup
+13.6 ps at SS and hold -18.4 ps at SS and -10.0 ps at FF, which the later
stages route and repair and which the earlier build's record does not
give. ECO 1's router-check stage (about 2 h) was running, and its clean
stage, the sign-off of the top with ECO 1 and its own checks had not
started. The run goes on in the same build folder: a
later ``make -j3 signoff`` in a checkout of the same content takes the
stages that ended as they are, since they are stamped by content.
