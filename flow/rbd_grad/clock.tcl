# Top clock structure before the tree builder: a trunk from the south-west
# pin to the spine centre, an H-tree to the tile pins, local taps at the
# spine's register groups, and the memories' clock pins set aside

source $::env(FLOW_TOP)/geometry.tcl

source $::env(FLOW_TOP)/clock_rc.tcl

# ORFS sources this file inside a procedure, so what the procedures below
# share lives in the namespace top.
set block [ord::get_db_block]
set top::dbu [$block getDbUnitsPerMicron]
set dbu $top::dbu
set clock_net [[$block findBTerm core_clk] getNet]

# Buffers stay out of the memories and their halo. A point inside one moves
# east or west to the nearer side.
set top::memories {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend top::memories $inst
    }
}

proc clock_point {x y} {
    set dbu $top::dbu
    foreach memory $top::memories {
        set box [$memory getBBox]
        set west [expr {[$box xMin] / double($dbu) - 3.0}]
        set east [expr {[$box xMax] / double($dbu) + 3.0}]
        set south [expr {[$box yMin] / double($dbu) - 2.0}]
        set north [expr {[$box yMax] / double($dbu) + 2.0}]
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    return [list $x $y]
}

proc clock_buffer {name point input {master BUFx16f_ASAP7_75t_L}} {
    set dbu $top::dbu
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock]
    [$inst findITerm Y] connect $output
    $output setSigType CLOCK
    return $output
}

# Stronger clock gates
# The RTL instantiates ICGx1 (RVT). A gate that drove its bank's flops
# directly gave them a 75 ps edge at TT, so every gate becomes an LVT ICGx2
# in place, as in the tile.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
        incr swapped
    }
}
utl::info FLW 973 "clock: $swapped clock gates now ICGx2_ASAP7_75t_L"

# memory clock pins
# They join the register tree after it is built (post_clock.tcl), so the
# builder puts no macro tree of its own ahead of the flops.
set top::memory_clock_pins {}
foreach memory $top::memories {
    set pin [$memory findITerm clk]
    $pin disconnect
    lappend top::memory_clock_pins $pin
}

# clock-gate clones
# A gate whose registers spread along the spine (the bus stages' 128-bit
# words) got a tree of five levels behind it, 150 ps later than the compact
# groups. Such a gate is cloned, one copy for every 50 um of spread, each
# with the same clock, enable and test enable, and each takes the registers
# nearest to it.
proc sink_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $top::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $top::dbu}]]
}

set clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [concat [list $iterm] [sink_centre $iterm]] }
    }
    if {[llength $sinks] < 16} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {min(6, int(ceil(max($span_x, $span_y) / 50.0)))}]
    if {$count < 2} continue

    # groups by k-means, seeded along the longer side
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        lappend centres [lrange [lindex $sorted [expr {(2 * $group + 1) * [llength $sorted] / (2 * $count)}]] 1 2]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set members [lrepeat $count {}]
        foreach sink $sinks {
            set best 0
            set distance inf
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centres $group] x y
                set length [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
                if {$length < $distance} {
                    set distance $length
                    set best $group
                }
            }
            lset members $best [concat [lindex $members $best] [list $sink]]
        }
        for {set group 0} {$group < $count} {incr group} {
            set list [lindex $members $group]
            if {![llength $list]} continue
            set x [expr {[tcl::mathop::+ {*}[lmap sink $list {lindex $sink 1}]] / [llength $list]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $list {lindex $sink 2}]] / [llength $list]}]
            lset centres $group [list $x $y]
        }
    }

    # the original keeps the first group, each clone takes one more
    for {set group 0} {$group < $count} {incr group} {
        set list [lindex $members $group]
        if {![llength $list]} continue
        lassign [clock_point {*}[lindex $centres $group]] x y
        if {$group == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_clone$group"]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} { [$gate findITerm $pin] connect $net }
            }
            set net [odb::dbNet_create $block "[$gated getName]_clone$group"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $list {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr clones
        }
        $gate setLocation [expr {round($x * $top::dbu)}] [expr {round($y * $top::dbu)}]
        $gate setPlacementStatus PLACED
    }
}
utl::info FLW 968 "clock: $clones clock-gate clones"

# the other sinks, before the trunk takes the port's net
set tile_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
    if {[string match rnea_tile [[[$iterm getInst] getMaster] getName]]} {
        lappend tile_pins $iterm
    } elseif {[$iterm isInputSignal]} {
        lappend spine_pins $iterm
    }
}
foreach iterm [concat $tile_pins $spine_pins] {
    $iterm disconnect
}

# trunk
# North in the west margin to the spine, then east in the strip between the
# south tiles and the memories, a buffer every 75 um.
set strip [expr {$top::spine_bottom + $top::spine_clearance / 2}]
set centre_x [expr {$top::die_width / 2}]
set net $clock_net
set x [expr {$top::margin + 1.0}]
set stage 0
while {$x < $centre_x - 40.0} {
    set net [clock_buffer clock_trunk_$stage [clock_point $x $strip] $net]
    incr stage
    set x [expr {$x + 75.0}]
}
set trunk_nets [list $net]
set root [clock_buffer clock_root [list $centre_x $top::spine_middle] $net]

# H-tree
# The root feeds a buffer halfway between each pair of tile columns, and
# each of those a buffer on the centre line of its two columns. A column
# buffer drives the clock pins of its south and north tiles, which face
# each other across the spine, and the taps of the spine's local trees
# nearest to it.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {[top::tile_x $column] + $top::tile_width / 2}]
}
set tree_nets [list $root]
set legs {}
foreach side {west east} first {0 2} {
    set x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
    set branch [clock_buffer clock_$side [clock_point $x $top::spine_middle] $root]
    lappend tree_nets $branch
    foreach column [list $first [expr {$first + 1}]] {
        set x [lindex $column_x $column]
        set leg [clock_buffer clock_column$column [clock_point $x $top::spine_middle] $branch]
        lappend tree_nets $leg
        lappend legs $leg
        foreach tile [list $column [expr {$column + 4}]] {
            [[$block findInst u_tile$tile] findITerm core_clk] connect $leg
        }
    }
}

# local taps
# The spine's sinks are split into groups by k-means on their placed
# centres, and each group gets a tap at its centre, fed from the nearest
# column buffer. Short local trees then start where their registers are,
# and post_clock.tcl aligns each tap with the tiles' flops.
set tap_count 8
set points {}
foreach iterm $spine_pins {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set sorted [lsort -real -index 1 $points]
set centres {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set point [lindex $sorted [expr {(2 * $tap + 1) * [llength $sorted] / (2 * $tap_count)}]]
    lappend centres [lrange $point 1 2]
}
for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $tap_count {}]
    foreach point $points {
        lassign $point iterm x y
        set best 0
        set distance inf
        for {set tap 0} {$tap < $tap_count} {incr tap} {
            lassign [lindex $centres $tap] centre_x centre_y
            set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$length < $distance} {
                set distance $length
                set best $tap
            }
        }
        lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set tap 0} {$tap < $tap_count} {incr tap} {
        set group [lindex $members $tap]
        if {![llength $group]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        lset centres $tap [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
}
set taps {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set group [lindex $members $tap]
    if {![llength $group]} continue
    lassign [lindex $centres $tap] x y
    set column 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $column])} {
            set column $index
        }
    }
    set tap_net [clock_buffer clock_tap$tap [clock_point $x $y] [lindex $legs $column] BUFx12f_ASAP7_75t_L]
    lappend taps $tap_net
    foreach point $group {
        [lindex $point 0] connect $tap_net
    }
    utl::info FLW 962 [format "clock: tap %d at (%.1f, %.1f) um on column %d, %d sinks" $tap $x $y $column [llength $group]]
}

# Triple width on M6 and M7 and double spacing on M5 to M7 for the trunk
# and the H-tree down to the column buffers, which the builder leaves alone.
# The kit's rules bar short M6 and M7 pieces whose width is an even
# multiple of the minimum (M6.W.3), which double width broke at four jogs
# near the taps. M5 keeps minimum width. The column nets keep the default
# rule: their tile pins are reached on M5 in gcells that the tiles' M6
# blockage leaves without capacity, where the rule overflowed global
# routing until the router dropped it, 30 iterations a net.
create_ndr -name clock_trunk -spacing {M5:M7 *2} -width {M5 *1 M6:M7 *3}
foreach net [concat [list $clock_net] $trunk_nets $tree_nets] {
    if {[lsearch -exact $legs $net] >= 0} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# nets for the tree builder
set build_nets [lmap tap $taps {$tap getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend build_nets [$gated getName] }
    }
}
lappend build_nets [[[$block findBTerm ring_clk] getNet] getName]
# The builder splits the list at spaces and looks each name up as it is,
# escaped brackets included, so the names go in without Tcl quoting.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $build_nets " "]]]
utl::info FLW 960 "clock: trunk of $stage buffers, [llength $tree_nets] H-tree buffers, [llength $tile_pins] tile pins,\
 [llength $spine_pins] spine sinks on [llength $taps] taps, [llength $top::memory_clock_pins] memory pins set aside,\
 [llength $build_nets] nets for the tree builder"
