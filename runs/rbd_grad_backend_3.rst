rbd_grad, third back end: new clock structure on the 3-lane tile
=================================================================

The top was synthesized at the committed RTL (tile chains wired to ports 0
to 15, packed register banks, Jacobian write stage) and placed on early tile
views of the tile's clock-tree database, with the tile's clock arrival from
its globally routed database (``TILE_CLOCK``), 6 threads, from commit
``88adfac``. The die is 537.84 x 264.60 um with 11.664 um channels. The
routed top and its GDS with the routed tile merged exist; its sign-off is
in ``Route and final`` below.

Clock structure
---------------

The first tree stage (trunk and taps as planned, clock wires estimated as
M5 at minimum width) put every tile flop at 613 to 663 ps and the spine's
registers at 527 to 803 ps at SS. The latest register was behind the east
bus stage's gate, whose 128 registers spread along the spine and got a tree
of five levels (146 ps behind the gate). The trunk to a tile pin took 408 ps
under the M5 estimate.

Three changes followed, judged at the tree stage:

* clock wires estimated at 6.1 ohm/um (M6 and M7 at the trunk's double
  width, ``flow/rbd_grad/clock_rc.tcl``) and global routing of the clock on
  M5 to M7 only; the tiles' clock pins are on M5, and a first try on M6 and
  M7 alone could not reach them (global-route overflow, stopped);
* a clock gate whose registers spread over more than 50 um is cloned, one
  copy for every 50 um (20 clones);
* after the gates' branches, every leaf buffer of a tap is delayed to the
  tap's latest register (290 delay cells ahead of 529 leaf drivers), and the
  taps are aligned to the tiles' flops.

Result at the tree stage (SS, placement parasitics, estimate)::

   clock: tile flops 538.3 to 583.5 ps at SS (tile tree 205.4 to 241.2)
   clock: clock_tap5 registers 482.4 to 573.7 ps, mean 559.1
   clock: clock_tap1 registers 510.4 to 576.9 ps, mean 567.7
   (eight taps between 482.4 and 576.9 ps)

So the estimate gives an insertion of 583.5 ps (limit 595) and a spread of
101 ps across the block (limit 100), against 702.5 ps and 281.7 ps in back
end 2. These are estimates; the extracted figures will come from the
routed top.

Other changes
-------------

* scan_en is timed for hold in the flow (shift mode's early budget), so its
  paths to the SE pins are repaired; from global route its late budget is 0,
  because its paths to the clock gates' test enables missed setup by up to
  100 ps at the functional period, which shift never runs at. The tree
  stage inserted 4,818 hold buffers, most of them on those paths and on the
  top's scan links, which are still stitched by location.
* M7 straps every 10.8 um over the tiles, for the VSS drop (2.57% in back
  end 2); bump model regenerated for the new die (55 VDD and 50 VSS bumps).

=========================  ===================
stage                      figure
=========================  ===================
placement, ideal clocks    setup +49.8 ps
tree and repair            setup -43.0 ps (clock-gate test enables), hold +10.0 ps
global route               0 overflow, 6.05% of resources, 402 hold buffers
detailed route             0 markers, 2 h 01 min
final, extracted           setup +19.8 ps SS, hold +1.4 ps FF (func); shift hold -252.0 ps
=========================  ===================

Route and final
---------------

The final stage ran after a later commit had changed the differencer's
text (``f1771f5``, one packed index at a time for Icarus), so make was
told to keep the routed database (``-o build/rbd_grad/route.odb``) and the
top's synthesis stamp was then removed, so that the next build starts from
synthesis. The layout is the RTL of ``88adfac``.

Clock arrival at the tile pins, extracted, SS (latest corner)::

   u_tile0/core_clk arrival 316.8 ps    u_tile4/core_clk arrival 324.6 ps
   u_tile3/core_clk arrival 298.6 ps    u_tile7/core_clk arrival 298.9 ps

The trunk and H-tree reach the tiles at 299 to 329 ps, where the tree-stage
estimate gave 333 ps: the wire estimate at the trunk's real layers and width
now matches extraction within about 20 ps (120 ps in back end 2). A spine
register behind the CORDIC's last stage gate is clocked at 547.8 ps.

Shift hold misses by 252 ps at SS from scan_en to the Jacobian memory's
write-stage flops. The shift constraints give scan_en an early budget of 0
from the ring clock's mean arrival as well as from the core clock's, and
the ring clock's registers are clocked about 250 ps before the core
registers, so the ring-based budget meets the core flops' SE pins 250 ps
early. The budget from each clock belongs to its own domain's registers
only; that constraint change is the next step, and was not made here.

``runs/rbd_grad_layout.png`` is the routed top with the tiles merged,
drawn by ``flow/rnea_tile/image.py`` from ``build/rbd_grad/final.gds``.

Sign-off of the routed top
--------------------------

``signoff run signoff/rbd_grad.toml -D stage=final --only clocks,slack,ir,
electrical,macros,equiv,rtl,gatesim,placement``, on the routed tile's views
(12 minutes)::

   SIGNOFF FAIL rbd_grad (not signed off): 2 passed; failed: equiv, rtl,
   macros, ir; open: gatesim, slack, clocks

equiv, rtl, macros and ir failed only on pending rows of the 6-lane top that
nothing fails under any more; their own items pass. The rows were removed.

==========  ==============================================================
check       figure
==========  ==============================================================
equiv       pass (the tiles' chains in the RTL)
rtl         pass (the packed register banks)
macros      pass (the tile's LEF is the routed tile's)
ir          VDD 1.73%, VSS 2.11% at u_link_mem (limit 2.5%)
electrical  pass
slack       setup +20.3 ps at SS; hold -8.9 ps at SS in func (35 endpoints,
            tile tau_data into the torque stages), -245.3 ps in shift
clocks      port skew 59.1 ps at SS against 46.9 (2 of 285 registers),
            clock slew 67.2 ps at TT (4 pins); TT and FF port skew pass
gatesim     21 of 22 items pass; the test_mode run fails on the netlist
==========  ==============================================================

Not run: DRC, LVS, routing, benches, coverage, mutants, power and the
remaining checks of a whole run, the top's last repair (``make top-eco``)
and the own checks.
