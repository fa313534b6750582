# Top power grid: cell rails and M5/M6 straps in the spine and channels, M7
# down to the tiles, M8 and M9 up to the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# cell straps, as in the tile
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# The tiles' own straps end on M6 and run east-west, like M8, so vertical M7
# straps make the vias into them. A pair every 10.8 um takes 10% of the M7
# tracks. At 21.6 um the VSS drop over a tile was 2.57%, just over the
# specification's 2.5%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 10.8 -offset 5.0

# supply mesh
# Wide M8 and M9 straps spread each bump's current. Every 16 um bump covers
# two M9 straps of its rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than
# pdngen leaves, so those via arrays get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
define_pdn_grid -name tiles -macro -cells rnea_tile -voltage_domains CORE -orient {R0 MX}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# cross.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_128x64 fakeram_256x128} \
    -voltage_domains CORE -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
