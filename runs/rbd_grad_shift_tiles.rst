Shift timing of scan_en into the tiles
======================================

The tile's Liberty views are written by ``write_timing_model`` from the
tile's functional constraints, which hold ``scan_en`` and ``test_mode`` at 0.
The tool writes no setup or hold check on a pin held constant, so in the
top's ``shift`` sign-off the tiles' ``scan_en`` pins were no endpoints: the
path from the block's ``scan_en`` to the 2 x 2,934 SE pins of each tile and
to its clock-gate test enables was neither timed nor reported as
unconstrained. Only the top's own chains were timed.

Fix
---

``flow/rnea_tile/views.tcl`` takes ``VIEW_SCAN_EN=live`` and then writes the
views from a copy of the constraints that frees ``scan_en`` and holds
``test_mode`` at 1. In the tile the clock-gate test enable is ``scan_en``
AND ``test_mode``, so with ``test_mode`` at 0 none of the 112 gates' test
enables can be reached; at 1 all of them are, beside the 5,868 SE pins.
``make tile-views-signoff`` writes these views into
``build/rnea_tile/views_signoff/``, one corner a session, and both tops'
sign-off and the hand-off read them. The layout flow keeps the views that
hold ``scan_en`` at 0, so the released layout is unchanged; the default
output of the script is byte for byte what it was.

Compared group by group with the layout views of the routed tile, the new
views gain only ``scan_en``'s checks (at SS hold 69.6 and 95.1 ps, setup
265.7 and 252.7 ps, rise and fall); every other arc, pin capacitance, the
clock arrival files and the LEF are equal. On unrouted databases the
``scan_in`` checks move by up to 2.7 ps, from the SI checks that apply while
SE is high. ``scripts/liberty_check.py`` passed on the new views at SS, TT
and FF (180 ports each) against a netlist and extraction of the routed
tile; the hand-off runs it again on sign-off's netlist and parasitics.

Results
-------

OpenSTA on the top's synthesized netlist with the shift constraints, one
tile view at a time: with the layout views ``report_checks`` to
``u_tile*/scan_en`` finds no path; with the sign-off views all eight pins
are endpoints. On the routed released top, sign-off's ``slack`` check
passes in both modes with the new views (39 of 39 items). Its exception
figure rose from 5,667 to 5,675 excepted endpoints: the eight tile pins
fall under the hold exception on ``scan_en`` between the asynchronous
clocks. That failed the record check of the first ``--release`` run alone;
the figure was recorded in ``runs/signoff.csv`` and the second whole run
gave ``SIGNOFF PASS rbd_grad: 30 passed``.

The own flat timing check now runs in ``shift`` too (``make
check-flat-top-shift``) and judges the paths from ``scan_en`` through the
tiles' pins into their netlists, with the sign-off run's SPEF. On the
released top of this session's build::

    PASS setup through the 8 tile pins scan_en: worst slack 4989.7 ps, scan_en to u_tile7/u_file/g_slot[1].g_entry[20].value[14]$_DFF_P_/SE
    PASS hold through the 8 tile pins scan_en: worst slack 273.6 ps, scan_en to u_tile4/g_unit[0].g_lane[1].u_lane/booth_rows_q[6]$_DFF_P_/SE
    (SS above, FF below)
    PASS setup through the 8 tile pins scan_en: worst slack 5328.6 ps, scan_en to u_tile7/u_file/g_slot[0].g_entry[15].value[27]$_DFF_P_/SE
    PASS hold through the 8 tile pins scan_en: worst slack 159.8 ps, scan_en to u_tile4/g_unit[0].g_lane[1].u_lane/booth_rows_q[6]$_DFF_P_/SE
    PASS flat timing of rbd_grad in shift at SS, FF

The FF hold path counts from the top's mean clock arrival (284.2 ps, the
port budget's reference), crosses four top buffers and two in the tile
(529.8 ps at the SE pin) against the tile flop's clock at 363.6 ps. The
check was seen to fail on the placed tile with a ``scan_en`` hold budget of
-200 ps (hold -120.8 ps at SS, -164.3 ps at FF). The top with ECO 1 is
judged the same way in its own sign-off and checks (``runs/rbd_grad_eco1.rst``).
