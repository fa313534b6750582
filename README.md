# Corrib-RBD

Corrib-RBD is the rigid-body dynamics gradient unit of a robot-control SoC.
For every knot of a model-predictive control horizon it computes the 7x14
Jacobian of joint torque with respect to joint position and velocity of a
7-joint arm, by central differences around recursive Newton-Euler inverse
dynamics. Eight hardened RNEA tiles (`rnea_tile`) run in lockstep, fed by top
logic and five SRAMs in a spine between them (`rbd_grad`). The block is built
on ASAP7 for 1.0667 GHz (937.5 ps).

![rbd_grad with ECO 1, routed with the tiles merged; the cells that ECO 1 added in yellow](runs/rbd_grad_eco1_layout.png)

The picture is the routed top with ECO 1 (the port wait counters and the
held-beat mend), drawn from the fourth layout's GDS, which `make eco1-clean`
wrote at `6ceac6f` (`make eco1-image`, `runs/rbd_grad_eco1.rst`), with
the 598 cells that ECO 1 placed in yellow, grown to 1.5 um a side so that
they show: two flags at the load and drain ports on the west edge, the rest
in the spine beside the status crossing and the ring node.
`runs/rbd_grad_eco1_inset.png` shows that part of the spine as drawn,
`runs/rbd_grad_layout.png` the released top and `runs/rnea_tile_layout.png`
the tile.

## Status

Figures below come from one build, started from an empty build folder at
commit `861c9b2`, with the released levels' stage inputs unchanged since
(their stamps hash the inputs' content). Commits since then mend the make
rules, add the tile's sign-off views and change only ECO 1's patch and
stages; ECO 1's router-check stage was run again at `daa893c`, and its
clean stage ran at `6ceac6f`. The tile's final stage ran twice in this build: the first
time its rule moved the database onto `final.gds` (a grouped rule's `$@`),
and the mended rule wrote it again from the same route.

**Released and signed off: release 1.0.1.** In the from-empty run of
release 1.0.1 at `3a0eb6a` (`runs/release_1.0.1.rst`) both levels gave
`SIGNOFF PASS` with the release bars and every own check passed. In this
build the released layouts came out again with 1.0.1's repair
lists. Both levels give `SIGNOFF PASS` with `--release` again:
`rnea_tile` 28 checks passed (not applicable: frozen, macros, antenna,
rebuilt, levels, faults) and `rbd_grad` 30 passed (not applicable: frozen,
antenna, rebuilt, faults), the top now judged with the tile's sign-off
views, which time `scan_en` into the tiles in shift mode. Its first run
passed every check but `record`, since the eight tile pins raised the
excepted endpoints from 5,667 to 5,675 under the asynchronous hold
exception on `scan_en`; the figure was recorded and the second run passed.
Every own check passes on both levels, the new flat timing in shift
included.

**Signed off, not released yet: the top with ECO 1 (`rbd_grad_eco1`,
release 1.1).** ECO 1 adds the LOAD_WAIT and DRAIN_WAIT registers
(`doc/interface.rst`, Port wait counters) to the routed top of release
1.0.1 and makes a load data beat held by a horizon be taken two edges after
the horizon's end (`horizon_active` is `busy`; 1.0.1 holds it until the
flush round ends, up to 280 cycles later). Its RTL and bench change is
`eco/eco1.patch`, applied to a copy in `build/eco1/`; the bench's
`port_waits` run judges every held beat and fails on the patched RTL
without the mend. The ECO runs in three stages on the released top's
database (`make eco1`, `make eco1-drc`, `make eco1-clean`,
`runs/rbd_grad_eco1.rst`). The ECO stage placed 598 new cells (no released
cell moved), changed the load port's gate in place, buffered 6 long nets
before the repair, split the new flops 49, 49 and 32 over chains 16 to 18
and routed 663 nets again with 0 markers; the router-check stage routed
the nets of the new items of the router's own check around the new cells
in two rounds. The detailed router writes back every net that it keeps as
routing, adds patches to their vias and moves some at its markers, without
checking the held wires' corners: 85 released nets came out changed only by
patches and 82 more routed differently with their pins unchanged. The clean
stage (fourth layout, at `6ceac6f`) gives those 167 nets their released
wiring back, gives the ECO's wiring back to the 24 that the router's check
of the whole top then names (143 keep the released wiring), and drops 2 patches that the router wrote at
the last new items (a third one is kept, since its net's item only changed
kind without it). Its last check of the whole top finds 2 new items between
two nets (end-of-line keep-out on M3, corner spacing on M2, on the ECO
stage's own nets) that sign-off does not report.

Its whole sign-off (`--record`, 08:49 to 09:22 UTC) printed `SIGNOFF PASS
rbd_grad_eco1: 30 passed; not applicable: antenna, rebuilt, faults,
record`: frozen (598 cells added, none removed, resized or moved, 683 nets
rerouted), goals (power 140.40 mW of 141.78), equivalence with the patched
RTL's synthesis, rtl, bench (16 runs, the held-beat check in `port_waits`),
coverage, mutants (survivors 5, 12, 106 and 108), gatesim 24 of 24, slack
in both modes (setup +10.7 ps at SS, hold +0.6 ps at FF on a scan link into
chain 16; the tiles' `scan_en` pins included), electrical, clocks, routing
(0 violations over the whole top), DRC (0 items in the deck's 292 sampled
windows of 1,458), LVS and IR pass. The own checks on this layout pass
(`make -k checks-top` on its sign-off netlist and SPEF): clock insertion
553.2 ps and block skew 97.5, 79.8 and 75.8 ps at SS, TT and FF, flat
timing in both modes (setup +14.1 ps at SS, hold +0.6 ps at FF; hold into
the tiles' SE pins +160.6 ps at FF), SLVT 10.8%, channels 11.664 um, and
scan shift through all 19 chains.

**Shift timing into the tiles.** The tile's Liberty views for the layout
flow hold `scan_en` at 0, so they have no check on it, and the top's shift
sign-off did not time `scan_en` into the tiles. The tile now gets a second
set of views with `scan_en` live (`make tile-views-signoff`), which both
tops' sign-off reads and the hand-off delivers: the released top's slack
check passes in shift with the tiles' eight `scan_en` pins as endpoints. The
own flat timing check now also runs in shift (`make check-flat-top-shift`)
and reports the paths from `scan_en` through the tiles' pins to their SE
pins and clock-gate test enables at SS and FF.

Known weaknesses, none of them a failed check of release 1.0.1: the top's
back end is built on early tile views that keep write_timing_model's one
late clock-to-output arc (the last repair and sign-off take the routed
views with early arcs); the kit ships no layout for its memories, so the
five SRAMs (`fakeram_256x128` twice, `fakeram_256x64` twice,
`fakeram7_128x64`) are empty cells in the GDS, which the SoC's memory
layouts replace before the chip's DRC and LVS, and their power and timing
are the kit's estimates (`doc/integration.rst`); the tile views' setup and
hold checks carry no OCV derate, which the top's last repair answers with
15 ps more hold at the tiles' clock pins and the flat timing check answers
in full. For ECO 1: the flow's own extraction reads much less slew and
wire delay than sign-off's on long nets, so the ECO stage finds long nets
by length; the ECO route holds the other wires as fixed shapes, and the
router checks no corner spacing from their corners and writes patches into
the nets that it keeps as routing, which the clean stage answers by putting
the released wiring back where the pins are unchanged and by dropping the
patches at the items that are left; its own last check still finds 2 new
items between two nets and 3 of one net on the ECO stage's nets, which
sign-off does not report, and sign-off's DRC deck runs on a sample of the
die's windows (292 of 1,458; a second draw, `--seed 2`, passed too,
`runs/rbd_grad_eco1.rst`); with every net left as routing, a
trial round stopped on a pin without access point (`DRT-1231`) at a cordic
flop's SE pin; the worst hold, +0.6 ps at FF on a scan link into chain 16,
passes with almost no margin, since the flow's estimates put it above the
repair's margin. `make handoff` ran on this build at `6acedb6` and passed:
it wrote the top with ECO 1 (fourth layout) to `build/handoff/rbd_grad/`,
the released top beside it, and the tile's views, whose Liberty check
passes at SS, TT and FF. CI (`.ci/run` with an empty HOME on a fresh clone)
passed at `4168e5c` in 988 s and at `615245d` in 890 s.

## Targets and results

The released column is release 1.0.1's run (`runs/release_1.0.1.rst`),
signed off; this build of the released levels gave the same
figures where its sign-off ran. The ECO 1 column is the fourth ECO layout
(`make eco1-clean` at `6ceac6f`), from its whole sign-off run, which gave
`SIGNOFF PASS`, and its own checks; the earlier layouts' figures are in
`runs/rbd_grad_eco1.rst`.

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

Release 1.1 (ECO 1, the port wait counters) is not made yet. `rbd_grad_eco1`
gives `SIGNOFF PASS` on this build (fourth layout); the release waits for a
from-empty `make signoff` with `--release` at all three configurations, CI
on a fresh clone and `make handoff`. From empty, that run takes about 4 h
to the released top's last repair and about 3 h 20 min more for
ECO 1's three stages, then the sign-offs: longer than one working session
here.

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
another (`runs/release_1.0.1.rst`); in this build ECO 1's stage
took 53 min on 6 threads after the top's last repair, the router-check
stage 2 h 1 min (its rounds routed 71 and 27 nets in 55 and 49 min), the
clean stage 27 min on 12 threads, and ECO 1's sign-off about 33 min at 14
jobs. Stages are stamped by the content of their inputs, with
paths relative to the checkout, so a build folder is reused from any
checkout of the same content.

The tile is taken as routed (`TILE_LAST=final`); `make tile-eco` and
`TILE_LAST=eco` remain for a repair. The top is built on early views of the
tile's global route, and its last repair (`make top-eco`, `TOP_LAST=eco`)
takes the routed tile's views and routes the whole top again from its
global routes. ECO 1 then runs on that database: `make eco1` (cells and
the load port's gate change, places, scan, long-net buffers, repair and
route), `make eco1-drc` (two rounds of the router's check around the new
cells and a route of the nets it names) and `make eco1-clean` (released
wiring back on the nets that the routes changed with their pins unchanged,
the router's check of the whole top, and the patches at its last items
dropped), whose result (`build/rbd_grad_eco1/eco1_clean.odb`, `.gds`) is
the delivered top. The trial of incremental-only route rounds in the clean
stage's place runs at commit `53c492f` (`make eco1-clean` there). The
earlier layout's last-repair stage, `flow/rbd_grad_eco1/eco1_fix.tcl`, is
no longer built; it runs at commit `861c9b2` (`make eco1-fix` there). `make
tile-views-signoff` writes the tile's views with `scan_en` live, which both
tops' sign-off reads and the hand-off delivers. `make
handoff` collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF,
SDC, timing reports, flat timing in both modes and the Liberty check) in
`build/handoff/`: the top with ECO 1 in `rbd_grad/`, the released top of
1.0.1 in `rbd_grad_1.0.1/`. It fails if the Liberty check fails at any
corner.
