# Corrib-RBD

Corrib-RBD is the rigid-body dynamics gradient unit of a robot-control SoC.
For every knot of a model-predictive control horizon it computes the 7x14
Jacobian of joint torque with respect to joint position and velocity of a
7-joint arm, by central differences around recursive Newton-Euler inverse
dynamics. Eight hardened RNEA tiles (`rnea_tile`) run in lockstep, fed by top
logic and five SRAMs in a spine between them (`rbd_grad`). The block is built
on ASAP7 for 1.0667 GHz (937.5 ps).

![rbd_grad, routed with the tiles merged](runs/rbd_grad_layout.png)

The picture is the routed 3-lane top after its last repair, with the routed
tiles merged (`runs/rbd_grad_backend_5.rst`); `runs/rnea_tile_layout.png`
shows the tile.

## Status

**Both levels are signed off: `SIGNOFF PASS` for `rnea_tile` and for
`rbd_grad` with the release bars, and every own check passes,** in the run
of release 1.0.1 (`runs/release_1.0.1.rst`): one command, `make -j2 signoff
SIGNOFF_ARGS="-j 14 --release"`, in a fresh clone of `3a0eb6a` with an
empty build folder, rebuilt both levels and signed them off in 4 h 32 min
on 15 cores. Every figure below comes from that run. Each verdict counts
the checks that passed and names those with nothing to judge; nothing is
pending.

- `rnea_tile` (3 lanes): 28 checks passed, 6 not applicable (frozen,
  macros, antenna, rebuilt, levels, faults). Routed with no router marker
  and taken as routed (`TILE_LAST=final`). Setup +28.2 ps at SS, hold
  +8.0 ps at FF, clock slew 51.2 ps at TT, signal slew 234.4 ps at most, IR
  drop 0.26% (VDD) and 0.25% (VSS). Its Liberty views carry early
  clock-to-output arcs, and `make handoff`'s Liberty check matches every
  port's setup and hold to the tile's extracted timing at SS, TT and FF.
- `rbd_grad`: 30 checks passed, 4 not applicable (frozen, antenna,
  rebuilt, faults). Routed on early views of the tile's global route (0
  markers), then repaired on the routed tile's views (`make top-eco`: 11
  slew drivers to SLVT, the 4 earliest clock leaves to RVT, 4 slew and 5
  hold buffers) and routed again from its global routes (0 markers); taken
  at that stage (`TOP_LAST=eco`). Setup +14.8 ps at SS, hold +6.5 ps at FF,
  signal slew 307.6 ps, port skew 23.0 ps, clock slew 56.2 ps at TT, DRC,
  LVS, IR (VDD 1.73%, VSS 2.11%), levels, mutants 28 of 30, gatesim 22 of
  22, record (the figures of `runs/signoff.csv`).
- Known weaknesses, none of them a failed check: the top's back end is
  built on early tile views that keep write_timing_model's one late
  clock-to-output arc (the last repair and sign-off take the routed views
  with early arcs); the kit ships no layout for its memories, so the five
  SRAMs (`fakeram_256x128` twice, `fakeram_256x64` twice, `fakeram7_128x64`)
  are empty cells in the GDS, which the SoC's memory layouts replace before
  the chip's DRC and LVS, and their power and timing are the kit's
  estimates (`doc/integration.rst`); the
  tile views' setup and hold checks carry no OCV derate, which the top's
  last repair answers with 15 ps more hold at the tiles' clock pins and the
  flat timing check answers in full.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| knot interval | at most 1,920 cycles (3 lanes) | 1,920 | top bench `workload` |
| 32-knot horizon | at most 63,360 cycles | 61,758 | top bench `workload` |
| results | bit-exact to the model | 8 tile and 15 top runs pass on RTL; the tile's 10 and the top's 22 gate-level runs pass | signoff `bench`, `gatesim` |
| recursion bound | at most 7 cycles | 6 on 29 marked loads, 7 on one; 7 at most over 288 loads measured | RTL assertion, `make recursion-report` (tile bench test `extremes`) |
| setup at SS, 5% OCV, 28 ps | slack at least 0 | tile +28.2 ps; top +14.8 ps | release 1.0.1 run at `3a0eb6a` |
| hold at SS and FF | slack at least 0 | tile +8.0 ps at FF; top +6.5 ps at FF | release 1.0.1 run at `3a0eb6a` |
| port skew | at most 46.9 ps | tile 18.5 ps; top 23.0 ps | signoff `clocks` |
| clock slew | at most 60 ps at TT | tile 51.2 ps; top 56.2 ps | signoff `clocks` |
| signal slew | at most 320 ps | tile 234.4 ps; top 307.6 ps | signoff `electrical` |
| clock insertion | at most 595 ps | 551.6 ps at SS, extracted | own check `check-clock-top` |
| clock skew, block and tile | at most 100 ps and 80 ps | block 96.1 ps at SS, 78.5 TT, 74.6 FF; tile 35.2 ps at SS | own checks `check-clock-top`, `check-clock-tile` |
| flat timing, 24 accumulate loops | slack at least 0 at SS and FF | loops pass (setup 254.4 ps, hold 9.7 ps at least); design setup +19.4 ps at SS, hold +5.4 ps at FF | own check `check-flat-top` |
| scan shift | every chain | 19 chains pass | own check `check-scan-top` |
| tile utilization at RTL freeze | 58% | 57.9% of the core by synthesized cells; 65% after route | own check `check-channels` |
| channels between tiles | at most 12 um | 11.664 um | own check `check-channels` |
| coverage | tile and top bars | tile 99.0% lines, 97.5% branches; top 99.7%, 98.7% | signoff `coverage` |
| mutants | at least 26 of 30 | tile 27, top 28 | signoff `mutants` |
| SLVT share | at most 35% a level | tile 1.1%, top 10.4% | own checks `check-vt-tile`, `check-vt-top` |
| IR drop | 2.5% top, 0.5% tile | top VDD 1.73%, VSS 2.11%; tile 0.26%, 0.25% | signoff `ir` |
| DRC, LVS | clean | tile passes both; top passes both | signoff `drc`, `lvs` |

## Releases

Release 1.0.1 (tag `v1.0.1`, commit `3a0eb6a`) is the block of the run
`runs/release_1.0.1.rst`: from a fresh clone with an empty build folder,
`make -j2 signoff SIGNOFF_ARGS="-j 14 --release"` rebuilt both levels in
one command, gave `SIGNOFF PASS` at both with the release bars (their record
checks compare the figures of `runs/signoff.csv`), and every own check
passed; `make handoff` then wrote every view and passed the Liberty check at
SS, TT and FF. Against release 1.0 it changes no RTL and no layout step, and
its layout gave release 1.0's figures: the tile's Liberty views gain early
clock-to-output arcs, the build runs from an empty folder in one parallel
make, and the locked limits gain the die-area goals.

Release 1.0 (tag `v1.0`, commit `c1b365d`, `runs/release_1.0.rst`) was
signed off on stages built step by step in the build folder, with the
tile's Liberty output hold up to 21.0 ps optimistic.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rnea_schedule_pkg.sv` is generated by `model/make_vectors.py` |
| `model/` | bit-exact reference model, RNEA program and its schedule, vector generator |
| `tb/` | self-checking benches of both levels, and the SRAM models |
| `tests/` | model tests, the four-state reset check, and generated vectors in `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | the physical-design flow: a small Tcl library, one folder a level, and `rbd_grad_eco1/` for ECO 1 |
| `scripts/` | own checks: floorplan and scan targets, four-state reset simulation |
| `signoff/` | sign-off configuration of each level, of the top with ECO 1, and the locked limits |
| `eco/` | ECO 1's change to the released RTL and benches, as a patch, and its design file |
| `runs/` | table of runs, a record of each run that decided something, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model
tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`
on the tile, the released top and the top with ECO 1 (on the patched copy
of the RTL that `make eco1-source` writes), the tile's flow through global
placement with its checks, and `signoff run --early` at both levels.

`make help` lists the flow targets. `make -j3 signoff SIGNOFF_ARGS=--release`
rebuilds every level from a clean checkout and an empty build folder to
GDS, ECO 1 included, runs the whole sign-off on `rnea_tile`, `rbd_grad`
and `rbd_grad_eco1`, and the own checks (clock tree, flat timing, SLVT
share, channels and utilization, scan shift) on the tile and both tops.
With `-j3` the top's back end runs beside the tile's detailed route, the
tile's sign-off beside the top's back end, and the released top's sign-off
and checks beside ECO 1's stages; each part leaves its exit code in
`build/signoff/status/`, and the target fails if any part failed.
`SIGNOFF_ARGS` passes options such as `--record` or `--release` to every
sign-off run, whose job counts are set in the Makefile. Release 1.0.1's
run of both levels took 4 h 32 min from empty with the sign-offs one after
another (`runs/release_1.0.1.rst`); a from-empty run with ECO 1 has not
been made yet, and its stages add about 1 h 10 min on 6 threads after the
top's last repair (route 40 min, last repair 35 min, check and route of new
violations about 45 min, from the runs in `runs/rbd_grad_eco1.rst`), then
ECO 1's sign-off. Stages are stamped by the content of their inputs, with
paths relative to the checkout, so a build folder is reused from any
checkout of the same content.

The tile is taken as routed (`TILE_LAST=final`); `make tile-eco` and
`TILE_LAST=eco` remain for a repair. The top is built on early views of the
tile's global route, and its last repair (`make top-eco`, `TOP_LAST=eco`)
takes the routed tile's views and routes the whole top again from its
global routes. ECO 1 then runs on that database: `make eco1` (cells,
places, scan, repair and route), `make eco1-fix` (last repair from
extracted parasitics) and `make eco1-drc` (router check around the new
cells and a route of the nets it names), whose result
(`build/rbd_grad_eco1/eco1_drc.odb`, `.gds`) is the delivered top. `make
handoff` collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF,
SDC, timing reports, flat timing and the Liberty check) in
`build/handoff/`: the top with ECO 1 in `rbd_grad/`, the released top of
1.0.1 in `rbd_grad_1.0.1/`. It fails if the Liberty check fails at any
corner.
