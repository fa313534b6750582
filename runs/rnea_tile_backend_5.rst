rnea_tile, fifth back end: leaf clusters and fanout, signed off
================================================================

The tile was rebuilt from synthesis with 8 threads (``make tile-final``,
``make tile-views``) from commit ``6e57df0`` and signed off at ``fa66eb0``,
whose tile inputs are the same. Two settings changed against back end 4,
each answering one miss of its sign-off run.

Leaf clusters
-------------

Back end 4 missed the clock slew at TT (64.2 ps against 60) at the far
flops of one force-file leaf, whose BUFx12f drove 18 flops through about
30 um of routed wire with a 10.5 ps edge at its own output. The slope came
from the wire, so the tree builder now clusters at most 16 sinks within
20 um instead of 30 um (``flow/rnea_tile/closure.mk``).

Fanout in repair
----------------

Back end 4 missed the signal slew at FF (330.4 ps against 320) on one
force-file select net of 22 pins, 22% over its estimate. Repair now also
splits nets of more than 16 sinks (``set_max_fanout 16`` in
``constraints/rnea_tile_flow.sdc``), so no net carries that much wire from
one driver.

Flow
----

=========================  ============  ============
stage                      back end 4    back end 5
=========================  ============  ============
global route: setup, hold  +30.5, +10.0  +30.0, +10.0
global route overflow      0             0
detailed route             3 h 22 min    1 h 18 min
router markers             0             0
final: setup SS, hold FF   +27.1, +7.6   +28.2, +8.0
cell area (um2)            5,719         5,803
=========================  ============  ============

The router needed 7 passes (15,406 markers after the first, then 2,613,
2,040, 46, 5, 3, 0).

Sign-off
--------

The first whole run failed only because the pending list still held the
two slew rows with nothing under them. With the rows removed, the second
run (``signoff run signoff/rnea_tile.toml -D stage=final -j 8 --record``)
gave::

   figures: synth_cells=39514 die_area_um2=9607.4 core_area_um2=8756.4 cell_area_um2=5802.7
            wire_length_um=2.3021e+05 power_mw=10.541 period_ns=0.9375 setup_slack_ns=0.028195
            hold_slack_ns=0.007979 timed_endpoints=29362 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS rnea_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
                levels, goals, faults, record

=====================  =========================  =========================
item                   back end 4                 back end 5
=====================  =========================  =========================
clock slew at TT       64.2 ps, 9 pins over       51.2 ps
signal slew            330.4 ps at FF             234.4 ps at SS, 115.2 at FF
port skew at SS        passes                     18.5 ps
IR drop VDD, VSS       passes                     0.26%, 0.25%
mutants                27 of 30                   27 of 30
coverage               99.0% lines, 97.5% br.     99.0% lines, 97.5% br.
=====================  =========================  =========================

The three surviving mutants are tile 4, 12 and 27 of Verification,
section Mutants that survive: a clock-gate test enable stuck at 0, the reset term of the control gate's
enable inverted, and the force file's write enable stuck at 1.

Own checks
----------

``make -k checks-tile`` on this run's netlist and parasitics passes: clock
tree (insertion 255.1 ps at SS, 188.1 at TT, 156.8 at FF against 595; skew
35.2 ps at SS against 80), flat timing at SS and FF, SLVT share 1.1% of
42,474 cells, and the scan shift of both chains (2,934 flops each, 3,062
bits compared per chain).

What was not run
----------------

The tile's last repair (``make tile-eco``) was not run, since nothing was
left to repair. The Liberty check of the hand-off views was not run on this
database yet.
