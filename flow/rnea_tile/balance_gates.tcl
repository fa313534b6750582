# Balance the gated branches of the tile's clock tree
#
# The tree builder takes the clock gates as sinks and builds a tree of its
# own behind each, but balances those trees against each other only
# coarsely: the port registers came out 88 ps ahead of the force file at SS.
# Each gate whose latest flop is early by more than one delay cell gets a
# chain of them ahead of its clock pin, so every branch ends near the latest.
# The latest arrival, and so the insertion delay, is left as it is.

set ::balance_cell BUFx2_ASAP7_75t_L
set ::balance_step_limit 12
set ::balance_chain_limit 6
set ::balance_serial 0

proc clock_gate_of {clock_pin} {
    set pin $clock_pin
    for {set level 0} {$level < 12} {incr level} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

proc gate_branch_arrivals {} {
    set branches {}
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set gate [clock_gate_of $pin]
        if {$gate eq ""} continue
        dict lappend branches $gate $arrival
    }
    return $branches
}

proc branch_summary {branches} {
    set latest -1e9
    set earliest 1e9
    dict for {gate arrivals} $branches {
        set sorted [lsort -real $arrivals]
        set latest [expr {max($latest, [lindex $sorted end])}]
        set earliest [expr {min($earliest, [lindex $sorted 0])}]
    }
    return [list $earliest $latest]
}

estimate_parasitics -placement
set branches [gate_branch_arrivals]
lassign [branch_summary $branches] earliest latest
puts [format "balance: %d gated branches, flops from %.1f to %.1f ps before" \
    [dict size $branches] $earliest $latest]

proc gate_clock_pin {gate} {
    return [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}

proc delay_chain {gate count} {
    set clock_pin [gate_clock_pin $gate]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set index 0} {$index < $count} {incr index} {
        incr ::balance_serial
        insert_buffer -buffer_cell $::balance_cell -load_pins [list $clock_pin] -location $location \
            -buffer_name clock_balance_$::balance_serial -net_name clock_balance_net_$::balance_serial
    }
    return $count
}

# one chain a gate, with the cell's delay measured on the first
set step_delay 0
set inserted 0
dict for {gate arrivals} $branches {
    set gap [expr {$latest - [lindex [lsort -real $arrivals] end]}]
    if {$gap < $::balance_step_limit} continue

    if {$step_delay == 0} {
        set clock_pin [gate_clock_pin $gate]
        set before [get_property $clock_pin arrival_max_rise]
        incr inserted [delay_chain $gate 1]
        estimate_parasitics -placement
        set step_delay [expr {[get_property $clock_pin arrival_max_rise] - $before}]
        puts [format "balance: %s adds %.1f ps" $::balance_cell $step_delay]
        if {$step_delay < 4} {
            error "balance: delay cell measured at $step_delay ps"
        }
        set gap [expr {$gap - $step_delay}]
    }
    set count [expr {min(int($gap / $step_delay), $::balance_chain_limit)}]
    incr inserted [delay_chain $gate $count]
}

estimate_parasitics -placement
lassign [branch_summary [gate_branch_arrivals]] earliest latest
puts [format "balance: %d delay cells, flops from %.1f to %.1f ps after" $inserted $earliest $latest]
