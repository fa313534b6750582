rbd_grad, fourth back end: memory clocks, shift constraints, early views
=========================================================================

The top was synthesized again (the differencer's packed banks changed after
back end 3's synthesis) and built with 6 threads from commit ``53f8645``
(clock changes from ``eb42872``), on early views of back end 4's globally
routed tile (``make top-tile-views``). The changes answer back end 3's
partial sign-off.

Memory clocks
-------------

Back end 3 hung each SRAM's clock pin on the leaf net of its nearest
ungated flop. A memory's 25 fF at the end of 14 to 40 um of wire slowed the
leaf's edge (67.2 ps at TT at ``u_cordic/valid[20]``, against 60), and the
balancing took that late memory as its tap's latest register, so the other
flops of the leaf stayed early (``u_load_port/state[0]`` 59 ps before the
port registers' mean, against 46.9). Extracted, on back end 3's database::

   clkbuf_1_1__f_clock_tap6_clock_regs/Y   slew 23.7 ps
   u_cordic/valid[14]$_SDFF_PP0_/CLK       slew 25.0 ps
   u_cordic/valid[20]$_SDFF_PP0_/CLK       slew 67.2 ps   (on the branch to the memory)
   u_link_mem/u_macro/clk                  slew 68.9 ps   (21 um north of the buffer)

A first fix put a buffer at each memory's pin, behind the leaf buffer. The
memories then came 40 ps after their flops (608 and 620 ps at the tree
stage), and the tree stage stopped once on ``EST-0104`` because the buffers
were inserted before the parasitics were estimated. Now each memory has a
buffer of its own on the input net of its leaf, at the leaf's level of the
tree, and the taps are balanced on their flops alone::

   [INFO FLW-0964] clock: tile flops 525.3 to 575.4 ps at SS (tile tree 193.3 to 226.2)
   [INFO FLW-0965] clock: clock_tap0 registers 517.9 to 581.1 ps, mean 564.7

Shift constraints
-----------------

Back end 3 missed hold in shift by 245 ps on 4,848 SE pins: the shift
constraints gave ``scan_en`` an early budget from the ring clock too, whose
registers are clocked about 250 ps before the core's. Each clock's budget now
reaches only its own domain's registers (two false paths through
``scan_en`` between the clocks, which are asynchronous).

Early views
-----------

The top is now built on views of the tile's globally routed database and
repaired at its last stage on the routed tile's views, so that its back end
runs beside the tile's detailed route. The abstract LEF is the same in both.
The early views' output arcs still count the output load twice (27 to 30 ps
too long, found after this top was placed), which makes hold on the tile's
outputs look better than it is until the last repair.

Tree and global route
---------------------

The tree stage ended at -57.4 ps of setup, on ``scan_en`` to a clock gate's
test enable under the flow's 300 ps budget, which the global route's
constraints set to 0. Global route: no overflow, setup +10.2 ps at the 5 ps
margin, 4,235 hold buffers at the tree and 385 at global route.

Shift constraints, second form
------------------------------

The first form cut ``scan_en``'s budget of one clock from the other clock's
registers with whole false paths, and CI's early sign-off then failed
``constrained``: the paths from ``scan_en`` into the other domain had no
bound. A bound by ``set_max_delay`` would have to cover the 4 ns budget,
above the specification's largest ``set_max_delay`` of one core period. The
second form keeps those paths' setup check at the shift period and drops
only their hold relation (``set_false_path -hold``), as for the other
crossings; the early sign-off then passes ``constrained``, ``sdc`` and
``exceptions``. Synthesis reads the functional constraints alone, so the
shift constraints left the top's synthesis inputs at the same time, and the
stage stamps of this build were written again for that list rather than
synthesizing the same netlist again.

Route and sign-off
------------------

Detailed route: 0 markers after 2 h 50 min (8,661, 876, 511, then 5 for
several passes). The flow's report of the routed top on the early views::

   func  slow  setup worst slack     21.8 ps
   func  fast  hold  worst slack     -2.5 ps
   shift fast  hold  worst slack     -2.5 ps

The last repair (``make top-eco``) read the routed tile's views: setup
-0.4 ps, hold -1.0 ps, and 4,197 endpoints under its 20 ps hold margin. Its
router would route the whole top again for that, as it does the tile's, so
it was stopped, and the routed top is taken as it is (``TOP_LAST=final``).

``signoff run signoff/rbd_grad.toml -D stage=final -j 5``, with the routed
tile's views and GDS, from commit ``20bd99a`` (its pending rows those of
back end 3)::

   OPEN  slack     hold/func/FF: -0.001023 ns, u_feeder/bcast_jobs[48]$_SDFF_PP0_/QN to u_batch_sched/round_knot[1]$_SDFFE_PP0P_/SI; 1 of 11757 endpoints miss
   OPEN  slack     hold/shift/FF: -0.001023 ns, the same endpoint; 1 of 16903 endpoints miss
   OPEN  clocks    port_skew/func/SS/core_clk: 0.049814 ns (at most 0.046875), u_load_port/write_valid$_SDFF_PP0_/CLK at 0.4397, mean 0.4895; 1 of 285 port registers over
   OPEN  clocks    slew/func/TT: 75.34 ps (at most 60), u_jac_mem0/g_write_stage.held_data[82]$_DFF_P_/CLK; 10 of 5036 pins over
   PASS  electrical, equiv, lvs, ir (VDD 1.73%, VSS 2.11%), macros, bench 15 of 15,
         coverage, crossings, constrained, sdc, exceptions, power, grid and more

Against back end 3, shift hold went from -245.3 ps on 4,848 pins to
-1.0 ps on one scan link, func hold from -8.9 ps on up to 74 endpoints to
-1.0 ps on that same link, port skew from 59.1 ps on 2 registers to
49.8 ps on one, and the clock slew at ``u_cordic/valid[20]`` is gone. A new
clock-slew miss sits on the Jacobian memory's write-stage bank (75.3 ps),
a gated bank added by the write stage.

Own checks
----------

``make -k check-clock-top check-flat-top check-scan-top
TOP_SIGNOFF_DIR=build/signoff/rbd_grad_final`` on that run's netlists and
parasitics, with ``check-vt-top`` and ``check-channels``::

   FAIL skew across the block: 115.8 ps, limit 100          (SS; spine 427.9 to 543.7 ps, tiles 473.2 to 535.1 ps)
   PASS insertion 543.7 ps at SS (limit 595); TT skew 91.9 ps, FF 80.9 ps; every tile 38.4 ps (limit 80)
   PASS flat timing at SS: 24 accumulate loops, worst setup 225.7 ps, worst hold 33.9 ps
   FAIL flat timing at FF: design hold -1.4 ps (the scan link above); loops pass, hold 10.2 ps at least
   PASS scan shift: 19 chains of rbd_grad
   PASS SLVT share: 11.2% of 30641 cells of rbd_grad, limit 35%
   PASS channels: widest 11.664 um of 6, limit 12 um; tile utilization at RTL freeze 57.9%

The block's clock skew fell from 281.7 ps (6-lane build) to 115.8 ps. Its
latest register is the Jacobian write stage's bank, the same bank that
misses the clock slew, so the next tree stage should start there.

The same sign-off run, finished after the text above was first written::

   FAIL  drc      rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (41.18, 146.58), (40.97, 146.58), (201.29, 122.83) and 1 more
   PASS  mutants  2 of 2 items passed
   OPEN  levels   rnea_tile: build/signoff/rnea_tile/report.json says FAIL
   FAIL  record   the recorded figures are back end 2's
   SIGNOFF FAIL rbd_grad (not signed off): 25 passed; failed: drc, record; open: slack, clocks, levels

The M6.W.3 markers lie near clock taps 0 and 5 and are most likely vertical
M6 jogs of the clock trunk's double-width rule; not yet traced.
