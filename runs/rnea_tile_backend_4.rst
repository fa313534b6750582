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
