# Trunk wires on M5 at minimum width

# M5 only takes rectangles, and the trunk's double width there left every
# bend and via on it as a marker that the router could not remove (27 after
# nine passes). The trunk keeps triple width on M6 and M7 and double
# spacing on all three.
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    utl::error FLW 966 "no clock_trunk rule in the database"
}
set layer [[ord::get_db_tech] findLayer M5]
set layer_rule [$rule getLayerRule $layer]
$layer_rule setWidth [$layer getWidth]
utl::info FLW 967 "clock_trunk: M5 width [expr {[$layer getWidth] / 1000.0}] um, spacing [expr {[$layer_rule getSpacing] / 1000.0}] um"
