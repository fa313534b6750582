Runs
=====

One row for each stage of a flow run that decided something, with its record
beside it. Timing is in ps from the flow's own analysis at the stage reached:
SS and FF together with the flow's constraints (scan controls free), ideal
clocks at placement and propagated ones from the clock tree on. Hold is the
worst hold slack, which the flow repairs to its margin (8 ps in the first back
ends, 6 ps in the tile's second). Area is the
standard-cell area without fillers and taps (the tile's core is 11,906 um2
from back end 1 on).

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 8 8 9 12 9

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - rnea_tile trial, no scan (`trial_placement.rst`_)
     - detailed placement
     - -36.9
     - -389.8
     - 4.3
     - n/a
     - n/a
     - 7,120
   * - rbd_grad trial, no scan, ideal clocks (`trial_placement.rst`_)
     - detailed placement
     - 85.6
     - 0
     - 7.5
     - n/a
     - n/a
     - 3,528
   * - rnea_tile back end 1 (`rnea_tile_backend_1.rst`_)
     - detailed placement
     - 5.7
     - 0
     - -2.1
     - n/a
     - n/a
     - 7,270
   * - rnea_tile back end 1
     - clock tree and repair
     - 5.7
     - 0
     - 8.0
     - n/a
     - n/a
     - 7,943
   * - rnea_tile back end 1
     - global route and repair
     - 5.0
     - 0
     - 8.0
     - 0
     - n/a
     - 7,965
   * - rnea_tile back end 1
     - detailed route, unfinished
     - n/a
     - n/a
     - n/a
     - 0
     - 3,551 router markers after its second pass
     - 7,965
   * - rbd_grad back end 1 (`rbd_grad_backend_1.rst`_), early tile views
     - detailed placement
     - -586.6
     - -4,688.7
     - -53.0
     - n/a
     - n/a
     - 3,920
   * - rbd_grad back end 1
     - clock tree and repair
     - -219.2
     - -444.8
     - 10.0
     - n/a
     - n/a
     - n/a
   * - rbd_grad back end 1
     - global route and repair, first
     - -490.0
     - -1,082.5
     - 10.0
     - 0
     - n/a
     - n/a
   * - rbd_grad back end 1
     - global route and repair, with the slew limit
     - -24.3
     - -49.1
     - 10.0
     - 0
     - n/a
     - n/a
   * - rbd_grad back end 1
     - detailed route, unfinished
     - n/a
     - n/a
     - n/a
     - 0
     - 4,019 router markers in its second pass
     - n/a
   * - rnea_tile back end 2 (`rnea_tile_backend_2.rst`_)
     - clock tree and repair
     - 5.5
     - 0
     - 6.0
     - n/a
     - n/a
     - n/a
   * - rnea_tile back end 2
     - global route and repair
     - 5.0
     - 0
     - 6.0
     - 0
     - n/a
     - n/a
   * - rnea_tile back end 2
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers
     - n/a
   * - rnea_tile back end 2
     - final, extracted (whole sign-off)
     - -15.5
     - -33.1
     - 1.9
     - 0
     - 0 (36 of 150 windows); LVS pass
     - 8,128
   * - rnea_tile back end 2
     - last repair, stopped in routing
     - 0.2 (repair step)
     - n/a
     - 4.1 (repair step)
     - n/a
     - 609,069 router markers, first pass
     - n/a
   * - rbd_grad back end 2 (`rbd_grad_backend_2.rst`_), early tile views
     - detailed route, first attempt, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 27 Rect Only on M5 after nine passes
     - n/a
   * - rbd_grad back end 2
     - detailed route, trunk at minimum width on M5
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers
     - n/a
   * - rbd_grad back end 2
     - final, extracted (whole sign-off)
     - -30.4
     - -201.1
     - 2.2 (func), -455.8 (shift)
     - 0
     - 0 (360 of 1,798 windows); LVS pass
     - 4,442

   * - rnea_tile back end 3, 3 lanes (`rnea_tile_backend_3.rst`_)
     - global route and repair
     - 22.7
     - 0
     - n/a
     - 0
     - n/a
     - n/a
   * - rnea_tile back end 3
     - final, extracted (flow report)
     - 12.3
     - 0
     - 1.9
     - 0
     - 0 router markers
     - 5,695
   * - rbd_grad back end 3, 3 lanes (`rbd_grad_backend_3.rst`_)
     - clock tree and repair
     - -43.0
     - n/a
     - 10.0
     - n/a
     - n/a
     - n/a
   * - rbd_grad back end 3
     - global route and repair
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a

   * - rnea_tile back end 4 (`rnea_tile_backend_4.rst`_)
     - clock tree and repair
     - 30.6
     - 0
     - 10.0
     - n/a
     - n/a
     - n/a
   * - rnea_tile back end 4
     - global route and repair
     - 30.5
     - 0
     - 10.0
     - 0
     - n/a
     - n/a
   * - rnea_tile back end 4
     - final, extracted (flow report)
     - 27.1
     - 0
     - 7.6
     - 0
     - 0 router markers
     - 5,719
   * - rbd_grad back end 4 (`rbd_grad_backend_4.rst`_)
     - clock tree and repair
     - -57.4
     - n/a
     - 10.0
     - n/a
     - n/a
     - n/a
   * - rbd_grad back end 4
     - global route and repair
     - 10.2
     - 0
     - 10.0
     - 0
     - n/a
     - n/a
   * - rnea_tile back end 5 (`rnea_tile_backend_5.rst`_)
     - global route and repair
     - 30.0
     - 0
     - 10.0
     - 0
     - n/a
     - n/a
   * - rnea_tile back end 5
     - final, extracted (flow report)
     - 28.2
     - 0
     - 8.0
     - 0
     - 0 router markers
     - 5,803
   * - rbd_grad back end 5 (`rbd_grad_backend_5.rst`_)
     - clock tree and repair
     - 1.0
     - n/a
     - 15.0
     - n/a
     - n/a
     - n/a
   * - rbd_grad back end 5
     - global route and repair
     - 5.9
     - 0
     - 11.6
     - 0
     - n/a
     - n/a
   * - rbd_grad back end 5
     - final, extracted (flow report)
     - 16.3
     - 0
     - 5.2
     - 0
     - 0 router markers
     - 4,639
   * - rbd_grad back end 5, last repair, second attempt
     - route again from the global routes, final (flow report)
     - 16.6
     - 0
     - 6.5
     - 0
     - 0 router markers
     - 4,639

   * - release 1.0.1, both levels from an empty build folder (`release_1.0.1.rst`_)
     - rbd_grad last repair, final (flow report)
     - 16.6
     - 0
     - 6.5
     - 0
     - 0 router markers
     - 4,639

   * - rbd_grad with ECO 1, ECO stage on the released top (`rbd_grad_eco1.rst`_)
     - ECO route, whole sign-off (fail: routing, drc, electrical)
     - 11.1
     - 0
     - 6.4
     - 0
     - 0 router markers; sign-off 38 routing, 29 DRC items
     - 4,732

   * - rbd_grad with ECO 1, last repair (`rbd_grad_eco1.rst`_)
     - route of 31 nets, sign-off electrical, slack, routing
     - 10.0
     - 0
     - 6.6
     - 0
     - 0 router markers; sign-off 43 routing items
     - n/a

   * - rbd_grad with ECO 1, second layout: ECO stage (`rbd_grad_eco1.rst`_)
     - route of 663 nets
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers; router check 43 new items
     - n/a

   * - rbd_grad with ECO 1, second layout: router check round 1 (`rbd_grad_eco1.rst`_)
     - route of 71 nets, whole sign-off (open: routing)
     - 10.5
     - 0
     - 0.4
     - 0
     - 0 router markers; router check 29 new items; sign-off 23 routing items
     - n/a

   * - rbd_grad with ECO 1, third layout: router check with near nets kept (`rbd_grad_eco1.rst`_)
     - routes of 71 and 27 nets, whole sign-off (open: routing, drc)
     - 10.7
     - 0
     - 0.6
     - 0
     - 0 router markers; router check 19 new items after round 1; sign-off 24 routing, 19 DRC items
     - 4,733

   * - rbd_grad with ECO 1, fourth layout: released wiring back, patches dropped (`rbd_grad_eco1.rst`_)
     - clean stage, whole sign-off (SIGNOFF PASS)
     - 10.7
     - 0
     - 0.6
     - 0
     - router check of the whole top 2 new items (not reported by sign-off); sign-off routing and DRC clean
     - 4,733
   * - make signoff from a clean checkout at 7b61684, resumed at 9823c60 (`signoff_from_empty.rst`_)
     - rbd_grad_eco1, whole sign-off (SIGNOFF PASS; rnea_tile and rbd_grad SIGNOFF PASS too)
     - 10.7
     - 0
     - 0.6
     - 0
     - 0 router markers; sign-off routing and DRC clean
     - 4,733

.. _trial_placement.rst: trial_placement.rst
.. _rnea_tile_backend_1.rst: rnea_tile_backend_1.rst
.. _rbd_grad_backend_1.rst: rbd_grad_backend_1.rst
.. _rnea_tile_backend_2.rst: rnea_tile_backend_2.rst
.. _rbd_grad_backend_2.rst: rbd_grad_backend_2.rst
.. _rnea_tile_backend_3.rst: rnea_tile_backend_3.rst
.. _rbd_grad_backend_3.rst: rbd_grad_backend_3.rst
.. _rnea_tile_backend_4.rst: rnea_tile_backend_4.rst
.. _rbd_grad_backend_4.rst: rbd_grad_backend_4.rst
.. _rnea_tile_backend_5.rst: rnea_tile_backend_5.rst
.. _rbd_grad_backend_5.rst: rbd_grad_backend_5.rst
.. _release_1.0.1.rst: release_1.0.1.rst
.. _rbd_grad_eco1.rst: rbd_grad_eco1.rst
.. _signoff_from_empty.rst: signoff_from_empty.rst

The layout picture of the tile (``rnea_tile_layout.png``) is drawn by ``make
tile-image`` from the GDS of the routed tile of back end 5 (stage final);
``rbd_grad_layout.png`` shows the routed top of back end 5 after its last
repair (stage eco) with its tiles merged. ``rbd_grad_eco1_layout.png`` and
``rbd_grad_eco1_inset.png`` are drawn by ``flow/rbd_grad_eco1/image.py`` from
the fourth ECO layout's GDS, which ``make eco1-clean`` wrote at ``6ceac6f``
(``build/rbd_grad_eco1/eco1_clean.gds``), with the cells of its ``new_cells.txt``
marked. ``signoff.csv`` holds the main figures of each level's last whole
sign-off run, written by ``signoff run --record`` (the tile's back end 5,
the top's back end 5, the top with ECO 1's fourth layout, signed off),
which later runs compare against.
