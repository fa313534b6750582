Integration notes
=================

``rbd_grad`` is a hard block for the robot-control SoC. It is delivered as GDS,
a LEF abstract, a netlist with SPEF, timing reports and the SDC of each mode.
The eight ``rnea_tile`` copies inside it are delivered as their own abstract
(LEF, and Liberty at SS, TT and FF, with the routed tile's netlist and SPEF)
so that the block can be re-timed flat; see "Tile timing views" below. The
GDS holds the tiles' layout but not the memories' (see "Memories in the
layout").

The block is 537.84 x 264.60 um, fixed at RTL freeze. Its eight tiles are
123.552 x 77.760 um each, in two rows of four around a spine that holds the
five SRAMs and the top logic. With 3 lanes a tile, the block delivers one
7x14 Jacobian block every 1,920 cycles (1.8 us at 937.5 ps). The top bench's
``workload`` run measures 61,758 cycles (57.9 us) for a horizon of 32 knots,
from the start command to the last word at the drain port, against a limit
of 63,360 cycles.

Release 1.1: port wait counters (ECO 1)
---------------------------------------

Release 1.1 is not made yet: the top with ECO 1 gives ``SIGNOFF PASS``,
but its release run (from an empty build folder, with the release bars) has
not been made (see the README), so release 1.0.1's top is still the
delivered one, and ``make handoff`` needs the ECO's last database. From
release 1.1 the delivered top is the one with ECO 1, which adds two
read-only ring registers, 0x05 LOAD_WAIT and 0x06 DRAIN_WAIT (interface
document, Port wait counters). Every other register, every port but for the
load rule listed below, and every timing budget is as in release 1.0.1, and
so are the outline, the pins and their order, and the place of every
released cell: ECO 1 was made on the routed top of release 1.0.1 as a
functional ECO, with new cells in free sites of the spine. The tiles and
memories are not touched. ``make handoff`` writes the top with ECO 1 to
``build/handoff/rbd_grad/`` and the released top of 1.0.1 beside it, in
``build/handoff/rbd_grad_1.0.1/``, for an SoC that still integrates that one.

For an SoC moving from 1.0.1, the differences are:

* 0x05 and 0x06 read the counts of the last completed period instead of 0.
  Writes to them are still ignored.
* The status crossing carries 51 bits instead of 19, so a status change
  reaches the ring in the same transfer as before, and a read is exact from
  the 10th ``ring_clk`` edge after a horizon's end.
* A load data beat to a memory that a horizon reads (its knot buffer, or
  ``link_mem``) is taken two edges after the horizon's end, ``load_ready``
  rising at the first. Release 1.0.1 refuses such beats until the horizon's
  flush round ends, up to 280 cycles after the horizon's end, and since a
  header is taken only after the last beat of the load before it, a held
  beat there also holds every later header.
* Scan chains 16 and 17 gain 49 flops each and chain 18 gains 32 (the
  chain list is in the hand-off), so a full load still takes the tiles'
  2,934 shift cycles.
* Power on the workload rises from 140.38 to 140.40 mW, and setup slack at
  SS falls by a few ps (the README's targets table).

Clock entry
-----------

``core_clk`` enters at the south-west corner of the block, on M5 at the south
edge 2.16 um from the corner, from the memory PLL beyond it. Its period is
937.5 ps, one eighth of the 8,533 MT/s LPDDR5X data rate. Inside the block a
trunk runs from that pin to the spine centre, and an H-tree from there to the
tiles and the spine's local trees.

The specification allows at most 595 ps of insertion at SS from the corner
pin to any flop, with at most 100 ps of skew across the block and 80 ps inside
a tile. Its clock budget plans every flop at 450 to 550 ps at SS: the tile
pins at 200 to 250 ps and the tile's own tree at 250 to 300 ps, with the
spine's registers aligned to the tiles. Measured on the signed-off block
with extracted parasitics (the own clock check, from the pin behind a
``BUFx4_ASAP7_75t_R`` driver, without derates), its flops are clocked at
455.5 to 551.6 ps at SS (96.1 ps of skew), 427.0 ps at most at TT and
363.4 ps at most at FF; each tile's flops spread by 35.2 ps. In sign-off's
timing (with the constraints' derates) the core port registers are clocked
at 497.1 ps on average at SS, with 23.0 ps of port skew, and every port
budget counts from that mean. The SoC's tree should balance the
block's ``core_clk`` pin against the memory side for about 500 ps of
insertion inside the block at SS, and take 551.6 ps as the latest case.

``ring_clk`` (100 MHz) enters on the south edge, in the channel between the
first two south tiles, and is asynchronous to ``core_clk``. In scan shift both
clocks run at 100 MHz.

Modes
-----

=========  ===================================================================
mode       settings
=========  ===================================================================
``func``   ``scan_en`` = 0 and ``test_mode`` = 0
``shift``  both clocks at 10 ns; ``test_mode`` = 1; ``scan_en`` is a timed
           input with a 4 ns budget, so the switch between shift and capture
           is timed
=========  ===================================================================

With ``test_mode`` at 1 the reset pins cannot clear the reset synchronizers,
so scan keeps control of every flop. Shift is ``scan_en`` and ``test_mode``
both at 1, which opens every clock gate. ``scan_en`` must not rise while
``test_mode`` is 0, and the first run after a shift must begin with a reset
of both domains.

The tile's delivered Liberty views keep ``scan_en`` live, with ``test_mode``
at 1, so in ``shift`` the path from the block's ``scan_en`` into each tile
ends at the tile's pin with a setup and hold check that covers its SE pins
and clock-gate test enables. The views that laid out the top hold
``scan_en`` at 0 and carry no such check. The flat timing in ``shift``
(``flat_timing/shift/`` in the hand-off) reports the same paths through the
tiles' netlists.

Scan chains
-----------

The block has full scan in 19 chains, all shifting at 10 ns. Every stage
inverts, since the scan flops have only an inverted output.

=========  ===============================================  ==============
chain      flops                                            clock
=========  ===============================================  ==============
0 to 15    tile n's chain c, on ``scan_in[2n+c]`` and        ``core_clk``
           ``scan_out[2n+c]`` (two chains a tile)
16, 17     the top's own flops on ``core_clk``, in a west   ``core_clk``
           and an east half
18         the ring's flops                                 ``ring_clk``
=========  ===============================================  ==============

The chain lists, one flop a line, are written by the flow for each level.
Each tile chain holds 2,934 flops, chains 16 and 17 hold 2,393 and 2,394, and
chain 18 holds 245, so a full load takes 2,934 shift cycles. With ECO 1
(release 1.1) chains 16 and 17 hold 2,442 and 2,443 and chain 18 holds 277;
``build/handoff/rbd_grad/scan_chains.txt`` lists them.

Interfaces and budgets
----------------------

The load and drain ports sit on the west edge and are budgeted at 515 ps in
and out, because the NoC router is across the die. The ring and scan ports
sit on the south edge with 4 ns budgets. Budgets count from the mean clock
arrival at the block's port registers. Ports are characterized with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Both resets are asynchronous at the pins and must be held low for at least
40 ns (four ring periods). Each is synchronized inside the block.

Power
-----

The block takes VDD and VSS from the SoC's bumps: 16 um bumps at a 50 um
pitch for each rail, the rails offset by 25 um, landing on the block's M9
straps. M8 (horizontal) and M9 (vertical) carry power; signals use M1 to M7.
The static drop allowed inside the block is 2.5% from the bumps to the tile
pins and 0.5% inside each tile, so that the SoC keeps the rest of a 3% budget
only if its own grid adds nothing; the SoC must account its package and bump
drop separately.

For the drop analysis each 256x64 and 128x64 SRAM counts 6 mW and each
256x128 SRAM 10 mW at full rate. These are estimates, and so is every timing
figure on a memory path, since the SRAMs have a typical-corner view only.

Power on the ``workload`` run (sign-off's ``power`` check: the top bench's
``workload`` test, mode ``func``, at TT, the corner that check uses; release
1.0's sign-off run):

=====================================  ========  =====================================
part                                   power     source
=====================================  ========  =====================================
eight ``rnea_tile`` copies             84.3 mW   10.54 mW each, from the tile's own
                                                 sign-off run
five SRAMs (estimate)                  53.0 mW   the specification's full-rate figures
                                                 above (38 mW), plus 15.0 mW that the
                                                 kit's Liberty gives (3.0 mW each)
top standard cells                     3.1 mW    sign-off's power analysis, activity
                                                 from the run (no glitch power)
block                                  140.4 mW
=====================================  ========  =====================================

The SRAM rows are estimates: the kit's memories have no power model of
their own beyond their Liberty, so the block's figure stands only as far as
those do.

Memories in the layout
----------------------

The kit ships no layout for its memories, so the five SRAMs are empty cells
in the block's GDS, placed and routed to through their LEF pins:

=========================  ===================  ===========
instance                   cell                 count
=========================  ===================  ===========
``u_jac_mem0/u_macro``,    ``fakeram_256x128``  2
``u_jac_mem1/u_macro``
``u_knot_mem0/u_macro``,   ``fakeram_256x64``   2
``u_knot_mem1/u_macro``
``u_link_mem/u_macro``     ``fakeram7_128x64``  1
=========================  ===================  ===========

The SoC's memory layouts of the same names and outlines replace these cells
before the chip's DRC and LVS. The block's own DRC and LVS pass with the
cells empty, so they say nothing about the memories' insides or about the
metal that a real memory brings under the block's M5 to M9 routing over it.

Tile timing views
-----------------

Each tile's Liberty (SS, TT and FF) is written from the routed tile, one
corner a session, without derates and without the port driver and load of
the tile's constraints. ``write_timing_model`` keeps only the latest
clock-to-output arc of each output, so the flow adds a second arc to each
output with ``sdf_cond : "early"``: the same tables less the output's
spread (its latest arrival less its earliest, 17.6 to 21.4 ps at SS and
8.5 to 10.6 ps at FF). A timer takes the later arc for setup and the
earlier for hold; the label keeps the two arcs apart, since OpenSTA keeps
only one arc of a pin pair, role and condition. The project's Liberty
check (``make handoff``) matches every port's setup and hold slack to the
tile's own extracted timing within 0.1 ps at SS, TT and FF.

The views carry no OCV derate. The block's constraints derate cell and net
delays by 0.95 early and 1.05 late, and the timer applies that to the
views' delay arcs (clock to output), but not to their setup and hold
checks, which hold the tile's internal clock and data paths undivided. In
the tile itself those paths would be derated: the capture clock inside the
tile (about 255 ps of insertion at SS) late and the input's data path
early, which asks about 5% of both more of each hold check at a tile
input, and the same more of each setup check. The block's last repair
therefore keeps 15 ps more hold uncertainty at the tiles' clock pins
(25 ps there against the clock's 10 ps). A user who times the block
through these views should add the same at the tiles' inputs: 15 ps of
hold uncertainty at SS and FF on ``u_tile*/core_clk``, and for setup about
5% of the tile's clock insertion plus the input path inside the tile. The
block's flat timing of both netlists (``build/handoff/rbd_grad/flat_timing``)
derates every path and stands as its timing reference.
