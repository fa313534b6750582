rbd_grad, fifth back end: gates, trunk rule, port registers, last repair
========================================================================

The top was built again from synthesis with 6 threads, from commit
``6e57df0`` with the trunk rule of ``fa66eb0``, on early views of back end
5's globally routed tile (``make top-tile-views``, now without the output
load), and signed off with the signed-off tile's views and GDS. The changes
answer the misses of back end 4's sign-off.

Changes
-------

Clock gates
   The RTL's gates are RVT ICGx1. The Jacobian write stage's gate drove its
   bank's flops at 75.3 ps of clock slew at TT, so every gate becomes an LVT
   ICGx2 before the tree is built, as in the tile (94 gates).

Trunk rule
   Double width on M6 left four M6.W.3 markers (an even multiple of the
   minimum width on a short piece) near two taps. The trunk now has triple
   width on M6 and M7 and minimum width on M5. On the first try the rule
   also covered the column nets, whose tile pins are reached on M5 in
   gcells that the tiles' M6 blockage leaves without capacity. Global
   routing then overflowed there (``usage 200`` against ``capacity 0`` at
   ``clock_column0_clock``) and dropped the rule from one net after each 30
   iterations (``GRT-0273``), about 10 minutes a net. Without the rule on
   the column nets, global routing has no overflow after 10 iterations.

Port registers
   After the taps are centred on the tiles' flops, each register at the
   load and drain ports that is more than 20 ps before the mean gets delay
   cells at its clock pin. A first version counted the clock gates of the
   port banks as registers and delayed whole banks (port registers up to
   599 ps against a mean of 566 ps); it now takes flops alone::

      [INFO FLW-0974] clock: 282 port registers 495.7 to 563.4 ps, mean 546.1
      [INFO FLW-0975] clock: 11 delay cells ahead of port registers, now 533.4 to 563.4 ps, mean 546.9

Hold margin
   15 ps instead of 10 in the flow, since back end 4 ended one scan link at
   -1.0 ps at FF after routing.

Flow
----

=========================  ============  ============
stage                      back end 4    back end 5
=========================  ============  ============
tree: setup, hold          -57.4, +10.0  +1.0, +15.0
global route               43 min        15 min
global route overflow      0             0
detailed route             2 h 50 min    1 h 29 min
router markers             0             0 (8,399, 834, 550, 12, 3, 3, 0)
final: setup SS, hold      +21.8, n/a    +16.3, +5.2 (flow report)
cells                      n/a           32,813 (SLVT 10.3%)
=========================  ============  ============

Sign-off of the routed top
--------------------------

``signoff run signoff/rbd_grad.toml -D stage=final -D tile_stage=final -j 14
--record`` at ``89bee68`` took 27 minutes. Every check passes except::

   FAIL  electrical  slew/func/SS: 1 pins over; worst u_east_stage/data_out[156]$_DFF_P_/SI 0.338 ns (at most 0.32)

and the pending rows of back end 4 with nothing under them (slack, port
skew, clock slew, DRC, record), which were removed. Against back end 4:

=====================  ===========================  ===========================
item                   back end 4                   back end 5
=====================  ===========================  ===========================
hold at FF             -1.0 ps, one scan link       +5.2 ps
setup at SS            passes                       +15.3 ps
port skew at SS        49.8 ps                      24.0 ps
clock slew at TT       75.3 ps, 10 pins over        57.5 ps
DRC                    4 M6.W.3 markers             passes
signal slew            passes                       338 ps at SS on one SI pin
IR drop VDD, VSS       1.73%, 2.11%                 1.73%, 2.11%
mutants                passes                       28 of 30
=====================  ===========================  ===========================

Own checks
----------

``make -k check-clock-top check-flat-top check-scan-top check-vt-top
check-channels`` on that run's netlists and parasitics:

- clock tree: insertion 552.6 ps at SS (limit 595), each tile's skew
  35.2 ps; block skew 101.5 ps at SS against 100 (the spine's flops 451.1
  to 538.7 ps, the tiles' 478.0 to 552.6 ps), 80.7 ps at TT and 75.4 ps at
  FF. Back end 4 had 115.8 ps at SS.
- flat timing: at SS every lane's accumulate loop and the design pass; at
  FF the loops pass (hold 9.7 ps at least) and the design misses hold by
  6.1 ps on one endpoint, ``scan_in[1]`` to the first flop of tile 0's
  chain (``u_file/g_slot[1].g_entry[15].value[10]`` SI). Sign-off times the
  same path on the tile's Liberty and passes it. The flat path shows a
  slow edge at the tile's clock pin (52.3 ps through the tile's first
  buffer at FF), which is the likely cause of the difference; not traced.
- scan shift through all 19 chains, SLVT share 10.3%, channels 11.664 um
  and utilization at freeze 57.9% pass.

Last repair, first attempt
--------------------------

``make top-eco`` on that database, with the repair's hold margin at 5 ps,
timed the top on the signed-off tile's views and found::

   [INFO FLW-0942] eco: setup 35.3 ps, hold 0.69 ps, 11 pins over the slew limit
   [INFO FLW-0943] eco: 9 drivers swapped to SLVT; setup 35.3 ps, hold 0.69 ps, 4 pins over the slew limit
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0941] eco: 12 nets routed again

Detailed placement moved cells by 3.0 um in all (2.2 um at most). The
router kept every other wire, as the probe had shown, but its first three
passes, which route only the nets without wires, left 1,714 and then 1,599
markers, and in the third pass it stopped::

   [ERROR DRT-1231] Pin u_cordic/g_iteration\[5\].x_in\[10\]$_DFF_P_/SE does not have access point

A cell moved by the legalizer most likely landed under wires of other nets,
which the router keeps as they are, and lost every way into that pin; not
traced. The repair needs either placement that moves no cell under existing
wires or the wires over moved cells ripped as well. It was not run again
then, so the top was taken at stage final and its slew miss stayed
pending.

Last repair, second attempt
---------------------------

``make top-eco`` at ``3655df9``, on the same routed database, with three
changes and the router started afresh:

- Clock floor: every buffer that drives ``core_clk`` flops clocked before
  456 ps at SS (arrival without the derates; the tiles' latest flop is at
  552.6 ps and the block's skew limit is 100 ps) becomes its RVT twin, with
  the same footprint and pins. A probe on the routed database had measured
  5.5 to 5.8 ps more delay through such a BUFx12f.
- Tile inputs: a tile's Liberty hold check holds its internal clock path
  undivided, so the top's late derate never reaches it. The repair keeps
  25 ps of hold uncertainty at the tiles' clock pins (the clock's 10 ps and
  15 for about 5% of the tile's 255 ps of insertion at SS); a probe found
  two tile inputs within that margin, ``scan_in[1]`` of tile 0 the worst.
- Slew is repaired to 310 ps, 10 ps under the limit.
- The router starts from the stored global routes on the whole top, all
  33,231 routed nets' wires removed, as the flow's own route does.

It found and did::

   [INFO FLW-0942] eco: setup 35.3 ps, hold -14.31 ps, 13 pins over the slew limit
   [INFO FLW-0943] eco: 11 drivers swapped to SLVT; setup 35.3 ps, hold -14.31 ps, 7 pins over the slew limit
   [INFO FLW-0946] eco: 4 clock leaves below 456 ps to RVT; setup 28.88 ps, hold -12.73 ps
   [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0941] eco: 17 nets routed again
   [INFO FLW-0944] eco: wires of all 33231 routed nets removed, routed again from their global routes

The first run of this attempt also sent the ring clock's leaves to RVT,
since it read every clock; it was stopped before routing, and the floor now
reads ``core_clk`` alone. Detailed placement moved cells by 6.2 um in all
(3.0 um at most). The router took 1 h 20 min on 6 threads, with markers
8,584, 916, 490, 17, 2, 2 and 0 (the flow's own route: 8,399, 834, 550,
12, 3, 3, 0), and no antenna violation. The flow's final report: setup
+16.6 ps at SS, hold +6.5 ps at FF, no TNS in either mode.

Whole sign-off (``signoff run signoff/rbd_grad.toml -D stage=eco -D
tile_stage=final -j 14 --record``, 25 minutes) passed every check; its one
failure was the pending slew row with nothing left under it, which was then
removed:

=====================  ===========================  ===========================
item                   stage final                  stage eco
=====================  ===========================  ===========================
setup at SS            +15.3 ps                     +14.8 ps (load_valid to the
                                                    load port's word gate)
hold at FF             +5.2 ps                      +6.5 ps
signal slew at SS      338 ps on one SI pin         307.6 ps (limit 320)
port skew at SS        24.0 ps                      23.0 ps
clock slew at TT       57.5 ps                      56.2 ps
IR drop VDD, VSS       1.73%, 2.11%                 1.73%, 2.11%
DRC, LVS               pass                         pass
=====================  ===========================  ===========================

Own checks on that run's netlists and parasitics (``make -k TOP_LAST=eco
check-clock-top check-flat-top check-scan-top check-vt-top
check-channels``), all pass:

- clock tree: insertion 551.6 ps at SS; block skew 96.1 ps at SS (the
  spine's flops 455.5 to 537.2 ps, earliest ``u_drain_port/read_pending``),
  78.5 ps at TT, 74.6 ps at FF; each tile's skew 35.2 ps.
- flat timing: at SS setup +19.4 ps and hold +13.9 ps, every accumulate
  loop passes (setup 254.4 ps, hold 33.3 ps at least); at FF hold +5.4 ps
  (``scan_in[1]`` into tile 0 now +5.9 ps, from -6.1), loops' hold 9.7 ps
  at least.
- scan shift through all 19 chains, SLVT share 10.4% of 32,850 cells,
  channels 11.664 um, utilization at freeze 57.9%.

The top is taken at this stage from here on (``TOP_LAST=eco``).
