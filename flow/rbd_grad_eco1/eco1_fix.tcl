# Last repair of ECO 1's new paths on its routed database, from extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_FIX_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
source $::env(ECO1_SETUP)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] route.tcl]

set block [ord::get_db_block]

# The crossing bounds again, with the ECO's registers, as in eco1.tcl
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]

# The SPEF comes from flow/common/extract.tcl in a session of its own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO1_SPEF)
}
report_worst_slack -max
report_worst_slack -min
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 1060 "eco1 fix: setup $setup ps, hold $hold ps"
report_checks -path_delay min -group_path_count 10 -format end

# cells that ECO 1 added, the only ones the repair may size or buffer
set eco_cells [dict create]
set stream [open $::env(ECO1_CELLS)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    dict set eco_cells [lindex [regexp -all -inline {\S+} $line] 0] 1
}
close $stream

set slews [sta::max_slew_violation_count]
utl::info FLW 1066 "eco1 fix: $slews pins over the slew limit"
if {$setup >= 0 && $hold >= $::env(ECO1_HOLD_MARGIN) && $slews == 0} {
    utl::info FLW 1061 "eco1 fix: timing met, nothing changed"
    file copy -force $::env(ECO1_CELLS) $::env(ECO1_CELLS_OUT)
    write_db $::env(ECO1_FIX_OUT)
    exit
}

# start state
set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_pins [$net getName] [eco_net_pins $net] }
}
eco_route::begin

# Released cells and nets are not touched. A net is free to buffer when all
# of its cells are the ECO's.
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [dict exists $eco_cells [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set released 0
    foreach iterm [$net getITerms] {
        if {![dict exists $eco_cells [[$iterm getInst] getName]]} { set released 1 }
    }
    if {$released || [llength [$net getBTerms]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
# Long nets of small new drivers get a buffer beside the driver. This
# session's extraction gives such nets much less slew than sign-off's (the
# flag flops' outputs, 80 um to the counters, 409 ps at SS in sign-off), so
# they are found by length, not by slew.
set long_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    set eco_only 1
    foreach iterm [$net getITerms] {
        if {![dict exists $eco_cells [[$iterm getInst] getName]]} { set eco_only 0 }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {!$eco_only || $driver eq "" || [llength [$net getBTerms]]} continue
    if {[regexp {^BUF} [[$driver getMaster] getName]]} continue
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span < [$block micronsToDbu $::env(ECO1_LONG_NET)]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "[$driver getName]_drive"]
    set out [odb::dbNet_create $block "[$net getName]_drive"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set eco_cells [$buffer getName] 1
    incr long_nets
    utl::info FLW 1067 [format "eco1 fix: %s drives %.1f um, buffered beside it" [$net getName] [$block dbuToMicrons $span]]
}
utl::info FLW 1068 "eco1 fix: $long_nets long nets buffered"
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO1_HOLD_MARGIN) -verbose

# legalize what the repair added, everything else fixed
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus FIRM }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 1062 "eco1 fix: legalization moved $moved cells"
}

# route what changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net]} {
        lappend touched $net
    }
}
set added [lmap inst [$block getInsts] {
    expr {[dict exists $start_cells [$inst getName]] || [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]] ? [continue] : $inst}
}]
utl::info FLW 1063 "eco1 fix: [llength $added] cells added, [llength $touched] nets touched"
if {[llength $touched]} {
    set rerouted [eco_route::route $added $touched -passes 4]
    utl::info FLW 1064 "eco1 fix: wires of $rerouted nets routed again"
}
set antennas [check_antennas]
if {$antennas} {
    utl::error FLW 1065 "eco1 fix: $antennas nets break the antenna rules after the route"
}

# the ECO's cells with the repair's
file copy -force $::env(ECO1_CELLS) $::env(ECO1_CELLS_OUT)
set stream [open $::env(ECO1_CELLS_OUT) a]
foreach inst $added {
    set box [$inst getBBox]
    puts $stream [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
}
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO1_FIX_OUT)
