# Last timing repair on a routed database, from extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(ECO_SDC)
if {[env_var_exists_and_non_empty ECO_SETUP]} {
    source $::env(ECO_SETUP)
}
set_dont_use $::env(DONT_USE_CELLS)

# The flow's slew aim lies well below the specification's limit to cover the
# estimate. Parasitics are extracted here, so a pin calls for a repair only
# above ECO_SLEW_LIMIT (ps), just under that limit.
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}

# The kit has one set of extraction rules, so each corner reads the same
# SPEF, written by flow/common/extract.tcl in a session of its own: in this
# one, extract_parasitics would drop the router's patches from the database
# that is written at the end.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
utl::info FLW 942 "eco: setup $setup ps, hold $hold ps, $slews pins over the slew limit"

# Slew first by Vt: a driver of a pin over the limit becomes its SLVT twin,
# which has the same footprint and pins, so no wire changes. Only what this
# leaves over goes to the repair and the router below.
if {$slews > 0} {
    set limit [expr {[env_var_exists_and_non_empty ECO_SLEW_LIMIT] ? $::env(ECO_SLEW_LIMIT) : 320}]
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
        }
    }
    set swapped 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    utl::info FLW 943 "eco: $swapped drivers swapped to SLVT; setup $setup ps, hold $hold ps, $slews pins over the slew limit"
}
# Clock leaves that come early: a buffer whose flops on clock
# ECO_CLOCK_NAME are clocked before ECO_CLOCK_FLOOR (ps, at the slow
# corner, without the constraints' derates) becomes its RVT twin, which has the same footprint and pins. This narrows
# the block's skew from below without any wire changing. Arrivals are read
# under the derates and scaled back by the late clock derate (ECO_CLOCK_DERATE).
if {[env_var_exists_and_non_empty ECO_CLOCK_FLOOR]} {
    set derate [expr {[env_var_exists_and_non_empty ECO_CLOCK_DERATE] ? $::env(ECO_CLOCK_DERATE) : 1.0}]
    set leaves [dict create]
    foreach pin [all_registers -clock $::env(ECO_CLOCK_NAME) -clock_pins -edge_triggered] {
        # flops only: a block's or a memory's clock pin sits higher in the tree
        if {![regexp {^(S?DFF|SDF|ASYNC_DFF)} [get_property [$pin instance] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival / $derate >= $::env(ECO_CLOCK_FLOOR)} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {![string match "BUF*" [get_property $cell ref_name]]} continue
        dict set leaves [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
    set delayed 0
    dict for {name inst} $leaves {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
        $inst swapMaster [[ord::get_db] findMaster ${stem}R]
        utl::info FLW 945 "eco: clock leaf $name ($master) to RVT"
        incr delayed
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 946 "eco: $delayed clock leaves below [set ::env(ECO_CLOCK_FLOOR)] ps to RVT; setup $setup ps, hold $hold ps"
}

if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    utl::info FLW 940 "eco: timing and slew met, no cell moved and no wire re-routed"
    write_db $::env(ECO_OUT)
    exit
}

# where every cell stands, and what every net connects, before the repair
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

remove_fillers
global_route -start_incremental
if {$slews > 0} {
    repair_design -verbose
}
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Nets whose cells were added, moved or resized lose their wires and are
# routed again. A Vt twin in place keeps them, since it has the same
# footprint, pins and obstructions.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        if {$now eq $was} continue
        if {[lrange $now 0 1] eq [lrange $was 0 1] && [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 2] {}]
            eq [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $was 2] {}]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}

# Pin swaps and removed buffers change a net's pins with no cell moved, and
# would leave wires ending on the old pins.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 941 "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# With ECO_REROUTE_ALL, every signal and clock wire goes and the router
# starts from the stored global routes, as the flow's own detailed route
# does. On a top, the router that keeps untouched wires still visited the
# whole die each pass, left markers that its passes did not remove, and
# stopped on a pin with no access point (DRT-1231).
if {[env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL)} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    utl::info FLW 944 "eco: wires of all $destroyed routed nets removed, routed again from their global routes"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
