# Corrib-RBD

Corrib-RBD is the rigid-body dynamics gradient unit of a robot-control SoC.
For every knot of a model-predictive control horizon it computes the 7x14
Jacobian of joint torque with respect to joint position and velocity of a
7-joint arm, by central differences around recursive Newton-Euler inverse
dynamics. Eight hardened RNEA tiles (`rnea_tile`) run in lockstep, fed by top
logic and five SRAMs in a spine between them (`rbd_grad`). The block is built
on ASAP7 for 1.0667 GHz (937.5 ps).

![rbd_grad with ECO 1, routed with the tiles merged; the cells that ECO 1 added in yellow](runs/rbd_grad_eco1_layout.png)

The picture is the delivered top with ECO 1, drawn by `make eco1-image`
from the GDS that `make eco1-clean` wrote at `6ceac6f`. The 598 cells that
ECO 1 added are drawn in yellow and grown to 1.5 um a side so that they
show.

## Status

Release 1.0.1 is released and signed off: both levels give `SIGNOFF PASS`
with the release bars, and every own check passes. The top with ECO 1
(`rbd_grad_eco1`, the port wait counters LOAD_WAIT and DRAIN_WAIT, and a
load data beat held by a horizon taken two edges after the horizon's end)
gives `SIGNOFF PASS` and passes every own check, but it is not released.
Release 1.1, which delivers it, waits for a from-empty `make signoff` with
`--release` at all three configurations. That run takes about 4 h 30 min to
the released top's last repair and 3 h 20 min for ECO 1's three stages
before the ECO's sign-off, longer than one working session here.

`make -j3 signoff` has run to its end from a clean checkout and an empty
build folder, and exited with 0 (`runs/signoff_from_empty.rst`), without
`--release`. It took two invocations on one build folder: the first, in a
clean checkout of `7b61684`, was stopped at the end of its session during
ECO 1's router-check stage; the second, in a clean checkout of `9823c60`
(which changes only documents), took the stages that had ended and ran the
rest. Every stage gave the recorded figures; `rnea_tile`, `rbd_grad` and
`rbd_grad_eco1` gave `SIGNOFF PASS`, each with its record check against
`runs/signoff.csv` passed, and the own checks of the tile, the released top
and the top with ECO 1 passed. The whole target has not been run in a
single invocation, nor with `--release`.

The figures below come from one build, started from an empty build folder
at commit `861c9b2`. Later commits mend make rules, add the tile's sign-off
views and otherwise change only ECO 1's patch and stages and the documents.
Stages are stamped by their inputs' content, and at `aff2c36` make finds
every stage of that build up to date. The delivered top with ECO 1 is the
database that `make eco1-clean` wrote at `6ceac6f`. Its whole sign-off ran
with `--record` at `6ceac6f` (`runs/rbd_grad_eco1.rst`), `make handoff`
passed at `6acedb6`, and CI passed on a fresh clone with an empty HOME at
`0fb5ffd` (972 s); later commits change only the documents.

Known weaknesses of the delivered layouts:

- The router's own check of the whole top with ECO 1 finds 2 items between
  two nets that the released top does not have (end-of-line keep-out on M3
  between `eco1_u_port_wait/u_drain_counter/_107_` and `u_load_port/net3737`,
  corner spacing on M2 between `eco1__159_` and `net7681`), and 3 items of
  one net on the ECO's own nets. Sign-off's routing and DRC checks report
  none of them.
- Sign-off's DRC deck runs on a sample of the die's windows, 292 of 1,458
  in its default draw. A second draw of 292 (`--seed 2`) passed as well.
  Windows outside the two draws have not been run.
- The worst hold of the top with ECO 1 is +0.6 ps at FF, on the scan link
  from `u_load_port/loads_done[0]` into `u_status_crossing/hold[25]` (chain
  16). It passes with almost no margin, because the flow's own estimate put
  it above the repair's margin.
- The kit ships no layout for its memories, so the five SRAMs
  (`fakeram_256x128` twice, `fakeram_256x64` twice, `fakeram7_128x64`) are
  empty cells in the GDS. The SoC's memory layouts replace them before the
  chip's DRC and LVS, and their power and timing are the kit's estimates.
- The tile's Liberty views carry no OCV derate, and the early views that the
  top's back end is built on keep one late clock-to-output arc an output.
  The integration notes (section Tile timing views) give what that leaves
  out and how the top's last repair and the flat timing check answer it.

## Targets and results

The released column is release 1.0.1's from-empty run
(`runs/release_1.0.1.rst`). This build gave the same figures where its
sign-off ran. The ECO 1 column is the delivered top with ECO 1, from its
whole sign-off run and its own checks.

| target | specification | released (1.0.1) | top with ECO 1 | from |
|---|---|---|---|---|
| knot interval | at most 1,920 cycles (3 lanes) | 1,920 | 1,920 | top bench `workload` |
| 32-knot horizon | at most 63,360 cycles | 61,758 | 61,758 | top bench `workload` |
| results | bit-exact to the model | tile 8 and top 15 runs on RTL; 10 and 22 gate-level runs | 16 runs on RTL, 24 gate-level runs | signoff `bench`, `gatesim` |
| recursion bound | at most 7 cycles | 6 on 29 marked loads, 7 on one; 7 at most over 288 loads | tile unchanged | RTL assertion, `make recursion-report` |
| setup at SS, 5% OCV, 28 ps | slack at least 0 | tile +28.2 ps; top +14.8 ps | +10.7 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | tile +8.0 ps at FF; top +6.5 ps at FF | +0.6 ps at FF |  signoff `slack` |
| port skew | at most 46.9 ps | tile 18.5 ps; top 23.0 ps | 20.6 ps | signoff `clocks` |
| clock slew | at most 60 ps at TT | tile 51.2 ps; top 56.2 ps | 56.2 ps | signoff `clocks` |
| signal slew | at most 320 ps | tile 234.4 ps; top 307.6 ps | 309.7 ps | signoff `electrical` |
| clock insertion | at most 595 ps | 551.6 ps at SS | 553.2 ps at SS | own check `check-clock-top` |
| clock skew, block and tile | at most 100 ps and 80 ps | block 96.1 ps at SS, 78.5 TT, 74.6 FF; tile 35.2 ps | block 97.5, 79.8, 75.8 ps; tile 35.2 ps | own checks `check-clock-top`, `check-clock-tile` |
| flat timing, 24 accumulate loops | slack at least 0 at SS and FF | loops setup 254.4, hold 9.7 ps; design +19.4 ps, hold +5.4 ps | loops 254.4 and 9.7 ps; design +14.1 ps, hold +0.6 ps; shift into the tiles: hold +275.0 ps at SS, +160.6 ps at FF | own check `check-flat-top` |
| scan shift | every chain | 19 chains pass | 19 chains pass | own check `check-scan-top` |
| channels between tiles | at most 12 um | 11.664 um | 11.664 um (placement unchanged) | own check `check-channels` |
| coverage | tile and top bars | tile 99.0%, 97.5%; top 99.7%, 98.7% | 99.7%, 98.8% | signoff `coverage` |
| mutants | at least 26 of 30 | tile 27, top 28 | 28 | signoff `mutants` |
| SLVT share | at most 35% a level | tile 1.1%, top 10.4% | 10.8% | own check `check-vt-top` |
| IR drop | 2.5% top, 0.5% tile | top VDD 1.73%, VSS 2.11%; tile 0.26%, 0.25% | VDD 1.73%, VSS 2.11% | signoff `ir` |
| DRC, LVS | clean | both levels pass both | routing, DRC and LVS pass | signoff `drc`, `lvs`, `routing` |
| ECO: cells added, nets rerouted | at most 800 and 2,500 | | 598 and 683 | signoff `frozen`, `goals` |
| ECO: released cells moved or removed | none | | none | signoff `frozen` |
| power on the workload | at most 141.78 mW (ECO) | 140.38 mW | 140.40 mW | signoff `power` |

## Releases

| release | tag, commit | content | record |
|---|---|---|---|
| 1.1 | not made | ECO 1: port wait counters and the held-beat mend, on the routed top of 1.0.1 | `runs/rbd_grad_eco1.rst` |
| 1.0.1 | `v1.0.1`, `3a0eb6a` | tile views with early clock-to-output arcs, one parallel make from an empty folder, die-area goals in the locked limits; RTL and layout as 1.0 | `runs/release_1.0.1.rst` |
| 1.0 | `v1.0`, `c1b365d` | first release, signed off on stages built step by step; the tile's Liberty output hold is up to 21.0 ps optimistic | `runs/release_1.0.rst` |

The integration notes (section Release 1.1: port wait counters) list what
release 1.1 changes against 1.0.1 at the block's ports and in its
hand-off.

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

`make -j3 signoff SIGNOFF_ARGS=--release` rebuilds every level from a clean
checkout and an empty build folder to GDS, ECO 1 included (Status says how
it has run from a clean checkout), runs the whole
sign-off on `rnea_tile`, `rbd_grad` and `rbd_grad_eco1`, and runs the own
checks (clock tree, flat timing in both modes, SLVT share, channels and
utilization, scan shift) on the tile and both tops. Each part leaves its
exit code in `build/signoff/status/`, and the target fails if any part
failed. `SIGNOFF_ARGS` passes options such as `--record` or `--release` to
every sign-off run. Stages are stamped by the content of their inputs, with
paths relative to the checkout, so a build folder is reused from any
checkout of the same content. `make help` lists the flow targets, and
`make handoff` collects the hand-off views (GDS, LEF, Liberty, netlists,
SPEF, SDC, timing reports, flat timing in both modes and the Liberty check
of the tile's views) in `build/handoff/`, with the top with ECO 1 in
`rbd_grad/` and the released top in `rbd_grad_1.0.1/`.

| stage | make target | scripts | time | record |
|---|---|---|---|---|
| tile, to its routed database | `make tile-final` | `flow/rnea_tile/` | 1 h 46 min, 8 threads | `runs/rnea_tile_backend_5.rst` |
| top, to its last repair on the routed tile's views | `make top-eco` | `flow/rbd_grad/` | 4 h 9 min, 6 threads | `runs/rbd_grad_backend_5.rst` |
| tile views for the tops' sign-off and the hand-off (`scan_en` live) | `make tile-views-signoff` | `flow/rnea_tile/views.tcl` | 5 min with the layout flow's views | `runs/rbd_grad_shift_tiles.rst` |
| ECO 1 source: the released RTL and benches with ECO 1's change | `make eco1-source` | `eco/eco1.patch` | | `runs/rbd_grad_eco1.rst` |
| ECO 1: cells, scan, long-net buffers, repair and route | `make eco1` | `flow/rbd_grad_eco1/eco1.tcl`, `route.tcl` | 53 min, 6 threads | `runs/rbd_grad_eco1.rst` |
| ECO 1: two rounds of the router's check around the new cells and a route of the nets it names | `make eco1-drc` | `flow/rbd_grad_eco1/eco1_drc.tcl` | 2 h 1 min, 6 threads | `runs/rbd_grad_eco1.rst` |
| ECO 1: released wiring back on nets changed with their pins unchanged, the router's check of the whole top, patches dropped at its last items (the delivered top) | `make eco1-clean` | `flow/rbd_grad_eco1/eco1_clean.tcl`, `restore_nets.py` | 27 min, 12 threads | `runs/rbd_grad_eco1.rst` |
| sign-off of the top with ECO 1 | `make signoff` | `signoff/rbd_grad_eco1.toml` | 33 min, 14 jobs | `runs/rbd_grad_eco1.rst` |

The tile's and the top's times are those of the run from a clean checkout
(`runs/signoff_from_empty.rst`), in which the top started once the tile's
global route had given it early views and ran beside the tile's detailed
route; ECO 1's are from its own runs (`runs/rbd_grad_eco1.rst`). From
empty, release 1.0.1's run of both levels took 4 h 32 min with the
sign-offs one after another.

The tile has two sets of Liberty views. The layout flow's views hold
`scan_en` at 0. The sign-off views leave `scan_en` live, and both tops'
sign-off and the hand-off use them, so the top's shift
timing reaches the tiles' SE pins and clock-gate test enables. The tile is
taken as routed (`TILE_LAST=final`), and `make tile-eco` with
`TILE_LAST=eco` remains for a repair. The top is built on early views of the
tile's global route, and its last repair takes the routed tile's views and
routes the whole top again from its global routes.
