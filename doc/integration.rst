Integration notes
=================

``rbd_grad`` is a hard block for the robot-control SoC. It is delivered as GDS,
a LEF abstract, a netlist with SPEF, timing reports and the SDC of each mode.
The eight ``rnea_tile`` copies inside it are delivered as their own abstract
(LEF, and Liberty at SS, TT and FF) so that the block can be re-timed flat.

The block is 537.84 x 264.60 um, fixed at RTL freeze. Its eight tiles are
123.552 x 77.760 um each, in two rows of four around a spine that holds the
five SRAMs and the top logic. With 3 lanes a tile, the block delivers one
7x14 Jacobian block every 1,920 cycles (1.8 us at 937.5 ps). The top bench's
``workload`` run measures 61,758 cycles (57.9 us) for a horizon of 32 knots,
from the start command to the last word at the drain port, against a limit
of 63,360 cycles.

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
chain 18 holds 245, so a full load takes 2,934 shift cycles.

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
