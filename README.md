# Corrib-RBD

Corrib-RBD is the rigid-body dynamics gradient unit of a robot-control SoC.
For every knot of a model-predictive control horizon it computes the 7x14
Jacobian of joint torque with respect to joint position and velocity of a
7-joint arm, by central differences around recursive Newton-Euler inverse
dynamics. Eight hardened RNEA tiles (`rnea_tile`) run in lockstep, fed by top
logic and five SRAMs in a spine between them (`rbd_grad`). The block is built
on ASAP7 for 1.0667 GHz (937.5 ps).

![rbd_grad, routed with the tiles merged](runs/rbd_grad_layout.png)

The picture is the routed 3-lane top with the routed tiles merged
(`runs/rbd_grad_backend_4.rst`); `runs/rnea_tile_layout.png` shows the tile.

## Status

**Not signed off.** Neither level has a `SIGNOFF PASS` yet. Figures below
come from the runs named in each row: the tile built from commit `53f8645` and signed off at `9715329`
(`runs/rnea_tile_backend_4.rst`), the top built from `eb42872` and signed off at `20bd99a`
(`runs/rbd_grad_backend_4.rst`); sign-off figures from the runs
named in `runs/README.rst`.

- `rnea_tile` (3 lanes): routed with no router marker (3 h 22 min on 8
  threads) and taken as routed (`TILE_LAST=final`). Flow report from
  extracted parasitics: setup +27.1 ps at SS, hold +7.6 ps at FF. Its whole
  sign-off run passes slack, clocks, DRC, LVS, routing and the rest except
  electrical: one force-file net reaches 330.4 ps of slew at FF on 22 pins
  against 320 (SS passes). The last repair (`make tile-eco`) would buffer
  that net, but its router re-routes the whole tile whenever it has a change
  to route, so it was stopped, and a Vt swap of the driver alone was not
  enough.
- `rbd_grad`: synthesized again, placed and routed on early views of the
  tile's global route (0 router markers after 2 h 50 min on 6 threads) and
  taken as routed (`TOP_LAST=final`), since its last repair on the routed
  tile's views found 4,197 endpoints under its 20 ps hold margin and its
  router would route the whole top again. A whole sign-off run of the routed
  top with the routed tile's views and GDS (commit `20bd99a`) passes
  electrical, equiv, LVS, IR (VDD 1.73%, VSS 2.11% against 2.5%), macros,
  bench, coverage, crossings and the constraint checks. Open: hold -1.0 ps at
  FF on one scan link, port skew 49.8 ps against 46.9 at one register, and
  clock slew 75.3 ps at TT on the Jacobian write stage's bank (10 pins).
  DRC fails on 4 M6.W.3 markers near two clock taps, and mutants pass;
  the run's verdict is `SIGNOFF FAIL` (25 checks pass).
- `signoff/pending` lists every open item with its figure and cause.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| knot interval | at most 1,920 cycles (3 lanes) | 1,920 | top bench `workload` |
| 32-knot horizon | at most 63,360 cycles | 61,758 | top bench `workload` |
| results | bit-exact to the model | 8 tile and 15 top runs pass on RTL; the tile's 10 gate-level runs pass | signoff `bench`, `gatesim` |
| recursion bound | at most 7 cycles | 6 on 29 marked loads, 7 on one | RTL assertion, schedule report |
| setup at SS, 5% OCV, 28 ps | slack at least 0 | tile +27.1 ps; top meets (+21.8 ps in the flow's report) | sign-off runs at `9715329` and `20bd99a` |
| hold at SS and FF | slack at least 0 | tile +7.6 ps at FF; top -1.0 ps at FF on one endpoint | sign-off runs at `9715329` and `20bd99a` |
| port skew | at most 46.9 ps | tile passes; top 49.8 ps at SS on one register | signoff `clocks` |
| clock slew | at most 60 ps at TT | tile 64.2 ps at 9 pins; top 75.3 ps at 10 pins | signoff `clocks` |
| signal slew | at most 320 ps | tile 330.4 ps at FF on one net, SS passes; top passes | signoff `electrical` |
| clock insertion | at most 595 ps | 543.7 ps at SS, extracted | own check `check-clock-top` |
| clock skew, block and tile | at most 100 ps and 80 ps | block 115.8 ps at SS (fails), 91.9 TT, 80.9 FF; each tile 38.4 ps | own check `check-clock-top` |
| flat timing, 24 accumulate loops | slack at least 0 at SS and FF | loops pass (setup 225.7 ps, hold 10.2 ps at least); design hold -1.4 ps at FF on one scan link | own check `check-flat-top` |
| scan shift | every chain | 19 chains pass | own check `check-scan-top` |
| tile utilization at RTL freeze | 58% | 57.9% of the core by synthesized cells; 65% after route | own check `check-channels` |
| channels between tiles | at most 12 um | 11.664 um | own check `check-channels` |
| coverage | tile and top bars | tile 99.0% lines, 97.5% branches; top 99.7%, 98.7% | signoff `coverage` |
| mutants | at least 26 of 30 | tile 27, top passes | signoff `mutants` |
| SLVT share | at most 35% a level | tile 0.9%, top 11.2% | own checks `check-vt-tile`, `check-vt-top` |
| IR drop | 2.5% top, 0.5% tile | top VDD 1.73%, VSS 2.11%; tile passes | signoff `ir` |
| DRC, LVS | clean | tile passes both; top LVS passes, DRC 4 M6.W.3 markers | signoff `drc`, `lvs` |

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
a clean checkout to GDS and runs the whole sign-off and then `make -k checks`
(clock tree, flat timing, SLVT share, channels and utilization, scan shift).
The tile is taken as routed (`TILE_LAST=final`), because the last repair's
router re-routes the whole tile once it has any change to route; `make
tile-eco` and `TILE_LAST=eco` remain for a repair. The top is built on early
views of the tile's global route, which lets it run beside the tile's
detailed route, and its last repair (`make top-eco`) takes the routed tile's
views. The tile takes about 4 hours to its views on 8 threads, most of it
in detailed routing, and the top about 3.5 hours on 6. `make handoff`
collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, timing
reports and the Liberty check) in `build/handoff/`.
