rnea_tile, second back end: balanced gated branches and a routed tile
======================================================================

The first back end stopped in detailed routing, in its third pass after
more than 90 minutes (``rnea_tile_backend_1.rst``). This run restarts from
the placed database of that run with three changes, all from the stage of
the clock tree on (``flow/rnea_tile/closure.mk``), 8 threads.

Changes
-------

Gated branches. The tree builder takes the 133 clock gates as sinks and
builds a tree behind each, but it does not balance those trees against each
other. ``flow/rnea_tile/balance_gates.tcl`` now runs after the tree and
before repair. It groups the flops by the gate that clocks them, and puts a
chain of BUFx2 cells ahead of each gate whose latest flop is more than 12 ps
early (one BUFx2 measured 23.3 ps)::

   balance: 133 gated branches, flops from 252.4 to 313.7 ps before
   balance: BUFx2_ASAP7_75t_L adds 23.3 ps
   balance: 111 delay cells, flops from 280.6 to 313.7 ps after

So the spread of clock arrival at the flops fell from 61 to 33 ps (SS,
placement parasitics, no derates), and the latest arrival stayed where it
was.

Hold cells. Nearly every hold violation is a scan link (QN straight to the
next SI). The platform bars the HB delay cells along with the other
fractional drives, so repair had used two or three buffers for many links.
The RVT HB cells are now allowed in the repair after the tree, and the hold
margin is 6 ps instead of 8 (flat timing at the top takes 4 to 6 ps of it).

Layer adjustment. The global router now keeps 50% of M2, 40% of M3, 25% of
M4 and 10% of M5 and M6 free, in place of 25% everywhere, so that longer
nets go up and the lower metals stay for pin access
(``flow/rnea_tile/route_setup.tcl``).

Clock tree and global route
---------------------------

=============================  ==============  ==============
figure                         back end 1      back end 2
=============================  ==============  ==============
hold endpoints after the tree  4,547           4,459
hold cells added at the tree   5,538           4,460
cell area added by them        5.2%            5.9%
setup after the tree (ps)      +5.7            +5.5
hold cells at global route     264             113
setup after global route (ps)  +5.0            +5.0
M2 demand / capacity           163k / 305k     123k / 202k
M5 + M6 demand                 30k             64k
=============================  ==============  ==============

The hold cells fell by a fifth in number, but the HB cells are larger, so
their area rose. The global route had no overflow.

Detailed route
--------------

The router finished with no marker after six passes, in 2 h 24 min on 8
threads (peak 18.8 GB)::

   Start 0th optimization iteration.   Number of violations = 16730.   29:39
   Start 1st optimization iteration.   Number of violations = 2348.    41:06
   Start 2nd optimization iteration.   Number of violations = 1789.    38:26
   Start 3rd optimization iteration.   Number of violations = 32.      23:06
   Start 4th guides tiles iteration.   Number of violations = 2.        2:07
   Start 5th guides tiles iteration.   Number of violations = 0.        0:29

=========  ==============================  ==============
layer      back end 1, after pass 2 (um)   back end 2 (um)
=========  ==============================  ==============
M2         70,466                          58,941
M3         99,978                          89,867
M4         79,977                          82,723
M5         8,888                           18,590
M6         8,296                           16,472
=========  ==============================  ==============

The first pass took 22% less time and left 18% fewer markers than in back end
1, and the second pass left 2,348 in place of 3,551. The passes are still
long, so the lower metals remain the limit for this tile's routing time.

Final database and the last repair
-----------------------------------

``make tile-final`` wrote the GDS and timed the routed tile from extracted
parasitics, SS and FF each with its own copy of the SPEF (flow constraints,
scan controls free)::

   func  slow  setup worst slack    -15.5 ps
   func  slow  hold  worst slack     16.8 ps
   func  fast  setup worst slack    306.1 ps
   func  fast  hold  worst slack      1.9 ps
   func setup tns -33.1 ps, hold tns 0.0 ps
   cells 57007: LVT 44.9%, RVT 54.5%, SLVT 0.6%

The worst setup paths run from the sequencer's read-slot registers to the
operand registers of lane 2 in unit 1 (``multiplicand[6]``, -15.5 ps).

The last repair (``make tile-eco``) first stopped on RSZ-0089, because the
script read no per-layer wire values, which repair needs for its length
limits. With those read, repair closed setup at +0.2 ps (two Vt swaps) and
added 10 hold buffers, and 38 nets lost their wires. The router then did
not route those nets alone: it assigned tracks to every wire of the tile
again and reported 609,069 markers a third of the way through its first
pass, so it was stopped. Why the routed nets were not kept is not found yet.
The views, the picture and the whole sign-off of this run therefore come
from the final database (``TILE_LAST=final``), with the -15.5 ps above.

Whole sign-off
--------------

``signoff run signoff/rnea_tile.toml -D stage=final --record``, both modes,
SS, TT and FF, 14 minutes::

   SIGNOFF FAIL rnea_tile (not signed off): 23 passed; failed: slack, clocks,
   electrical; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

==========  =======  ==========================================================
check       verdict  figure
==========  =======  ==========================================================
slack       FAIL     setup -15.5 ps at SS in func, 4 of 13,933 endpoints;
                     hold +1.9 ps at FF
clocks      FAIL     clock slew 62.7 ps at TT against 60 ps at 5 flops; skew
                     34.7 ps, port skew 19.5 ps
electrical  FAIL     signal slew over 320 ps at 102 (SS) to 134 (FF) pins of
                     the force file, worst 367 ps
drc         PASS     0 markers in 36 of 150 windows (16,020 in 15 rules that
                     stock blocks break too, not judged)
lvs         PASS     metal and vias traced to the cells' pins
ir          PASS     0.43% against the tile's 0.5%
power       PASS     19.4 mW on the tile bench's stream run
placement   PASS     68.6% of the core after scan, tree and repair
==========  =======  ==========================================================

Logic, function and structure (bench, coverage, mutants, gatesim, equiv,
rtl, crossings, structure, size) pass as well. The own checks on the same
netlist and SPEF (``make -k checks-tile TILE_LAST=final``) give a clock
insertion of 288.5 ps and a skew of 36.2 ps at SS (31.6 ps at FF), which
pass; flat timing of the tile alone fails on the same -15.5 ps, while all six
accumulate loops pass (+283.9 ps setup at SS, +33.7 ps hold at SS and
+10.1 ps at FF); the SLVT share is 0.6%, and the scan shift simulation
passes through both chains (3,541 and 3,542 flops).

Next: a slew limit of 320 ps for the tile's repair, as the top's route
set-up has; the force file's read-select nets to be buffered; and the ECO's
routing to keep the nets it did not touch.
