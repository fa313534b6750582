rbd_grad, third back end: new clock structure on the 3-lane tile
=================================================================

The top was synthesized at the committed RTL (tile chains wired to ports 0
to 15, packed register banks, Jacobian write stage) and placed on early tile
views of the tile's clock-tree database, with the tile's clock arrival from
its globally routed database (``TILE_CLOCK``), 6 threads. The die is
537.84 x 264.60 um with 11.664 um channels. At the time of this record the
top is in detailed routing; no GDS and no sign-off run of it exist yet.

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
detailed route             in progress (841 markers after the first pass)
=========================  ===================

Open: the routed top, its final database with the routed tile's GDS, the
last repair on the tile's routed views, and the whole sign-off.
