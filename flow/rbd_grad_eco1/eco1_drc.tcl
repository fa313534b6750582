# Router check around ECO 1's cells, and a route of the nets it names
#
# The ECO's route holds every other wire as a fixed shape, and the router
# does not check corner spacing from the corners of such shapes, so a
# rerouted wire can sit too close to a held one's corner. ECO1_DRC_STEP
# "check" runs the router's own check in the areas around the new cells'
# nets and writes what it finds (on the released database too, so that what
# was there before can be told apart); "route" takes away the wires of both
# nets of every new violation and routes them again. In that route the
# signal nets whose wires lie near the rerouted nets' guides stay ordinary
# routing, which the router checks in full and leaves in place unless a
# violation moves them; only the rest is held.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_DRC_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
source $::env(ECO1_SETUP)
source [file join [file dirname [info script]] route.tcl]

# signal nets with a wire shape within margin (DBU) of the guides of the
# given nets, on the guide's layer
proc eco_drc_near {nets margin} {
    set bin $eco_route::bin
    array set boxes {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                    lappend boxes($layer,$column,$row) [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        foreach shape [eco_route::shapes $net] {
            lassign $shape layer sx0 sy0 sx1 sy1
            set near 0
            for {set column [expr {$sx0 / $bin}]} {$column <= $sx1 / $bin && !$near} {incr column} {
                for {set row [expr {$sy0 / $bin}]} {$row <= $sy1 / $bin && !$near} {incr row} {
                    if {![info exists boxes($layer,$column,$row)]} continue
                    foreach box $boxes($layer,$column,$row) {
                        lassign $box x0 y0 x1 y1
                        if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
                        set near 1
                        break
                    }
                }
            }
            if {$near} {
                dict set found [$net getName] $net
                break
            }
        }
    }
    return $found
}

# Hold for this stage's route: the nets to be routed are those without a
# wire, and the signal nets within 1 um of their guides stay routing. Clock
# nets are held, since their wider spacing rule stopped a trial round on a
# held wire of another net.
rename eco_route::hold eco_route::hold_all
proc eco_route::hold {} {
    set block [ord::get_db_block]
    set routed {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
            lappend routed $net
        }
    }
    set keep [eco_drc_near $routed [$block micronsToDbu 1.0]]

    # kept wires are detached while the rest is held
    set detached {}
    dict for {name net} $keep {
        set wire [$net getWire]
        $wire detach
        lappend detached [list $net $wire]
    }
    set holding [eco_route::hold_all]
    foreach entry $detached {
        lassign $entry net wire
        $wire attach $net
    }
    utl::info FLW 1085 "eco1 drc: [dict size $keep] signal nets near the [llength $routed] routed nets stay routing"
    return $holding
}

set block [ord::get_db_block]

proc eco_drc_read {file} {
    set found {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} continue
        lappend found $line
    }
    close $stream
    return $found
}

switch $::env(ECO1_DRC_STEP) {
    areas {
        # areas around the new cells and their nets, 2 um wide margins
        set cells [dict create]
        foreach line [eco_drc_read $::env(ECO1_CELLS)] {
            dict set cells [lindex [regexp -all -inline {\S+} $line] 0] 1
        }
        set insts {}
        set nets [dict create]
        foreach inst [$block getInsts] {
            if {![dict exists $cells [$inst getName]]} continue
            lappend insts $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
            }
        }
        set areas [eco_route::areas [dict values $nets] $insts [$block micronsToDbu 2.0]]
        set stream [open $::env(ECO1_DRC_AREAS) w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_drc.tcl: areas of the router's check, DBU"
        foreach area $areas { puts $stream $area }
        close $stream
        utl::info FLW 1080 "eco1 drc: [llength $areas] areas around [llength $insts] cells and [dict size $nets] nets"
    }
    check {
        set areas [eco_drc_read $::env(ECO1_DRC_AREAS)]
        set found [eco_route::violations $areas $::env(ECO1_DRC_OUT).rpt]
        set stream [open $::env(ECO1_DRC_OUT) w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_drc.tcl: the router's check of [file tail $::env(ECO1_DRC_IN)], type nets layer"
        foreach item $found { puts $stream [list {*}$item] }
        close $stream
        utl::info FLW 1081 "eco1 drc: [llength $found] items in [llength $areas] areas"
    }
    route {
        set before [eco_drc_read $::env(ECO1_DRC_BEFORE)]
        set now [eco_drc_read $::env(ECO1_DRC_NOW)]
        set new [lmap item $now {expr {[lsearch -exact $before $item] >= 0 ? [continue] : $item}}]
        utl::info FLW 1082 "eco1 drc: [llength $now] items, [llength $new] of them new"
        set nets [dict create]
        foreach item $new {
            puts "  $item"
            foreach name [lindex $item 1] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
            }
        }

        # nets that an earlier round left without a wire
        set unrouted 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
                dict set nets [$net getName] $net
                incr unrouted
            }
        }
        if {$unrouted} {
            utl::info FLW 1086 "eco1 drc: $unrouted nets without a wire routed too"
        }

        # One detailed route a session: a second one in the same session
        # found the first one's held shapes still there (25,873 markers in
        # a trial). What a round leaves goes to the next round's check,
        # and the last round (ECO1_DRC_LAST) must leave nothing.
        set last [env_var_equals ECO1_DRC_LAST 1]
        if {[dict size $nets]} {
            if {[env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL]} {
                source $::env(PRE_DETAIL_ROUTE_TCL)
            }
            eco_route::begin
            if {[catch {eco_route::route {} [dict values $nets] -passes 1} message]} {
                if {$last || ![string match *FLW-0978* $message]} {
                    error $message
                }
                utl::warn FLW 1087 "eco1 drc: the round leaves markers or unrouted nets to the next round ($message)"
            } else {
                utl::info FLW 1083 "eco1 drc: wires of $message nets routed again"
            }
        }
        set antennas [check_antennas]
        if {$antennas} {
            utl::error FLW 1084 "eco1 drc: $antennas nets break the antenna rules after the route"
        }
        write_db $::env(ECO1_DRC_OUT)
    }
}
