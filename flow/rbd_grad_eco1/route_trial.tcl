# Trial of the ECO's route on a copy of the released top: about 40 small
# cells in free spine sites near the ring node and the port buffers

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set trial_dir [file dirname $::env(WORK_HOME)]
if {![file exists $trial_dir/start.odb]} {
    file copy [file normalize $::env(FLOW_TOP)/../../build/rbd_grad/eco.odb] $trial_dir/start.odb
}
read_db $trial_dir/start.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
source $::env(FLOW_TOP)/eco_setup.tcl
source $::env(FLOW_TOP)/detail_route_setup.tcl
source [file join [file dirname [info script]] route.tcl]
set_thread_count 4
utl::info FLW 980 "route trial: [ord::thread_count] threads"

set block [ord::get_db_block]
set trial_start [clock seconds]
eco_route::begin

# anchors
proc centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}
set port_buffers {}
foreach port {load_valid load_ready drain_valid drain_ready} {
    foreach iterm [[$block findNet $port] getITerms] {
        lappend port_buffers [$iterm getInst]
    }
}
set anchors [list [centre u_status_crossing/*] [centre u_ring_node/*]]
foreach inst [lrange $port_buffers 0 1] {
    lappend anchors [$inst getLocation]
}
lappend anchors [[lindex $port_buffers 3] getLocation]
set anchors [lrange [concat $anchors $anchors] 0 7]

# existing nets near an anchor that can take one more load
proc nearby_nets {x y radius} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match DFF* [$master getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) > $radius || abs($inst_y - $y) > $radius} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
            if {[llength [$net getITerms]] > 12 || [llength [$net getBTerms]] > 0} continue
            lappend found $net
        }
    }
    return [lsort -unique $found]
}

# clock net of the flop nearest an anchor
proc nearby_clock {x y} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] || [string match eco_trial* [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$inst findITerm CLK] getNet]]
        }
    }
    return [lindex $best 1]
}

# cells
# Each chain is four gates and a flop: every gate takes one existing net
# near its anchor, and every output drives the next cell, the flop's the
# first gate.
set masters {AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}
set new_insts {}
set touched [dict create]
set crossed_at_pick 0
set chain 0
foreach anchor $anchors {
    lassign $anchor x y
    set existing [nearby_nets $x $y 5000]
    set cells {}
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        set site [eco_route::pick_site $master $x $y 12000]
        if {$site eq ""} {
            utl::error FLW 981 "route trial: no free site for $master_name near $x $y"
        }
        set inst [odb::dbInst_create $block $master eco_trial_${chain}_[llength $cells]]
        eco_route::take_site $inst {*}[lrange $site 0 2]
        incr crossed_at_pick [lindex $site 3]
        lappend cells $inst
        lappend new_insts $inst
    }
    set flop [lindex $cells end]
    set previous $flop
    set index 0
    foreach inst [lrange $cells 0 end-1] {
        set net [odb::dbNet_create $block eco_trial_net_${chain}_$index]
        [$previous findITerm [expr {$previous eq $flop ? "QN" : "Y"}]] connect $net
        [$inst findITerm A] connect $net
        dict set touched [$net getName] $net
        if {[$inst findITerm B] ne "NULL"} {
            set load [lindex $existing [expr {($chain * 3 + $index) % [llength $existing]}]]
            [$inst findITerm B] connect $load
            dict set touched [$load getName] $load
        }
        set previous $inst
        incr index
    }
    set net [odb::dbNet_create $block eco_trial_net_${chain}_$index]
    [$previous findITerm Y] connect $net
    [$flop findITerm D] connect $net
    dict set touched [$net getName] $net
    set clock [nearby_clock $x $y]
    [$flop findITerm CLK] connect $clock
    dict set touched [$clock getName] $clock
    incr chain
}
global_connect
utl::info FLW 982 "route trial: [llength $new_insts] cells in [llength $anchors] chains, [dict size $touched] nets touched;\
    other nets crossed their pins at $crossed_at_pick places when picked"

# legalize the new cells alone
set held [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
set picked [lmap inst $new_insts {$inst getLocation}]
detailed_placement
dict for {inst state} $held {
    $inst setPlacementStatus [lindex $state 0]
}
set moved 0
dict for {inst state} $held {
    if {[lrange $state 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set shifted 0
foreach inst $new_insts location $picked {
    if {[$inst getLocation] ne $location} {
        incr shifted
    }
}
utl::info FLW 983 "route trial: [dict size $held] existing cells held, $moved moved; $shifted of the new cells moved by the legalizer"
if {$moved > 0} {
    utl::error FLW 984 "route trial: the legalizer moved existing cells"
}
check_placement

# route
eco_route::route $new_insts [dict values $touched] -passes 4 -report $trial_dir/route_drc.rpt

# antennas and fill
set antennas [check_antennas]
utl::info FLW 985 "route trial: check_antennas found $antennas nets over the ratio"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 986 "route trial: [expr {[clock seconds] - $trial_start}] s from the edits to the fill"

write_db $trial_dir/trial.odb
