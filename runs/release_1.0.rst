Release 1.0
===========

Release 1.0 is the block at commit ``fb19959``: the tile of back end 5 as
routed, and the top of back end 5 after its last repair (stage eco). Both
levels pass the whole sign-off and every own check.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 14 --record"`` ran in the checkout at
``fb19959`` with nothing modified or untracked. Every stage was already built
in the build folder from inputs of the same content (the tile from
``6e57df0``, the top's last repair at ``3655df9``; stages are stamped by the
content of their inputs), so the run rebuilt nothing and went straight to the
two sign-off runs and ``make -k checks``. It took about 50 minutes and rewrote
``runs/signoff.csv`` unchanged. The last rebuild of both levels from an empty
build folder was the one that produced back end 5 (``runs/rnea_tile_backend_5.rst``,
``runs/rbd_grad_backend_5.rst``); the top's last repair was built once, in
the build folder, and has not been rebuilt from empty.

==========================  ==============================================
item                        result
==========================  ==============================================
``rnea_tile`` sign-off      ``SIGNOFF PASS``, 26 checks pass
``rbd_grad`` sign-off       ``SIGNOFF PASS``, 29 checks pass
tile clock tree             insertion 255.1 ps at SS, skew 35.2 / 28.4 /
                            28.7 ps at SS / TT / FF: PASS
tile flat timing            SS and FF, 3 lanes: PASS
tile SLVT share             1.1% of 42,474 cells: PASS
tile scan shift             2 chains: PASS
top clock tree              insertion 551.6 ps at SS, block skew 96.1 /
                            78.5 / 74.6 ps at SS / TT / FF: PASS
top flat timing             SS and FF, 24 lanes: PASS
top SLVT share              10.4% of 32,850 cells: PASS
channels, utilization       11.664 um, 57.9% at RTL freeze: PASS
top scan shift              19 chains: PASS
==========================  ==============================================

Flat timing
-----------

Flat timing of both netlists with their extracted parasitics (the own check,
``build/checks/timing_rbd_grad/``; ``make handoff`` copies the full reports).
The eight tiles are the same layout, so each tile's worst lane is the same:

======  ==========================  ==========================
corner  design, setup and hold      worst lane of every tile
======  ==========================  ==========================
SS      +19.4 ps, +13.9 ps          setup +254.4 ps (lane 0), hold +33.3 ps (lane 2)
FF      hold +5.4 ps                hold +9.7 ps (lane 2)
======  ==========================  ==========================

Release sign-off
----------------

``signoff run --release`` at commit ``c1b365d``, whose flow inputs equal
``fb19959``'s (it adds only records, documents and the hand-off recipe):
``rnea_tile`` gave ``SIGNOFF PASS`` with 27 checks (``-j 4``), and
``rbd_grad`` gave ``SIGNOFF PASS`` with 30 checks (``-j 10``, 55 minutes,
of which DRC took 38), each with its record check comparing the figures of
``runs/signoff.csv``. The commit is tagged ``v1.0``.

Hand-off
--------

``make handoff`` at ``c1b365d`` wrote every view and the manifest
(``build/handoff/MANIFEST.txt``, 111 files) and then failed on the tile's
Liberty check, as listed in ``signoff/pending``: output hold from the
Liberty is 21.0 ps optimistic at SS, 13.9 ps at TT (26 output ports) and
10.5 ps at FF (``scan_out[0]``), against the check's 10 ps. The top's flat
timing, which times the tiles' netlists, passes hold at SS and FF.
