rnea_tile, fourth back end: the last repair's lost patches, slew and hold margins
=================================================================================

The tile was rebuilt from its floorplan with 8 threads (``make tile-views``),
on the RTL of back end 3, from commit ``53f8645`` (the last repair's slew
limit from ``bb97517`` and the views' fixes from ``eb42872``). The changes
answer the misses of back end 3's whole sign-off run.

Patches lost in the last repair
-------------------------------

Back end 3's sign-off failed DRC (193 M2.S.6 and 1,005 M3.S.6 corner
spacing, 11,920 V1.M2.EN.2 enclosure, among others), routing (corner spacing
and minimum area on M2 to M6, 14,235 minimum-area markers on M2 alone) and
LVS (9 M2 wires of the database missing from the GDS), while the router had
ended with no marker. The routing check pointed at the cause::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The last repair read the routed database, extracted it and, finding timing
met, wrote the same session's database as the eco stage, with every patch
of the router gone. The same checks on the final stage's database and GDS,
which the repair never touched, passed::

   signoff run signoff/rnea_tile.toml -D stage=final --only routing,lvs   routing 7 of 7, lvs 8 of 8 pass
   signoff run signoff/rnea_tile.toml -D stage=final --only drc           3 of 4 (only the stale pending row)

The repair now extracts in a session of its own (``flow/common/extract.tcl``)
that writes only the SPEF, and the repair session reads it.

Slew and hold margins
---------------------

Five pins came out over the specification's 320 ps slew after extraction
(worst 353.9 ps at a force-file entry's SI pin) against a flow aim of 300 ps.
The aim is now 270 ps, and the last repair also repairs slew, on extracted
parasitics, for pins over 310 ps. Hold at FF had ended at +1.9 ps in
sign-off with a 6 ps flow margin, and flat timing at the top takes 4 to 6 ps
of a tile's hold, so the margin is now 10 ps.

Chains
------

The chains are split evenly between clock groups::

   [INFO FLW-0937] scan: 113 clock groups in 2 chains of 2934, 2934 flops

Views
-----

``write_timing_model`` had characterized the tile without wire parasitics,
because ``extract_parasitics`` fills the database and leaves the timer with
pin loads only. The views are now timed from the extracted SPEF, read back
in. They are also written without ``set_load``, which the clock-to-output
arcs counted twice (about 28 ps at 10 fF). On back end 3's database the
Liberty check then matched input setup and hold and output setup exactly at
every corner, and failed only output hold: the views carry the late
clock-to-output arc alone, which is 16 to 19 ps optimistic for hold at SS,
11 to 13 at TT and 8 to 10 at FF. The top's last repair keeps 20 ps of hold
for that reason.

Route and the last repair
-------------------------

Detailed routing ended with no marker after 3 h 22 min (the last five
markers took four extra passes). The flow's report of the routed tile from
extracted parasitics::

   func  slow  setup worst slack     27.1 ps
   func  fast  hold  worst slack      7.6 ps

The last repair then found 30 pins over its 310 ps slew limit, all at FF on
one force-file net. Its repair buffered that net and routed 15 to 17 nets
again, but the router re-routed the whole tile (track assignment of 182,552
vertical wires, 13 GB, 198 markers at 30% of its first pass), as in back
end 2, so it was stopped twice. Swapping the net's driver to its SLVT twin,
which needs no wire, left 25 pins over 310 ps. The tile is therefore taken
as routed (``TILE_LAST=final``).

Whole sign-off
--------------

``signoff run signoff/rnea_tile.toml -j 6 --record`` on the routed database
(stage ``final``), at commit ``9715329``::

   PASS  lvs, equiv, rtl, crossings, slack (30 of 30), routing, drc, ir, power,
         bench (8 of 8), coverage, gatesim (10 of 10), mutants, and 11 more
   FAIL  clocks       slew/func/TT: 64.23 ps (at most 60), u_file/g_slot[1].g_entry[0].value[13]$_DFF_P_/CLK; 9 of 5868 pins over
   OPEN  electrical   slew/func/FF: 22 pins over; worst u_file/_37661_/A1 0.3304 ns (at most 0.32)
   figures: setup_slack_ns=0.027124 hold_slack_ns=0.007606 cell_area_um2=5687.4 power_mw=10.491

DRC, LVS and routing now pass, so the lost patches were the whole cause of
back end 3's misses there. The signal slew at SS now passes; the miss moved
to FF on one net, which the flow's repair at the slow corner does not see.
Back end 3's tile, with the same tree settings, had 51.7 ps of clock slew;
the 64.2 ps here is at the far flops of one force-file entry's leaf, whose BUFx12f drives 18 flops with a 10.5 ps edge at its output, so the slope comes from the leaf's routed wire.

Own checks and the Liberty check
--------------------------------

``make -k checks-tile`` on this database and its sign-off run passes: clock
tree (insertion 245.0 ps at SS, skew 38.4 ps against 80), flat timing at SS
and FF, SLVT share 0.9%, and the scan shift of both chains (2,934 flops
each). The Liberty check of its views (``scripts/liberty_check.py``, one
corner a session)::

   SS  output hold  tau_data[9]   89.3 ps flat, difference 20.6   FAIL: 26 of 180 ports
   TT  output hold  tau_data[9]   57.5 ps flat, difference 13.4   FAIL: 26 of 180 ports
   FF  PASS: 180 ports, worst differences (ps) input setup +0.0, input hold +0.0, output setup +0.0, output hold +9.8
