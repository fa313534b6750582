make signoff from a clean checkout
==================================

This run takes the block from a clean checkout and an empty build folder
through every level to GDS, ECO 1 included, and signs off the tile, the
released top and the top with ECO 1 with ``make -j3 signoff``, without
``--release``. It ran as two invocations of that command on one build
folder; ``make`` exited with 0 at the end of the second, with every part's
status 0.

The run
-------

First invocation: a checkout of ``7b61684`` with its ``build`` link
pointing at an empty folder ran::

    make -j3 signoff

on the 15-core machine, started on 26 December at 19:42 UTC. It was
stopped at the end of its working session, in the second round of ECO 1's
router-check stage, whose outputs had not been written (the log's last
line was written at 03:19 UTC).

Second invocation: a new clean checkout of ``9823c60``, which differs from
``7b61684`` only in ``README.md``, ``runs/README.rst`` and this record, with
its ``build`` link pointing at the same build folder, ran the same command
on 27 December from 03:50 UTC. Since stages are stamped by their inputs'
content, make took every stage that had ended as it was; it ran again the
sign-off runs and own checks of the tile and the released top (the target
always runs them), ECO 1's router-check stage from its start, and then
the stages that had not run.

Times are from the stage outputs' dates in the build folder:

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
router-check stage (stopped, not ended)        rbd_grad_eco1   (stopped)
*second invocation*
sign-off (again)                               rnea_tile       04:00:40      10 min
sign-off (again)                               rbd_grad        04:57:40      57 min
own checks (make -k checks, again)             both            05:11:27      14 min
router-check stage (make eco1-drc)             rbd_grad_eco1   06:33:53      2 h 43 min
clean stage (make eco1-clean)                  rbd_grad_eco1   07:14:48      41 min
sign-off                                       rbd_grad_eco1   07:47:01      32 min
own checks (checks-top on ECO 1's database)    rbd_grad_eco1   07:54:06      7 min
=============================================  ==============  ============  ==========

The graft's synthesis started after the routed tile's views were written,
as its rule now requires. The tile's detailed route and the top's ran side
by side. CI (the test command on a fresh clone) ran beside the run's first
18 minutes at the lowest priority. In the second invocation the
router-check stage (6 threads) ran beside the sign-off of the tile and the
top (8 jobs each) and the own checks for its first 80 minutes, which made
it slower than its recorded 2 h 1 min; the clean stage (12 threads) ran
alone and took 41 minutes against its recorded 27.

Against the recorded build
--------------------------

Every stage gave the figures recorded for the build that the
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
router check, ECO stage: items, new (log)       76, 43            76, 43
round 1: nets routed, kept, differently (log)   71, 4,197, 97     71, 4,197, 97
router check after round 1: items, new (log)    52, 19            52, 19
round 2: nets routed, kept, differently (log)   27, 3,587, 28     27, 3,587, 28
clean stage: nets given back (log)              167, 21, 8, 3, 1  167, 21, 8, 3, 1
clean stage, last check: new items (log)        2 and 3           2 and 3
==============================================  ================  ================

The clean stage's figures are the nets whose wiring it replaced, step by
step: released wiring put back (167), the ECO's wiring back (21, then 8),
patches dropped (3) and a patch given back (1); and, in its last check of
the whole top, the new items between two nets and of one net. Both of the
router-check stage's rounds left 0 router markers.

Sign-off
--------

``rnea_tile``: ``SIGNOFF PASS``, 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults. Its record check compared the 14 main
figures with ``runs/signoff.csv`` and passed (setup +28.2 ps, hold +8.0 ps,
cell area 5,802.7 um2, power 10.54 mW).

``rbd_grad``: ``SIGNOFF PASS``, 30 passed; not applicable: frozen, antenna,
rebuilt, faults. Its record check compared the 17 main figures with
``runs/signoff.csv`` and passed (setup +14.8 ps, hold +6.5 ps, cell area
4,639.3 um2, power 140.38 mW, 5,675 excepted endpoints). It counted 29,129
timed endpoints, 8 more than the file holds, within the check's tolerance.

Own checks (``make -k checks``, exit 0): the tile's clock tree (insertion
255.1 ps at SS, skew 35.2 / 28.4 / 28.7 ps at SS / TT / FF), flat timing,
SLVT share and 2 scan chains pass; the top's clock tree (insertion 551.6 ps
at SS, block skew 96.1 / 78.5 / 74.6 ps), flat timing in both modes, SLVT
share (10.4%), channels (11.664 um) and utilization at RTL freeze (57.9%)
and 19 scan chains pass, with release 1.0.1's figures.

The top's sign-off ran beside ECO 1's first stage (6 threads), which made
it slower than release 1.0.1's 23 minutes.

The second invocation ran both sign-offs and the own checks again on the
same databases, with the same verdicts, counts and figures, their record
checks passed again (14 of 14 and 17 of 17 items).

``rbd_grad_eco1`` (second invocation): ``SIGNOFF PASS``, 31 passed; not
applicable: antenna, rebuilt, faults. Its record check compared the 17
main figures with ``runs/signoff.csv`` and passed, all equal to the file's:
setup +10.7 ps at SS, hold +0.6 ps at FF, cell area 4,733.3 um2, power
140.40 mW, 29,791 timed and 5,937 excepted endpoints. Frozen counts 598
cells added, none removed or moved, and 683 nets rerouted; routing finds 0
violations; the DRC deck finds 0 items in the 292 of the die's 1,458
windows of its default draw. The run's lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 107 s
    PASS  slack        39 of 39 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  corners      11 of 11 items passed, 127 s
    PASS  crossings    10 of 10 items passed, 135 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  frozen       5 of 5 items passed, 168 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 287 s
    PASS  exceptions   3 of 3 items passed, 288 s
    PASS  constrained  19 of 19 items passed, 288 s
    PASS  sdc          23 of 23 items passed, 290 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  macros       19 of 19 items passed, 493 s
    PASS  power        4 of 4 items passed, 522 s
    PASS  rtl          6 of 6 items passed, 569 s
    PASS  routing      6 of 6 items passed, 782 s
    PASS  lvs          7 of 7 items passed, 837 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1920 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbd_grad_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the top with ECO 1 (``checks-top`` on the clean stage's
database, exit 0), with the figures recorded for the delivered top: clock
insertion 553.2 ps at SS, block skew 97.5 / 79.8 / 75.8 ps at SS / TT /
FF; flat timing at SS and FF passes, the 24 accumulate loops at least
254.4 ps of setup and 9.7 ps of hold; in shift, hold through the tiles'
``scan_en`` pins +275.0 ps at SS and +160.6 ps at FF; SLVT 10.8% of 33,448
cells; channels 11.664 um; utilization at RTL freeze 57.9%; scan shift
through all 19 chains.

What was not run
----------------

No sign-off here used ``--release``; release 1.1 waits for such a run.
The whole target has not run in a single invocation: the run above needed
two, as the first was stopped at the end of its session. The DRC deck
ran on its default draw only (292 of 1,458 windows); the second draw's
pass is from the delivered top's own run (``rbd_grad_eco1.rst``).
