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
the new paths and routes only what it touched.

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
