# Memories onto the register tree, then timing repair with port budgets at
# the tree's real arrival

# memory clock pins
# Each memory is clocked beside the leaf of the nearest flop that no clock
# gate drives, by a buffer of its own on that leaf's input net, so that it
# stands at the leaf's level of the tree. Hung on the leaf net itself, a
# memory's 25 fF at the end of up to 40 um of wire slowed the leaf's edge to
# 67 ps at TT and made its leaf look late to the balancing below, which left
# the leaf's flops 60 ps early. Behind the leaf buffer, the memories came
# 40 ps after their flops.
set block [ord::get_db_block]

# A leaf is ungated when its buffers lead back to a tap with no clock gate
# on the way.
proc ungated_leaf {net} {
    while {![string match clock_tap*_clock [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[ungated_leaf $net]} {
        lappend leaves [list [$inst getLocation] $net]
    }
}
set memory_count 0
set memory_buffers {}
foreach pin $top::memory_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance inf
    foreach leaf $leaves {
        lassign [lindex $leaf 0] leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} {
            set distance $length
            set best [lindex $leaf 1]
        }
    }
    set parent $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
    }
    $pin connect $parent
    lappend memory_buffers [list [[$pin getInst] getName] $x $y]
    utl::info FLW 961 "clock: [[$pin getInst] getName] beside [$best getName], [expr {$distance / 1000.0}] um from its flop"
}

set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
source $::env(FLOW_TOP)/clock_rc.tcl
estimate_parasitics -placement

set micron [$block getDbUnitsPerMicron]
foreach entry $memory_buffers {
    lassign $entry memory x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $memory/clk] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clock_memory_[incr memory_count] -net_name clock_memory_net_$memory_count
}
estimate_parasitics -placement

# Local trees against the tiles
# The builder balances neither the clock gates' trees within a tap nor the
# taps against the tiles, whose flops hang a whole tile tree below their
# clock pins. First each gated branch is delayed to the latest register of
# its tap, then each tap is delayed so that its registers centre on the
# tiles' flops, from the tile's own clock arrival (TILE_CLOCK). A tap far
# later than the tiles delays the tiles' pins of every column instead.
source $::env(FLOW_COMMON)/clock_balance.tcl
set stream [open $::env(TILE_CLOCK)]
if {![regexp {min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+)} [read $stream] -> tile_min tile_mean tile_max]} {
    utl::error FLW 972 "clock: no tile clock arrival in $::env(TILE_CLOCK)"
}
close $stream
set delay_cell BUFx2_ASAP7_75t_L

proc tap_spreads {} {
    set spreads {}
    dict for {tap arrivals} [clock_branches core_clk {clock_tap*} {fakeram*}] {
        dict set spreads $tap [clock_spread $arrivals]
    }
    return $spreads
}

proc tile_window {tile_min tile_max} {
    set earliest inf
    set latest -inf
    for {set tile 0} {$tile < 8} {incr tile} {
        set arrival [get_property [get_pins u_tile$tile/core_clk] arrival_max_rise]
        set earliest [expr {min($earliest, $arrival + $tile_min)}]
        set latest [expr {max($latest, $arrival + $tile_max)}]
    }
    return [list $earliest $latest]
}

# gated branches within each tap
set latest_of [dict create]
dict for {tap spread} [tap_spreads] {
    dict set latest_of $tap [lindex $spread 2]
}
set step [clock_step_delay [get_pins [lindex [dict keys $latest_of] 0]/A] $delay_cell]
set inserted 1
dict for {gate arrivals} [clock_branches core_clk {ICG*}] {
    set clock_pin [get_pins $gate/CLK]
    set tap [clock_branch_of $clock_pin {clock_tap*}]
    if {$tap eq ""} continue
    set gap [expr {[dict get $latest_of [get_full_name $tap]] - [lindex [clock_spread $arrivals] 2]}]
    if {$gap > $step} {
        incr inserted [clock_delay_chain [list $clock_pin] [expr {min(int($gap / $step), 8)}] $delay_cell]
    }
}
estimate_parasitics -placement
utl::info FLW 963 [format "clock: %d delay cells of %.1f ps ahead of clock gates" $inserted $step]

# leaf nets within each tap
# Registers that no gate clocks, and the gates' own deep subtrees, still
# leave a tap spread over 130 ps. Each leaf buffer whose registers are early
# gets a chain ahead of it, rounded to the nearest cell, so that every leaf
# of a tap ends near its latest register.
set leaves [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} continue
    dict lappend leaves [get_full_name $cell] $arrival
}
set latest_of [dict create]
dict for {tap spread} [tap_spreads] {
    dict set latest_of $tap [lindex $spread 2]
}
set leaf_cells 0
dict for {leaf arrivals} $leaves {
    if {[string match clock_tap* $leaf]} continue
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]
    set input [expr {[string match ICG* $master] ? [get_pins $leaf/CLK] : [get_pins $leaf/A]}]
    set tap [clock_branch_of $input {clock_tap*}]
    if {$tap eq ""} continue
    set gap [expr {[dict get $latest_of [get_full_name $tap]] - [lindex [clock_spread $arrivals] 2]}]
    set count [expr {min(round($gap / $step), 8)}]
    if {$count > 0} {
        incr leaf_cells [clock_delay_chain [list $input] $count $delay_cell]
    }
}
estimate_parasitics -placement
utl::info FLW 966 "clock: $leaf_cells delay cells ahead of [dict size $leaves] leaf drivers"

# taps and tiles, in two passes, since a chain's cells load each other
for {set pass 0} {$pass < 2} {incr pass} {
    lassign [tile_window $tile_min $tile_max] earliest latest
    set centre [expr {($earliest + $latest) / 2}]
    set spreads [tap_spreads]
    set late 0.0
    dict for {tap spread} $spreads {
        lassign $spread first mean last
        set late [expr {max($late, ($first + $last) / 2 - $centre)}]
    }
    # Only a tap far behind the tiles delays them, since that adds to the
    # insertion of every tile flop.
    if {$late > 60} {
        for {set column 0} {$column < 4} {incr column} {
            set pins [list [get_pins u_tile$column/core_clk] [get_pins u_tile[expr {$column + 4}]/core_clk]]
            clock_delay_chain $pins 1 BUFx12f_ASAP7_75t_L
            set driver [get_pins clock_balance_$::clock_balance_serial/A]
            clock_delay_chain [list $driver] [expr {int($late / $step)}] $delay_cell
        }
        estimate_parasitics -placement
        lassign [tile_window $tile_min $tile_max] earliest latest
        set centre [expr {($earliest + $latest) / 2}]
    }
    dict for {tap spread} $spreads {
        lassign $spread first mean last
        set gap [expr {$centre - ($first + $last) / 2}]
        if {$gap > $step} {
            clock_delay_chain [list [get_pins $tap/A]] [expr {int($gap / $step)}] $delay_cell
        }
    }
    estimate_parasitics -placement
}
lassign [tile_window $tile_min $tile_max] earliest latest
utl::info FLW 964 [format "clock: tile flops %.1f to %.1f ps at SS (tile tree %.1f to %.1f)" $earliest $latest $tile_min $tile_max]
dict for {tap spread} [tap_spreads] {
    utl::info FLW 965 [format "clock: %s registers %.1f to %.1f ps, mean %.1f" $tap [lindex $spread 0] [lindex $spread 2] [lindex $spread 1]]
}

# port registers
# The specification holds the registers at the load and drain ports within
# 5% of the period of their mean arrival. One on a leaf of its own came
# 50 ps early in the last build, so each register more than 20 ps early
# gets a chain at its clock pin.
proc port_register_clocks {} {
    set pins [concat \
        [get_fanout -from [get_ports {load_valid load_data* drain_ready}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {load_ready drain_valid drain_data*}] -startpoints_only -flat]]
    set clocks [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} { dict set clocks [get_full_name $clock_pin] $clock_pin }
    }
    return $clocks
}
set port_cells 0
for {set pass 0} {$pass < 2} {incr pass} {
    set arrivals [dict create]
    dict for {name pin} [port_register_clocks] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { dict set arrivals $name $arrival }
    }
    lassign [clock_spread [dict values $arrivals]] first mean last
    utl::info FLW 974 [format "clock: %d port registers %.1f to %.1f ps, mean %.1f" [dict size $arrivals] $first $last $mean]
    dict for {name arrival} $arrivals {
        set count [expr {min(round(($mean - $arrival) / $step), 4)}]
        if {$mean - $arrival > 20 && $count > 0} {
            incr port_cells [clock_delay_chain [list [get_pins $name]] $count $delay_cell]
        }
    }
    estimate_parasitics -placement
}
set arrivals {}
dict for {name pin} [port_register_clocks] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
lassign [clock_spread $arrivals] first mean last
utl::info FLW 975 [format "clock: %d delay cells ahead of port registers, now %.1f to %.1f ps, mean %.1f" $port_cells $first $last $mean]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency
