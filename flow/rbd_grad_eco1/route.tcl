# Incremental route of an ECO on the routed top

# Every other wire stays as it is. Usage, around the ECO's own edits:
#
#   eco_route::begin
#   set site [eco_route::pick_site $master $x $y]   ;# {x y orient nets}
#   eco_route::take_site $inst {*}[lrange $site 0 2]
#   (connect, legalize the new cells alone)
#   eco_route::route $new_insts $touched_nets -passes 4
#
# Left as ordinary routing, the other wires cost the router a check of the
# whole top in each of its first three iterations, and it stops on DRT-1231
# where a kept wire ends on a pin away from the access points that it
# computes again. They are therefore held as fixed shapes during the route,
# and a pin without access point still costs the nets at it their wires
# and one more pass.

namespace eval eco_route {
    # An ASAP7 pin is reached by a V1 on its M1 shape and an M2 landing, so
    # wires of other nets on these layers over a new pin block it.
    variable layers {M1 V1 M2}
    variable bin 2000
    variable wires
    variable busy
    variable spacers
    variable rows
    variable before

    variable path_iterator [odb::dbWirePathItr]
    variable path [odb::dbWirePath]
    variable path_shape [odb::dbWirePathShape]
}

# wire shapes of a net, each {layer x0 y0 x1 y1}; a via counts on its three layers
proc eco_route::shapes {net} {
    variable path_iterator
    variable path
    variable path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [$via getBottomLayer]
                foreach layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
                    lappend shapes [list [$layer getName] {*}$box]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    return $shapes
}

# every signal net's wire as a sorted list of shapes
proc eco_route::signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set result [$net getName] [lsort [shapes $net]]
    }
    return $result
}

# shapes on the checked layers, by bin of `bin` DBU
proc eco_route::index_wires {} {
    variable layers
    variable bin
    variable wires
    array unset wires
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        foreach shape [shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ni $layers} continue
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                    lappend wires($column,$row) [list $net {*}$shape]
                }
            }
        }
    }
}

# Pin and obstruction boxes of a master placed at x y with orient, each
# {layer x0 y0 x1 y1}. A pin box is widened by one M2 pitch at both ends
# along the M2 tracks, the line-end room of an M2 landing.
proc eco_route::pin_boxes {master x y orient} {
    variable layers
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [[[ord::get_db_tech] findLayer M2] getPitch]
    set boxes {}
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes [list obs [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape $shapes {
        lassign $shape kind layer x0 y0 x1 y1
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        switch $orient {
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
        }
        set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        if {$kind eq "obs"} {
            lappend boxes [list [$layer getName] {*}$box]
            continue
        }
        lassign $box x0 y0 x1 y1
        foreach checked $layers {
            lappend boxes [list $checked [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1]
        }
    }
    return $boxes
}

# nets with an indexed shape over any of the boxes, by name
proc eco_route::nets_over {boxes} {
    variable bin
    variable wires
    set found [dict create]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                if {![info exists wires($column,$row)]} continue
                foreach shape $wires($column,$row) {
                    lassign $shape net shape_layer sx0 sy0 sx1 sy1
                    if {$shape_layer ne $layer} continue
                    if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
                    dict set found [$net getName] $net
                }
            }
        }
    }
    return $found
}

# nets whose wires cross the pins or obstructions of placed instances
proc eco_route::crossing_nets {insts} {
    set found [dict create]
    foreach inst $insts {
        set location [$inst getLocation]
        set boxes [pin_boxes [$inst getMaster] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
        set found [dict merge $found [nets_over $boxes]]
    }
    return $found
}

# Placement rows and the spans that cells other than fillers and decaps
# take in them. Those spacer cells may be removed for a new cell.
proc eco_route::index_rows {} {
    variable busy
    variable spacers
    variable rows
    set block [ord::get_db_block]
    array unset busy
    array unset spacers
    array unset rows
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set spans {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend spacers([$box yMin]) [list [$box xMin] [$box xMax] $inst]
            continue
        }
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach span $spans {
        lassign $span x0 y0 x1 y1
        set first [expr {$y0 - $y0 % $row_height}]
        for {set y $first} {$y < $y1} {incr y $row_height} {
            if {[info exists rows($y)]} {
                lappend busy($y) [list $x0 $x1]
            }
        }
    }
    foreach y [array names busy] {
        set busy($y) [lsort -integer -index 0 $busy($y)]
    }
}

# free spans of a row between x0 and x1
proc eco_route::free_spans {y x0 x1} {
    variable busy
    set spans {}
    set start $x0
    if {[info exists busy($y)]} {
        foreach span $busy($y) {
            lassign $span left right
            if {$right <= $start} continue
            if {$left >= $x1} break
            if {$left > $start} {
                lappend spans [list $start $left]
            }
            set start [expr {max($start, $right)}]
        }
    }
    if {$start < $x1} {
        lappend spans [list $start $x1]
    }
    return $spans
}

# The nearest free site for master within radius (DBU) of x y whose pins no
# other net's wire crosses, or failing that the one crossed by fewest nets.
# Returns {x y orient nets}, or {} when no site is free.
proc eco_route::pick_site {master x y {radius 10000}} {
    variable rows
    variable wires
    if {[array size rows] == 0} {
        index_rows
    }
    if {[array size wires] == 0} {
        index_wires
    }
    set width [$master getWidth]
    set candidates {}
    foreach row_y [array names rows] {
        if {abs($row_y - $y) > $radius} continue
        foreach segment $rows($row_y) {
            lassign $segment row_x0 row_x1 orient site
            set left [expr {max($row_x0, $x - $radius)}]
            set right [expr {min($row_x1, $x + $radius)}]
            if {$left >= $right} continue
            foreach span [free_spans $row_y $left $right] {
                lassign $span span_x0 span_x1
                set start [expr {$row_x0 + (($span_x0 - $row_x0 + $site - 1) / $site) * $site}]
                for {set site_x $start} {$site_x + $width <= $span_x1} {incr site_x $site} {
                    set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
                    lappend candidates [list $distance $site_x $row_y $orient]
                }
            }
        }
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x site_y orient
        set nets [dict size [nets_over [pin_boxes $master $site_x $site_y $orient]]]
        if {$best eq "" || $nets < [lindex $best 3]} {
            set best [list $site_x $site_y $orient $nets]
        }
        if {$nets == 0} break
    }
    return $best
}

# Place inst at a picked site: the fillers and decaps under it go, and the
# site is marked as taken.
proc eco_route::take_site {inst x y orient} {
    variable busy
    variable spacers
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    set kept {}
    if {![info exists spacers($y)]} {
        set spacers($y) {}
    }
    foreach spacer $spacers($y) {
        lassign $spacer left right other
        if {$right <= $x || $left >= $x1} {
            lappend kept $spacer
            continue
        }
        odb::dbInst_destroy $other
    }
    set spacers($y) $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend busy($y) [list $x $x1]
    set busy($y) [lsort -integer -index 0 $busy($y)]
}

# Wires as they stand before the edits, and incremental global routing
# started, so that the global router sees the nets that the edits touch.
proc eco_route::begin {} {
    variable before
    set before [signatures]
    global_route -start_incremental
}

proc eco_route::destroy {nets} {
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Every other routed net is held: its shapes move to special wires of one
# holding net, and its own wire and guides are set aside. The detailed
# router takes the held shapes as fixed, checks only the nets that it routes
# against them, and leaves the held nets alone, since they have no guides.
# With the wires kept as ordinary routing, each of its passes checked the
# whole top again (40 minutes on 4 threads). The held nets stay ordinary
# nets, since the router fails on the pins of special ones when it stores
# the access points (DRT-0300, or a crash in dbITerm::setAccessPoint).
proc eco_route::hold {} {
    variable path_iterator
    variable path
    variable path_shape
    set block [ord::get_db_block]
    set holder [odb::dbNet_create $block eco_route_held]
    $holder setSpecial
    set special [odb::dbSWire_create $holder ROUTED]
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        dict set held [$net getName] [list $net $wire $guides]
    }
    return [list $holder $held]
}

proc eco_route::release {holding} {
    lassign $holding holder held
    odb::dbNet_destroy $holder
    dict for {name entry} $held {
        lassign $entry net wire guides
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested connected jumper
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsConnectedToTerm $connected
            $restored setIsJumper $jumper
        }
    }
}

# nets of an instance, and nets whose wires run within margin (DBU) of it
proc eco_route::nets_around {inst margin} {
    variable layers
    set found [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found [$net getName] $net
        }
    }
    set box [$inst getBBox]
    set boxes {}
    foreach layer $layers {
        lappend boxes [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return [dict merge $found [nets_over $boxes]]
}

# Areas of some nets' wires and of some instances, clusters of their boxes
# widened by margin (DBU), each {x0 y0 x1 y1}
proc eco_route::areas {nets insts margin} {
    set boxes {}
    foreach net $nets {
        foreach shape [shapes $net] {
            lappend boxes [lrange $shape 1 4]
        }
    }
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set areas {}
    foreach one $boxes {
        lassign $one x0 y0 x1 y1
        set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        set merged 0
        for {set index 0} {$index < [llength $areas]} {incr index} {
            lassign [lindex $areas $index] ax0 ay0 ax1 ay1
            if {$x0 - $margin > $ax1 || $x1 + $margin < $ax0 || $y0 - $margin > $ay1 || $y1 + $margin < $ay0} continue
            lset areas $index [list [expr {min($ax0, [lindex $box 0])}] [expr {min($ay0, [lindex $box 1])}] \
                [expr {max($ax1, [lindex $box 2])}] [expr {max($ay1, [lindex $box 3])}]]
            set merged 1
            break
        }
        if {!$merged} {
            lappend areas $box
        }
    }
    return $areas
}

# The router's own check over the areas, as a set of violations, each
# {type nets layer}. The top has some of its own (EOL keep-out, same-net
# spacing), so only a difference with a check before the edits counts.
# The router keeps its design between commands in a session, so this runs
# in a session of its own: after a route there, it would check the held
# state, and before one, the route would start from that state.
proc eco_route::violations {areas report} {
    set found {}
    foreach area $areas {
        drt::check_drc -box $area -output_file $report
        set stream [open $report]
        set text [read $stream]
        close $stream
        foreach {match type sources layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
            set nets [lsort [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
            lappend found [list $type $nets $layer]
        }
    }
    return [lsort -unique $found]
}

# nets named in the router's marker report
proc eco_route::marker_nets {report} {
    set block [ord::get_db_block]
    set found [dict create]
    if {![file exists $report]} {
        return $found
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found $name $net
        }
    }
    return $found
}

# Route the new instances' nets: the touched nets and every net whose wires
# cross their pins lose their wires, the global router routes the nets that
# the edits changed, and the detailed router keeps every other wire.
# Options: -passes (detailed routes at most), -end_iteration (the router's
# own), -margin (um around a pin without access point), -hold (0 keeps the
# other nets as ordinary routed nets), -report (marker report). Returns the
# number of nets whose wires were removed.
proc eco_route::route {insts nets args} {
    variable before
    variable layers
    array set options [list -passes 4 -end_iteration 20 -margin 1.0 -hold 1 \
        -report $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$args]
    if {![info exists before]} {
        utl::error FLW 970 "eco route: eco_route::begin must run before the edits"
    }
    set block [ord::get_db_block]
    set start [clock seconds]

    # touched and crossing nets
    index_wires
    set removed [dict create]
    foreach net $nets {
        if {![$net isSpecial]} {
            dict set removed [$net getName] $net
        }
    }
    set crossing [crossing_nets $insts]
    set crossing [dict remove $crossing {*}[dict keys $removed]]
    set removed [dict merge $removed $crossing]
    set count [destroy $removed]
    utl::info FLW 971 "eco route: [llength $nets] touched nets, [dict size $crossing] more cross the new pins on $layers, $count wires removed"

    # global routes of the changed nets
    # Congestion is allowed, since otherwise the global router also takes up
    # every net through a congested tile and the detailed router then stops
    # on the congested guides.
    grt::set_allow_congestion 1
    global_route -end_incremental
    set lost 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        set name [$net getName]
        if {[dict exists $removed $name] || ![dict exists $before $name] || [dict get $before $name] eq ""} continue
        dict set removed $name $net
        incr lost
    }
    if {$lost > 0} {
        utl::info FLW 972 "eco route: the global router removed the wires of $lost more nets"
    }

    # detailed routes
    set route_args [list -output_drc $options(-report) -verbose 1 -droute_end_iter $options(-end_iteration)]
    set margin [$block micronsToDbu $options(-margin)]
    set markers -1
    for {set pass 1} {$pass <= $options(-passes)} {incr pass} {
        set pass_start [clock seconds]
        set route_log ""
        if {$options(-hold)} {
            set holding [hold]
            utl::info FLW 979 "eco route: pass $pass holds [dict size [lindex $holding 1]] nets as fixed shapes"
        }
        set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
        if {$options(-hold)} {
            release $holding
        }
        set seconds [expr {[clock seconds] - $pass_start}]
        set counts [lmap {match number} [regexp -all -inline {Number of violations = (\d+)} $route_log] {set number}]
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
                error $message
            }
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 973 "eco route: pass $pass stopped on pin $pin, whose instance is not found"
            }
            index_wires
            set around [dict remove [nets_around $inst $margin] {*}[dict keys $removed]]
            set removed [dict merge $removed $around]
            set count [destroy $around]
            utl::info FLW 974 "eco route: pass $pass stopped after $seconds s on DRT-1231 at $pin\
                (markers by iteration: [join $counts {, }]);\
                wires of $count nets at it removed: [join [dict keys $around] { }]"
            continue
        }
        set markers [drt::detailed_route_num_drvs]
        utl::info FLW 975 "eco route: pass $pass took $seconds s and left $markers markers"
        if {$markers == 0} break
        if {$pass < $options(-passes)} {
            set marked [dict remove [marker_nets $options(-report)] {*}[dict keys $removed]]
            set removed [dict merge $removed $marked]
            set count [destroy $marked]
            utl::info FLW 976 "eco route: wires of $count nets at the markers removed"
        }
    }

    # wires changed since begin
    set after [signatures]
    set changed 0
    dict for {name shapes} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
            incr changed
        }
    }
    utl::info FLW 977 "eco route: wires of [dict size $removed] nets removed, $changed nets routed differently from the start,\
        [expr {[clock seconds] - $start}] s"
    if {$markers != 0} {
        utl::error FLW 978 "eco route: $markers markers left after $options(-passes) passes"
    }
    return [dict size $removed]
}
