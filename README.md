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
(`runs/rbd_grad_backend_3.rst`); `runs/rnea_tile_layout.png` shows the tile.

## Status

**Not signed off.** The tile was re-sized from 6 to 3 lanes, because the
sizing rule takes the lane count nearest the planned cell count (39,514
cells at 3 lanes, 53,324 at 6) and the corrected goals accept 1,920 cycles a
knot at 3 lanes. The RTL freeze was declared again with the new outlines
(see the specification, RTL freeze). The tile below was built from commit
`dd35b2d` and the top from `88adfac`, as recorded in `runs/rnea_tile_backend_3.rst` and
`runs/rbd_grad_backend_3.rst`.

- `rnea_tile` (3 lanes): routed to GDS with no router marker (2 h 28 min on
  8 threads). The flow's timing of the routed tile from extracted parasitics
  meets setup by 12.3 ps at SS and hold by 1.9 ps at FF, so the last repair
  had nothing to do. Chains stitched by clock group took 153 hold buffers at
  the tree instead of 4,460. Its whole sign-off run (`TILE_LAST=eco`) fails.
  Slack (+12.3 ps SS, +1.9 ps FF) and clocks (clock slew now within 60 ps)
  pass but for the stale pending rows of the 6-lane tile, since removed;
  bench, coverage, equivalence, crossings, IR and 11 more pass; it fails
  mutants (25 of 30 against 26), gatesim (the bench's test_mode run expects
  scan_en alone to hold the outputs, which the scan netlist does not),
  DRC and routing (corner-to-corner spacing on M2 to M4, cause not found),
  LVS (9 M2 wires missing from the GDS), electrical (5 pins over 320 ps of
  slew, worst 353.9 ps) and record (the recorded figures are the 6-lane
  tile's).
- `rbd_grad`: routed with no router marker on early tile views (the
  tile's clock-tree database) and merged with the routed tile into GDS. A
  sign-off run of the checks that its fixes aim at (`--only clocks, slack,
  ir, electrical, macros, equiv, rtl, gatesim, placement`, tile's routed
  views) passes equiv, rtl, macros, IR (VDD 1.73%, VSS 2.11% against
  2.5%), electrical and placement. Setup meets by 20.3 ps at SS. It fails
  hold in func by 8.9 ps (tile outputs into the torque stages; the top's
  last repair on the routed tile's views has not run), hold in shift by
  245 ps (scan_en's budget from the ring clock, see the run record), port
  skew at SS (59.1 ps against 46.9 at 2 registers), clock slew at TT (67.2
  ps at 4 pins) and the new test_mode run in gatesim. The tile pins are
  clocked at 299 to 329 ps and the port registers at a mean of 503 ps at
  SS, against tile flops at 564 to 638 ps in the 6-lane build. DRC, LVS,
  benches, power and the rest of the top's sign-off were not run.
- The own checks (clock tree, flat timing of the 24 lanes, Vt share, scan
  shift, channels) have not been run at 3 lanes.
- `signoff/pending` lists every open item with its figure and cause.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| knot interval | at most 1,920 cycles (3 lanes) | 1,920 | top bench `workload` |
| 32-knot horizon | at most 63,360 cycles | 61,758 | top bench `workload` |
| results | bit-exact to the model | all 11 top and 5 tile runs pass on RTL | signoff `bench` |
| recursion bound | at most 7 cycles | 6 on 29 marked loads, 7 on one | RTL assertion, schedule report |
| setup at SS, 5% OCV, 28 ps | slack at least 0 | tile +12.3 ps; top +20.3 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | tile +1.9 ps at FF; top -8.9 ps in func, -245 ps in shift | signoff `slack` |
| port skew | at most 46.9 ps | tile passes; top 59.1 ps at SS (2 registers) | signoff `clocks` |
| clock slew | at most 60 ps at TT | tile passes; top 67.2 ps (4 pins) | signoff `clocks` |
| clock insertion | at most 595 ps | top tree-stage estimate 583.5 ps; extracted tile pins 299 to 329 ps, own check not run | `runs/rbd_grad_backend_3.rst` |
| clock skew, block | at most 100 ps | tree-stage estimate 101 ps; own check not run | `runs/rbd_grad_backend_3.rst` |
| tile utilization at RTL freeze | 58% | 57.9% of the core by synthesized cells; 65% after route | flow floorplan report |
| channels between tiles | at most 12 um | 11.664 um | `flow/rbd_grad/geometry.tcl` |
| coverage | tile and top bars | tile 99.02% lines, 97.53% branches; top 99.74%, 98.74% | signoff `coverage` |
| mutants | at least 26 of 30 | tile 25 (fails), top 28 | signoff `mutants` |
| SLVT share | at most 35% a level | tile 1.1% (flow report) | final report |
| IR drop | 2.5% top, 0.5% tile | top VDD 1.73%, VSS 2.11%; tile passes | signoff `ir` |
| DRC, LVS | clean | tile fails both (corner spacing, 9 M2 wires); top not run | signoff `drc`, `lvs` |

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
channels and utilization, scan shift). The tile's last repair exits at once
when the routed tile meets timing, as the 3-lane tile did; when it has work,
its router has re-routed the whole tile (a fault not yet found), and
`TILE_LAST=final` then gives the views, the top and sign-off the tile's
final database instead. The tile takes about 3 hours to its views on 8
threads, most of it in detailed routing. `make -k checks TILE_LAST=final TOP_LAST=final` runs the own checks
on those databases, and `make handoff TILE_LAST=final TOP_LAST=final`
collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and
timing reports) in `build/handoff/`.
