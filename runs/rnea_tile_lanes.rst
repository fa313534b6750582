Trial synthesis: lanes per tile
===============================

The requirements accept 3 to 6 multiply-accumulate lanes a tile and plan 6.
Both sizes were synthesized at SS with the flow's settings (hierarchical,
``-noabc``, LVT first, DFFHQx4 barred), each with its own generated schedule.

=====  ======  =================  ==============  =================
LANES  II      cells (synthesis)  knot interval   horizon, 32 knots
=====  ======  =================  ==============  =================
6      240     53,324             960 cycles      31,041 cycles
3      480     39,510             1,920 cycles    61,758 cycles
=====  ======  =================  ==============  =================

The 6-lane count comes from ``build/rnea_tile/synth_stat.txt`` of the flow's
synthesis; the 3-lane count from the same flow on a scratch copy of the
package with ``LANES = 3`` and the 3-lane schedule (``python3 -m
model.schedule --lanes 3``). The cycle figures are the top bench's
``workload`` run at each size (``signoff run signoff/rbd_grad.toml --only
bench``).

Neither size is near the plan's estimate of 26,000 cells. The estimate left
out the force file, which is 21,170 cells at either size (80 entries of 54
bits with two read ports), and the program store.

First choice
------------

We first kept ``LANES = 6``, because it met the specification's knot interval
of 960 cycles and its 32-knot horizon of 31,680 cycles, which the 3-lane tile
misses by a factor of two. Its synthesized count was 3% over the 52,000 cells
that the size check takes for the tile, and well inside the 78,000 (1.5
times) that the check allows. The cost was a larger tile (142.992 x 90.180 um
at 58%) and die (615.60 x 289.44 um) than the plan's.

Decision
--------

The sizing rule of the trial netlist sets ``LANES``, within 3 to 6, to the
count nearest the planned size. 39,510 cells is 13,510 from 26,000, and 53,324
is 27,324 from it, so the tile has 3 lanes (``LANES = 3`` in the RTL package
and in ``model/schedule.py``). The requirements accept 1,920 cycles a knot at
3 lanes, and the locked goals follow it:

======================  ==============  ==============
goal                    at 6 lanes      at 3 lanes
======================  ==============  ==============
knot interval           960 cycles      1,920 cycles
32-knot horizon         31,680 cycles   63,360 cycles
======================  ==============  ==============

The horizon goal is 32 knot intervals and one more for fill. The 3-lane block
meets both on the bench (1,920 and 61,758 cycles). The tile is planned at
about 40,000 cells, its outline at 58% is 123.552 x 77.760 um, and the die
537.84 x 264.60 um.
