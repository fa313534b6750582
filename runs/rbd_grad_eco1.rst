rbd_grad with ECO 1: port wait counters on the routed top
=========================================================

ECO 1 adds LOAD_WAIT and DRAIN_WAIT to the released top of release 1.0.1 as
a functional ECO. ``make eco1`` runs ``flow/rbd_grad_eco1/eco1.tcl`` on
``build/rbd_grad/eco.odb``, the released top after its last repair, rebuilt
by the released scripts. The grafted logic (``graft.sv`` around the patched
RTL's ``port_wait``) is synthesized by the top's own script and settings
(``make eco1-graft``). The ECO script finds the nets it connects to by name
and connection, adds the cells, places them in free sites with every
released cell fixed, stitches the new flops into chains 16 to 18, repairs
the new paths and routes only what it touched. ``make eco1-drc`` then
routes the nets of the new items of the router's check around the new
cells, and ``make eco1-clean`` puts the released wiring back where the
routes changed it needlessly and drops the router's patches at the items
left; its database, the fourth layout below, is the delivered top and gives
``SIGNOFF PASS``.

Route method, tried on the released database
--------------------------------------------

Before the ECO's own run, the route method was tried on a copy of the
released database (``flow/rbd_grad_eco1/route_trial.tcl``, 4 threads): 40
small cells in 8 chains beside the status crossing, the ring node and the
port buffers, each gate taking an existing net as an extra load. That
touched 69 nets (40 new, 24 with a new load, 5 clock nets).

==  =========================================  =====================================  ==========
#   other wires kept as                        result                                 time
==  =========================================  =====================================  ==========
1   ordinary routing, as in the released       stopped by hand in iteration 0 (524    14.6 min
    last repair                                markers at 20%)
2   special nets, one each                     0 markers after 4 iterations, then     74 s of
                                               ``DRT-0300`` storing access points     routing
3   as 2                                       0 markers, then a crash in             83 s of
                                               ``dbITerm::setAccessPoint``            routing
4   as 2, after ``pin_access``                 the router reused the design of        9 min
                                               ``pin_access``, slow as run 1
5   shapes on one special holding net, the     0 markers, no ``DRT-1231``, antennas   939 s
    held nets ordinary with no wire or guide   clean
6   as 5, final ``route.tcl``                  0 markers, antennas clean              1,288 s
==  =========================================  =====================================  ==========

With the other 33,219 nets left routed, the router's first iterations work
over the whole die and check every shape in each worker's box. Iteration 0
ran at the pace of the released full route::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:40, memory = 16184.73 (MB).
        Completing 20% with 524 violations.
        elapsed time = 00:08:12, memory = 17769.54 (MB).

That is about 40 minutes an iteration, so run 1 was stopped, and it does not
show whether ``DRT-1231`` would come back that way. Holding the other nets as
special nets made routing fast, but the router's last step stores every
pin's access point, and special nets' pins have none. The method that
works (``eco_route::hold``) moves every other net's shapes onto special
wires of one holding net, detaches each held net's wire and sets its guides
aside, so the router sees the shapes as fixed and routes only the nets with
guides. ``eco_route::release`` puts the wires and guides back. Run 5::

    [INFO FLW-0979] eco route: pass 1 holds 33219 nets as fixed shapes
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0975] eco route: pass 1 took 939 s and left 0 markers
    [INFO FLW-0977] eco route: wires of 69 nets removed, 69 nets routed differently from the start, 951 s
    [INFO ANT-0002] Found 0 net violations.

Sites come from ``eco_route::pick_site``: the nearest site held only by
fillers or decaps whose pins, widened by an M2 pitch along the track, no
other net's M1, V1 or M2 shape crosses. Near the port buffers 7,373 of the
10,393 free BUFx2 sites within 12 um are clean, and every trial cell got one.
``DRT-1231`` never came, so the script's answer to it (the wires of the nets
at that pin go, and the pass is run again) has not been exercised, nor has a
second pass in one session. The trial's own ``check_drc`` around the new
cells found 5 corner-spacing items between a rerouted and a held net that
the router did not report, beside 29 that the released database already
has; sign-off's DRC deck judges the ECO's layout below.

The ECO stage
-------------

``make eco1`` (6 threads, the top's count) on the released database::

    [INFO FLW-1000] eco1: 32863 cells and 33308 nets in the released database
    [INFO FLW-1003] eco1: 573 cells and 573 nets added, 130 of the cells scan flops
    [INFO FLW-1005] eco1: gate_clock clknet_1_1__leaf_clock_tap3_clock
    [INFO FLW-1023] eco1: 585 cells on free sites, 0 of them with another net's wire over a pin
    [INFO FLW-1007] eco1: 585 new cells placed, at most 11.368 um from their aims; no released cell moved
    [INFO FLW-1009] eco1: chain 16 takes 65 flops after u_status_crossing/hold\[9\]$_DFF_P_
    [INFO FLW-1009] eco1: chain 17 takes 33 flops after u_cordic/g_iteration\[3\].y_in\[7\]$_DFF_P_
    [INFO FLW-1009] eco1: chain 18 takes 32 flops after u_status_crossing/status_out\[17\]$_SDFF_PP0_
    [INFO FLW-1018] eco1: 5032 flops, 21 ungated leaf nets, mean clock arrival 531.4 ps (estimate, with derates)
    [INFO FLW-1019] eco1: load_flag on clock_balance_net_3845123, whose flops are 8.1 ps from the mean
    [INFO FLW-1019] eco1: drain_flag on clock_balance_net_3845123, whose flops are 8.1 ps from the mean
    [INFO FLW-1020] eco1: core_clk flops clocked from 499.1 to 573.5 ps, the new ones from 520.0 to 563.0 ps (estimate, with derates)
    [INFO FLW-1024] eco1: 589 cells added, 646 nets touched
    [INFO FLW-0971] eco route: 646 touched nets, 9 more cross the new pins on M1 V1 M2, 66 wires removed
    [INFO FLW-0979] eco route: pass 1 holds 33180 nets as fixed shapes
    [INFO DRT-0199]   Number of violations = 814.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0975] eco route: pass 1 took 1451 s and left 0 markers
    [INFO FLW-0977] eco route: wires of 657 nets removed, 655 nets routed differently from the start, 1461 s
    [INFO ANT-0002] Found 0 net violations.

The graft is 573 cells: 130 flops (2 port flags, 64 counter and snapshot
flops, 32 hold and 32 ring-side flops of the crossing), 4 clock gates and
the logic. The script adds a clock buffer behind each new gate and beside
each of the crossing's two gated-clock buffers, buffers for scan enable
(one a bank), the resets and the horizon's end, and a hold buffer on each
link back into a released chain, so 585 cells are placed; the pre-route
repair adds one hold buffer. The four gates hang beside the crossing's hold
gate on its clock net, and each drives its 16 flops through a BUFx12f as
the released gates do, so with placement estimates the new flops are
clocked inside the released window (520.0 to 563.0 ps against 499.1 to
573.5 ps, with derates). The flags went to the ungated leaf near the ports
whose flops are clocked nearest the clock's mean. The crossing's 32 new hold
flops all went to chain 16 (the script's split between chains 16 and 17
tested an escaped name and kept a value from an earlier loop; the chains
are 2,458, 2,427 and 277 long, which the scan check accepts, and the split
is to be mended before the release run).

The first sign-off run on this database (``eco1.odb``) passed every check
but two:

* electrical: 9 pins over 320 ps at SS, on long nets of small new drivers,
  worst ``eco1/scan_link_17/A`` at 436.5 ps and the drain flag's output at
  408.8 ps (the flags sit at the ports, 80 um and more from the counters,
  and chain 17's link back into the released chain is placed at its far
  end).
* routing: 30 corner-spacing items on M2 to M4, each between a rerouted
  wire and a held one, and 8 end-of-line and spacing items between one new
  flop's pin (``u_status_crossing/status_out[20]``) and a held net. The
  router does not check corner spacing against the held shapes, as the
  trial had found with the router's own check.

Hold and slew from this session's extraction are far from sign-off's on
these long nets: the flow's report gives -29.8 ps of hold on the scan link
into the drain flag and at most one slew over 320 ps, where sign-off's
slack check passes (worst hold +26.2 ps in shift at SS) and its electrical
check finds nine.

The last repair
---------------

``make eco1-fix`` extracts the ECO stage's database in a session of its own
and repairs only the ECO's cells and nets (every released cell and every net
that reaches one is ``dont_touch``). Since this session's extraction reads
far less slew than sign-off's on long wires, nets of small new drivers are
found by length (over 40 um) and get a BUFx4f beside the driver::

    [INFO FLW-1060] eco1 fix: setup 7.922662557684977 ps, hold -29.793112540619635 ps
    [INFO FLW-1066] eco1 fix: 1 pins over the slew limit
    [INFO FLW-1067] eco1 fix: eco1_u_port_wait/_0_ drives 218.7 um, buffered beside it
    [INFO FLW-1067] eco1 fix: eco1_u_port_wait/u_drain_counter/_027_ drives 134.9 um, buffered beside it
    [INFO FLW-1068] eco1 fix: 6 long nets buffered
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-1063] eco1 fix: 7 cells added, 14 nets touched
    [INFO FLW-0971] eco route: 14 touched nets, 17 more cross the new pins on M1 V1 M2, 24 wires removed
    [INFO FLW-0975] eco route: pass 1 took 2259 s and left 0 markers
    [INFO FLW-0977] eco route: wires of 31 nets removed, 31 nets routed differently from the start, 2269 s

A first version of this stage ran ``repair_design`` and ``repair_timing`` on
the extracted parasitics alone. It saw one slew over the limit and could not
buffer the hold path, and changed nothing. The route pass costs about as
much for 31 nets as for 657, since the router's first iterations still
cover the whole die.

Sign-off's electrical, slack, clocks, frozen and routing checks on this
database (``--only``, so goals had no die area to judge and failed for that
alone): electrical passes, setup +10.0 ps at SS and hold +6.6 ps at FF,
port skew 20.9 ps, 596 cells added and 670 nets rerouted, and routing finds
43 items (35 corner-spacing items, 3 on M2, 31 on M3 and 1 on M4, and the 8
at ``status_out[20]``).

The router check and route
--------------------------

``make eco1-drc`` runs the router's own check (``drt::check_drc``) in 12
areas around the 596 new cells and their 651 nets, on the released database
(19 items there, which sign-off does not flag) and on the repaired one, and
routes again both nets of every item that the released database lacks, with
the rest held. A first start stopped at once (``STA-0138``: the route setup
reads the constraints, which the session had not read). The second was
started at the end of the session; its result is not recorded here.

Before and after
----------------

=========================================  ================  ================  ================
figure                                     released top      ECO stage         last repair
=========================================  ================  ================  ================
cells added, resized, removed, moved       (start)           589, 0, 0, 0      596, 0, 0, 0
nets rerouted (sign-off ``frozen``)        (start)           655               670
router markers after the ECO's routes      0                 0                 0
sign-off routing items                     0                 38                43
sign-off DRC items                         0                 29                not run
setup at SS                                +14.8 ps          +11.1 ps          +10.0 ps
hold at FF                                 +6.5 ps           +6.4 ps           +6.6 ps
clock insertion at SS (own check)          551.6 ps          553.0 ps          not run
block skew SS, TT, FF (own check)          96.1, 78.5, 74.6  97.3, 79.6, 75.7  not run
new flops' arrival at SS (own check)       (none)            455.6 to 553.0    not run
port skew at SS                            23.0 ps           20.9 ps           20.9 ps
slew, worst                                307.6 ps          436.5 ps          passes
power on the workload                      140.384 mW        140.404 mW        not run
=========================================  ================  ================  ================

The ECO stage's figures are from a whole sign-off run and the own checks on
its netlist and SPEF. The own clock check's group figures put the top's
4,887 core flops, the new ones among them, from 455.6 to 537.2 ps at SS. A
first run of the scan check stopped on a Verilator link error in its
hierarchical build; run again in an empty work folder it passed for all 19
chains.

Not done in this session: sign-off of the last repair's and the router
check's databases as a whole, the own checks on them, ``--record`` of the
ECO's figures, and the from-empty run of release 1.1.

Second layout: the mends of the release 1.1 build
-------------------------------------------------

The tile's final stage ran twice in this build, which started from an empty
build folder at ``861c9b2``. Its rule makes ``final.odb`` and ``final.gds``
together, and its ``mv`` of the database wrote to ``$@``, which in a grouped
rule names the target that make was asked for. The build reached the stage
through the GDS, so the first run moved the database onto ``final.gds``.
The rules now name the file that each command writes (``649b273``), and the
stage ran again from the same route.

The ECO was laid out again on a new build of the released top, from an
empty build folder, with these changes to its RTL patch and stage:

* ``horizon_active`` is ``busy`` in the patched RTL, so that a load data
  beat held by a horizon is taken two edges after the horizon's end. In the
  released netlist ``horizon_active`` is an inverter
  (``u_batch_sched/_484_``) of the AND of the idle state and round due; the
  stage connects the inverter to the idle state and adds no cell. The
  script checks that structure first and stops otherwise; run a second
  time on an already changed netlist it stops::

      [ERROR FLW-1011] eco1: horizon_active is not the inverse of idle and round due (u_batch_sched/_484_, u_batch_sched/_376_ on u_batch_sched/_009_ u_batch_sched/_010_)

* Long nets of small new drivers get their BUFx4f before the repair, found
  by the placed span, so the last-repair stage and its route pass leave the
  build (``flow/rbd_grad_eco1/eco1_fix.tcl`` stays in the tree and ran at
  ``861c9b2`` as ``make eco1-fix``).
* The crossing's 32 new hold flops are split between chains 16 and 17 by
  bit, and each chain's link buffer sits beside the chain's last new flop
  and drives the way back.
* The router check stage reads the ECO stage's database and runs a second
  round of check and route.

A trial of the stage up to its route on the released top's first routed
database (``final.odb``, before its last repair) crashed once the fillers
were gone::

    [INFO FLW-1007] eco1: 585 new cells placed, at most 11.368 um from their aims; no released cell moved
    Signal 11 received
     2# odb::dbInst::destroy(odb::dbInst*) in /usr/local/bin/openroad.bin

The link buffer's site had been taken from the filler index made before
``remove_fillers``, and taking it destroyed a filler that was already gone.
The index of fillers is now dropped once they are removed. The second trial
ran to the route and was stopped there::

    [INFO FLW-1009] eco1: chain 16 takes 49 flops after u_status_crossing/hold\[9\]$_DFF_P_
    [INFO FLW-1009] eco1: chain 17 takes 49 flops after u_cordic/g_iteration\[3\].y_in\[7\]$_DFF_P_
    [INFO FLW-1009] eco1: chain 18 takes 32 flops after u_status_crossing/status_out\[17\]$_SDFF_PP0_
    [INFO FLW-1027] eco1: eco1__063_ spans 117.0 um, buffered beside its driver
    [INFO FLW-1027] eco1: eco1__002_ spans 145.4 um, buffered beside its driver
    [INFO FLW-1028] eco1: 6 long nets buffered
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-1024] eco1: 599 cells added, 658 nets touched


The ECO stage on the released top of this build (``make eco1``, 6
threads, 20:21 to 21:14 UTC)::

    [INFO FLW-1012] eco1: u_batch_sched/_484_ drives horizon_active from u_batch_sched/_138_, u_batch_sched/_483_ has no load
    [INFO FLW-1007] eco1: 585 new cells placed, at most 11.368 um from their aims; no released cell moved
    [INFO FLW-1009] eco1: chain 16 takes 49 flops after u_load_port/loads_done\[0\]$_SDFFE_PP0N_
    [INFO FLW-1009] eco1: chain 17 takes 49 flops after u_cordic/g_iteration\[3\].y_in\[7\]$_DFF_P_
    [INFO FLW-1009] eco1: chain 18 takes 32 flops after u_status_crossing/status_out\[17\]$_SDFF_PP0_
    [INFO FLW-1028] eco1: 6 long nets buffered
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-1024] eco1: 598 cells added, 658 nets touched
    [INFO FLW-0975] eco route: pass 1 took 1796 s and left 0 markers
    [INFO FLW-0977] eco route: wires of 663 nets removed, 661 nets routed differently from the start, 1807 s

The router-check stage
~~~~~~~~~~~~~~~~~~~~~~

The stage's first start ran its two checks side by side while the released
top's sign-off ran; the machine ran out of memory and the kernel killed one
session (``Out of memory: Killed process ... (openroad.bin)``,
13.5 GB resident). The checks now run one after the other. The second
start:

======================  ========================  ==============================
step                    found                     then
======================  ========================  ==============================
check, released top     33 items in 13 areas      (the reference)
check, ECO stage        76 items, 43 new: corner  71 nets routed again, 0
                        spacing (33 on M3, 2 on   markers, 62 differently from
                        M4, 1 on M2), 4 EOL       before (2,546 s)
                        keep-out and 3 spacing
                        on M2
check after round 1     62 items, 29 new          round 2 stopped for time
======================  ========================  ==============================

Each round routes both nets of every new item again with the rest held, so
it removes the items it targets but the new wires meet other held wires'
corners: 43 new items went to 29. The method converges slowly, since the
router does not check corner spacing against the held shapes at all. Round
2 was stopped 5 minutes into its route at the end of the session, and the
first round's database was finished by the stage's own report and GDS steps
(``6_1_fill.odb`` = ``route_1.odb``) and judged as ``eco1_drc.odb``. A
stage that reaches no new item needs the corner check inside the route:
either the nets near the new wires kept as ordinary routing, which the
router checks, with their wires kept unless a violation moves them, or a
last round that routes every net of the remaining items' neighbourhood.

Sign-off of the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run without ``--release`` (``-j 14``, 22:25 to 22:51 UTC) on the
first round's database gave ``SIGNOFF OPEN rbd_grad_eco1 (not signed off):
28 passed; open: routing, drc, record``. Frozen counts 598 cells added,
none removed, resized or moved, and 691 nets rerouted; goals pass (power
140.40 mW). The DRC deck found 4 M2.S.6 and 16 M3.S.6 corner-to-corner
items, the routing check's corner items. The own checks on its netlist
and SPEF pass: clock insertion 553.2 ps at SS, block skew 97.5, 79.8 and
75.8 ps, flat timing (setup +14.1 ps at SS, hold +0.4 ps at FF, the 24
accumulate loops at least 254.4 ps of setup and 9.7 ps of hold; in shift,
hold through the tiles' ``scan_en`` pins +275.0 ps at SS and +160.6 ps at
FF), SLVT 10.8%, channels 11.664 um and scan shift through all 19
chains. The sign-off lines::

    PASS  electrical   13 of 13 items passed, 91 s
    PASS  slack        39 of 39 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  frozen       5 of 5 items passed, 135 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 641 s
    OPEN  routing      5 of 8 items passed, 860 s
            fail rules/Corner_Spacing/M2: 6 in .../routing/violations.txt: eco1__030_ and eco1_u_port_wait/u_drain_counter/u_count_gate/_0_ at 111.666 97.335 um, ...
            fail rules/Corner_Spacing/M3: 16 in .../routing/violations.txt: clknet_1_1__leaf_u_status_crossing/hold_clk and net4562 at 112.707 99.839 um, ...
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: eco1__164_ and eco1__166_ at 113.914 95.748 um
    PASS  mutants      2 of 2 items passed, 1061 s
    OPEN  drc          3 of 5 items passed, 1555 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (55.47, 139.49) in rbd_grad, ...
            fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (116.38, 99.48) in rbd_grad, ...

==========================================  ================  ================  ================
figure                                      released top      earlier layout    second layout
==========================================  ================  ================  ================
cells added (sign-off ``frozen``)           (start)           589 (596)         598
sign-off routing items                      0                 38 (43)           23
sign-off DRC items                          0                 29 (not run)      20
nets rerouted (sign-off ``frozen``)         (start)           655 (670)         691
signal slew over 320 ps at SS               0                 9 (0)             0
setup at SS, worst                          +14.8 ps          +11.1 ps          +10.5 ps
hold at FF, worst                           +6.5 ps           +6.4 ps           +0.4 ps
==========================================  ================  ================  ================

The earlier layout's figures are its ECO stage's, with its last repair's in
parentheses. The worst hold of the second layout is the scan path from
``u_load_port/loads_done[0]`` into the first new flop of chain 16
(``u_status_crossing/hold[25]``): it passes, with little margin, since the
flow's estimates put it above the repair's margin and sign-off's extraction
does not. The routing items are all corner spacing, between wires that the
ECO's rounds routed and wires they held, or between two wires routed in
different rounds, in the spine from x 41 to 128 um and y 88 to 140 um.


Third layout: nets near the rerouted ones kept as routing
----------------------------------------------------------

The router checks no corner spacing from the corners of the held shapes: in
the first round's check every new corner item paired a net that the round
routed with one that it held, and none paired two nets routed in the same
detailed route. In the router-check stage's rounds the signal nets whose
wires lie within 1 um of the rerouted nets' guides (on the guide's layer)
now stay ordinary routing; the rest, clock nets included, is held as
before. The router leaves wires that it finds in place in its first three
iterations (incremental mode) and moves them only at a marker, so the kept
nets are checked in full without being routed again. The ECO stage itself
is unchanged, and its database of the second layout is reused.

A trial round on the second layout (37 nets of its 29 new items, 4,493
nets kept) reached 22 markers in its fourth iteration and 1 after it, none
of them corner spacing; the last one was a clock net kept as routing
against a held wire::

    [INFO FLW-0975] eco route: pass 1 took 3653 s and left 1 markers
    violation type: Metal Spacing
        srcs: net:clknet_0_u_drain_port\/data_clk net:eco_route_held

Its second detailed route in the same session started from 25,873 markers:
the router still had the first route's held shapes. Clock nets are now held,
each round runs one detailed route, and what it leaves goes to the next
round's check (a net left without a wire is routed there too); the last
round must leave nothing. A first attempt to keep the near nets in the ECO
stage's own route too (4,372 nets kept) stopped after an hour on a pin
without access point (``DRT-1231`` at ``u_cordic/g_iteration[5].x_in[10]``,
SE pin) and was stopped; the ECO stage keeps its method.

``make eco1-drc`` at ``daa893c`` (6 threads, 01:24 to 03:25 UTC):

======================  ========================  ==============================
step                    found                     then
======================  ========================  ==============================
check, released top     33 items in 13 areas      (the reference)
check, ECO stage        76 items, 43 new          71 nets routed again, 4,197
                                                  kept, 0 markers, 97 nets
                                                  routed differently (3,290 s)
check after round 1     52 items, 19 new: corner  27 nets routed again, 3,587
                        spacing 11 (4 with a      kept, 0 markers, 28 nets
                        held clock net), EOL      routed differently (2,947 s)
                        keep-out 4, same-net
                        spacing 3, width 1
======================  ========================  ==============================

Keeping the near nets took the first round's new items from 29 to 19. What
is left pairs a rerouted wire with a held clock net, or with a held net
beyond the 1 um margin that a kept net reached when the router moved it.

Sign-off of the third layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run with ``--record`` (``-j 14``, 03:25 to 03:59 UTC) printed
``SIGNOFF FAIL rbd_grad_eco1 (not signed off): 28 passed; failed: record;
open: routing, drc``. Record failed only because its pending row had nothing
left under it once the run wrote its figures to ``runs/signoff.csv``
(``nothing fails under the pending row rbd_grad_eco1:record: remove the
row``); the row is removed and the run was not repeated. Frozen counts 598
cells added, none removed, resized or moved, and 826 nets rerouted. The
routing check's 24 items lie mostly outside the 13 areas of the stage's own
check, in the differencer's part of the spine, where nets that the router
moved met held wires::

    OPEN  routing      5 of 9 items passed, 1220 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_differencer/_3180_ and u_differencer/net4302 at 54.221 150.795 um
            fail rules/Corner_Spacing/M3: 19 in .../routing/violations.txt: clknet_4_0_0_u_jac_mem1/g_write_stage.held_clk and jac_write_data[26] at 46.899 136.680 um, ...
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net5354 and u_differencer/net4304 at 61.969 157.140 um
            fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: u_differencer/_0826_ and u_differencer/entry[64] at 61.296 159.103 um, ...
    OPEN  drc          3 of 4 items passed, 2028 s
            fail rule/M3.S.6: 19 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (42.04, 146.04) in rbd_grad, ...

==========================================  ================  ================  ================
figure                                      second layout     third layout      limit
==========================================  ================  ================  ================
sign-off routing items                      23                24                0
sign-off DRC items                          20                19                0
nets rerouted (sign-off ``frozen``)         691               826               2,500
setup at SS, worst                          +10.5 ps          +10.7 ps          0
hold at FF, worst                           +0.4 ps           +0.6 ps           0
flat timing: design setup SS, hold FF       +14.1, +0.4 ps    +14.1, +0.6 ps    0
==========================================  ================  ================  ================

The own checks pass on this layout (clock tree, flat timing in both modes,
SLVT share, channels, scan shift). Scan shift first failed with ``fault:
chain 16: the list has 0 flops, the netlist 2442``: make had deleted the
ECO stage's chain list (``scan_chains.txt``) when the interrupted ECO stage
run above was stopped, since that run had already written it. The stage's
script was run again on the same inputs until it had written the list
(``chain 16 takes 49 flops after u_load_port/loads_done[0]``, as before)
and was then stopped; with that list all 19 chains pass.

A trial round with no net held (``-hold 0``, the 27 nets of round 1's new
items) stopped after 67 minutes on a pin without access point at the same
cordic flop's SE pin as above, with 1,881 and 1,691 markers in its first two
iterations. Next: the stage's check over every area that a round's routed
and moved nets cover, not only the areas around the new cells; and for a
round with no net held, the wires of the nets at that cordic pin removed
before the route, as the route itself does after such a stop.

Fourth layout: released wiring back on needlessly changed nets
--------------------------------------------------------------

**The whole top checked.** The router's check of the whole top in eight
vertical strips (the clean stage's ``check`` step, 12 threads, about 3.5
minutes a database) found 188 items on the released top and 215 on the
third layout. Of the third layout's new items, 24 name two nets; 22 of them
are sign-off's routing items (its three end-of-line items on M5 are one item
here), and two were not reported by sign-off (end-of-line keep-out on M3
between ``eco1_u_port_wait/u_drain_counter/_107_`` and
``u_load_port/net3737``, corner spacing on M2 between ``eco1__159_`` and
``net7681``). In four strips the check found two more items, on
``jac_read_memory`` at a strip's edge. Four such checks started side by
side (about 18 GB each) ran out of memory and the kernel killed two; the
stage runs them one after the other.

**A trial of routes that move no kept net** (``53c492f``): rounds that route
both nets of each new item (a clock net only when the item has no other),
with every net within 1 um kept as routing, clock nets included, and the
router stopped after its incremental iterations (0 to 2), in which it routes
only nets without a wire. Round 1 routed 42 nets with 7,360 kept in 2,617 s
and left 523 markers; its check found 22 of the 24 old items gone and 25
new ones, five of them shorts. Sign-off's routing check alone (``--only
routing``) on that database reported 11 corner-spacing items on M3, a cut
short, end-of-line items on M4, a spacing item against VSS and four shorts.
The second round was stopped and the method dropped.

**Cause.** Among sign-off's 24 items were pairs of nets whose wire segments
and vias were exactly the released ones. Their DEF shows what changed: the
router, which writes back every net that it keeps as ordinary routing,
added a patch to a via, such as ``NEW M3 ( 12537 144348 ) RECT ( -9 -34 9
-17 )`` on ``net3835``, whose corner is the marker at (12.546, 144.311) um
against ``net8461``. It checks such patches, and the kept nets that it moves
at its markers, against the nets that it routes but not against the corners
of the held wires. Of the 826 nets that sign-off's ``frozen`` counted as
rerouted in the third layout, 598 are the new cells' nets, 85 differ from
the released top only by patches (96 added, 1 removed) and 143 were routed
differently, 83 of them with their pins unchanged. Thirteen of the 24 items
name a net of the 85.

**The clean stage** (``make eco1-clean``, ``flow/rbd_grad_eco1/eco1_clean.tcl``
and ``restore_nets.py``, at ``6ceac6f``, 12 threads, 08:20 to 08:47 UTC)
starts from the third layout's database and:

=====================================  ======================================
step                                   result
=====================================  ======================================
released wiring put back (DEF          167 nets: 85 changed only by patches,
compare, ``read_def``)                 82 routed differently with pins
                                       unchanged; 1 clock net with a
                                       non-default rule left as routed
check 1                                74 new two-net items, 6 of one net:
                                       released wires meet the ECO's
ECO's wiring back on restored nets     21 nets
that a new item names
check 2                                11 new two-net items, 3 of one net
ECO's wiring back again                8 nets, 3 of them not given back
                                       before (24 in all; 143 nets keep
                                       the released wiring)
check 3                                4 new two-net items, 3 of one net
patches at those items' markers        3 patches on 3 nets
dropped
check 4                                2 new two-net items, 2 of one net
patches given back to a trimmed net    1 net (``_107_``: its item changed
that check 4 names                     from end-of-line keep-out to corner
                                       spacing without the patch)
check 5 (the stage's last)             2 new two-net items, 3 of one net
=====================================  ======================================

The last check's items are the two that sign-off did not report on the
third layout's identical wires, and three of one net each on the ECO's own
nets (end-of-line keep-out and spacing on M2 of ``eco1__164_``, width on M3
of ``_107_``), present since the first layout
(``build/rbd_grad_eco1/reports/eco1_clean_left.txt`` and
``eco1_clean_nets.txt``). A whole sign-off run on the database after the
restore and before the patch step was stopped once routing had reported:
everything that had run passed (slack, frozen, LVS, IR among them) except
routing, with two corner-spacing items on M3, both at a patch that the
router had written on a routed net (the scan enable buffer's net of the load
counter against ``_050_`` at (112.491, 91.339) um, and
``u_differencer/net4301`` against ``_0541_`` at (58.383, 129.359) um). The
patch step was added for them.

Sign-off of the fourth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean stage's database (``build/rbd_grad_eco1/eco1_clean.odb``,
``.gds``) is now the one that sign-off, the own checks and the hand-off
take (``ECO1_LAST = eco1_clean``). Its whole sign-off with ``--record``
(``-j 14``, 08:49 to 09:22 UTC, commit ``6ceac6f`` with the pending rows
removed) printed ``SIGNOFF PASS rbd_grad_eco1: 30 passed; not applicable:
antenna, rebuilt, faults, record``. Frozen counts 598 cells added, none
removed, resized or moved, and 683 nets rerouted (826 in the third layout);
routing finds 0 violations, 0 shorts and 0 opens over the whole top; the
DRC deck finds 0 items in the 292 of the die's 1,458 windows that it runs
(its default draw; ``--seed`` draws others). Setup +10.7 ps at SS
(``load_valid`` to the load port's word gate), hold +0.6 ps at FF (the scan
link from ``u_load_port/loads_done[0]`` into ``u_status_crossing/hold[25]``),
power 140.40 mW. The run's lines::

    signoff 1.6d: rbd_grad_eco1 (block, asap7); logs in /var/cache/corrib-rbd/b1/signoff/rbd_grad_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        39 of 39 items passed, 93 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  corners      11 of 11 items passed, 107 s
    PASS  crossings    10 of 10 items passed, 111 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  frozen       5 of 5 items passed, 132 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  macros       19 of 19 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  sdc          23 of 23 items passed, 344 s
    PASS  power        4 of 4 items passed, 440 s
    PASS  rtl          6 of 6 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  routing      6 of 6 items passed, 597 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_knot_cycles=1920 bench_horizon_cycles=61758 synth_cells=24263 die_area_um2=1.4231e+05 core_area_um2=1.3545e+05 cell_area_um2=4733.3 wire_length_um=3.309e+05 power_mw=140.4 period_ns=0.9375 setup_slack_ns=0.010664 hold_slack_ns=0.00056 timed_endpoints=29791 exceptions=17 excepted_endpoints=5937 max_delays_ns=0.9375
    SIGNOFF PASS rbd_grad_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks on its netlist and SPEF (``make -k checks-top`` with the
ECO's database, chain list and sign-off folder, 09:22 to 09:36 UTC) pass:
clock insertion 553.2 ps, block skew 97.5, 79.8 and 75.8 ps at SS, TT and
FF; flat timing setup +14.1 ps at SS and hold +0.6 ps at FF, the 24
accumulate loops at least 254.4 ps of setup and 9.7 ps of hold; in shift,
hold through the tiles' ``scan_en`` pins +275.0 ps at SS and +160.6 ps at
FF; SLVT 10.8%; channels 11.664 um; scan shift through all 19 chains.

The DRC deck's default draw covers 292 of the die's 1,458 windows. A second
draw (``signoff run --only drc --seed 2``, ``-j 6``, 09:39 to 10:24 UTC,
its own ``--out``) passed as well: 0 items in its 292 windows. ``make
handoff`` then ran on this build at ``6acedb6`` and passed (the top with
ECO 1's views in ``build/handoff/rbd_grad/``, the Liberty check of the
tile's views at SS, TT and FF).
