# Corrib-RBD

Corrib-RBD is the rigid-body dynamics gradient unit of a robot-control SoC.
For every knot of a model-predictive control horizon it computes the 7x14
Jacobian of joint torque with respect to joint position and velocity of a
7-joint arm, by central differences around recursive Newton-Euler inverse
dynamics. Eight hardened RNEA tiles (`rnea_tile`) run in lockstep, fed by top
logic and five SRAMs in a spine between them (`rbd_grad`). The block is built
on ASAP7 for 1.0667 GHz (937.5 ps).

![rbd_grad placement](runs/rbd_grad_layout.png)

## Status

**Not signed off.** Both levels are routed to GDS and have had a whole
sign-off run, and neither gives `SIGNOFF PASS`. The RTL is frozen (see the
specification, RTL freeze). Figures below come from the runs recorded in
`runs/` (`rnea_tile_backend_2.rst`, `rbd_grad_backend_2.rst`), made from
commit `cb72e57` with the tile's final database (`TILE_LAST=final`).

- `rnea_tile`: routed with no router marker, GDS written. The whole sign-off
  passes 23 checks, DRC, LVS and IR drop among them, and fails three: setup
  -15.5 ps at SS on 4 endpoints (`slack`), clock slew 62.7 ps at TT against
  60 ps on 5 flops (`clocks`), and signal slew over 320 ps on 102 to 134 pins
  of the force file (`electrical`). The last repair on the routed tile closed
  setup in its repair step, but its router re-routed the whole tile and was
  stopped, so that repair is not in this layout.
- `rbd_grad`: routed with no router marker on early tile views, GDS written
  with the routed tile merged. Its whole sign-off run (on the tile's final layout) passes LVS,
  routing, electrical limits, power, the benches, coverage and mutants, and
  fails clocks (port skew 145 ps, clock slew 166 ps), IR drop (VSS 2.57%
  against 2.5%), gatesim (a tile assertion fires in cycle 0 on the top's
  synthesized netlist), equiv (the tiles' scan inputs, which the flow
  rewires), rtl (the check could not read the top's RTL), crossings (one
  stale entry of the configuration, since removed) and macros (the top was built on early
  tile views); slack (setup -30.4 ps at SS, shift hold -455.8 ps on
  scan_en) and levels are open in `signoff/pending`.
- The own checks: the accumulate loop closes in all 48 lanes in flat timing across
  both levels (+283.9 ps setup at SS, +10.1 ps hold at FF), but the flat
  design misses setup by 30.5 ps at SS; clock insertion reaches 702.5 ps at
  SS at a spine register (limit 595) and the block's skew is 281.7 ps (limit
  100), while each tile's is 36.2 ps; the scan shift simulation passes
  through all 2 chains of the tile and all 19 of the top; SLVT shares
  (0.6%, 10.6%), the channels (11.66 um) and the tile's utilization at
  freeze (58.0%) pass.
- `signoff/pending` lists every miss with its figure and cause.

The tile is larger than the plan's estimate: 53,324 cells at 6 lanes (39,510
at 3 lanes), so the tile is 143 x 90 um and the die 616 x 289 um rather than
460 x 240 um. We keep 6 lanes because 3 would miss the knot interval
(`runs/rnea_tile_lanes.rst`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| knot interval | at most 960 cycles | 960 | top bench `workload` |
| 32-knot horizon | at most 31,680 cycles | 31,041 | top bench `workload` |
| results | bit-exact to the model | all 10 top and 4 tile runs pass on RTL; the tile's netlists pass, the top's synthesized netlist fails (an RTL assertion of the tile at cycle 0) | signoff `bench`, `gatesim` |
| recursion bound | at most 7 cycles | 6 or 7 on all 30 marked loads | RTL assertion, schedule report |
| setup at SS, 5% OCV, 28 ps | slack at least 0 | tile -15.5 ps; top -30.4 ps (25 endpoints) | signoff `slack` |
| hold at SS and FF | slack at least 0 | tile +1.9 ps; top +2.2 ps in func, -455.8 ps in shift (scan_en) | signoff `slack` |
| accumulate loop, 48 lanes | closed in one cycle | tile alone, 6 lanes: +283.9 ps setup (SS), +10.1 ps hold (FF); all 48 lanes flat across both levels: +283.9 ps setup (SS), +10.1 ps hold (FF); the whole design flat: -30.5 ps setup at SS | `make checks` flat timing |
| clock insertion | at most 595 ps | tile alone 288.5 ps (SS); block, flat: 702.5 ps at SS at a spine register (557.5 at TT, 477.0 at FF); tile flops 564.5 to 637.6 ps at SS | `make checks` clock tree |
| clock skew in a tile | at most 80 ps | 36.2 ps (SS), 31.6 ps (FF) | `make checks` clock tree |
| clock skew, block | at most 100 ps | 281.7 ps at SS, 195.9 ps at FF | `make checks` clock tree |
| tile utilization at RTL freeze | 58% | 58.0% of the core by synthesized cells; 68.6% placed after scan, tree and repair | `scripts/channels.py`, signoff `placement` |
| channels between tiles | at most 12 um | 11.66 um | `scripts/channels.py` |
| SLVT share | at most 35% a level | tile 0.6%, top 10.6% | `scripts/vt_share.py` |
| static IR drop | 2.5% top, 0.5% tile | tile 0.43%; top VSS 2.57%, VDD within 2.5% | signoff `ir` |
| DRC, LVS | clean | tile both pass; top both pass (DRC on 360 of 1,798 windows; the memories are black boxes) | signoff `drc`, `lvs` |
| cells | tile 52,000, top 30,000 planned | tile 53,324, top 23,168 (synthesis) | signoff `size` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rnea_schedule_pkg.sv` is generated by `model/make_vectors.py` |
| `model/` | bit-exact reference model, RNEA program and its schedule, vector generator |
| `tb/` | self-checking benches of both levels, and the SRAM models |
| `tests/` | model tests, the four-state reset check, and generated vectors in `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | the physical-design flow: a small Tcl library and one folder a level |
| `scripts/` | own checks: floorplan and scan targets, four-state reset simulation |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model
tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile's flow through global placement with its
checks, and `signoff run --early` at both levels.

`make help` lists the flow targets. `make signoff` rebuilds every level from
a clean checkout to GDS, the last repairs included, and runs the whole
sign-off and then `make -k checks` (clock tree, flat timing, SLVT share,
channels and utilization, scan shift). The tile's last repair does not
finish yet (its router re-routes the whole tile), so the runs above were made
with `TILE_LAST=final`, which gives the views, the top and sign-off the
tile's final database instead. A whole run takes about 2.5 hours for the
tile and 2 hours for the top on 8 and 6 threads, most of it in detailed
routing. `make -k checks TILE_LAST=final TOP_LAST=final` runs the own checks
on those databases, and `make handoff TILE_LAST=final TOP_LAST=final`
collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and
timing reports) in `build/handoff/`.
