# Clock balancing by delay cells after the tree is built

# The tree builder balances the trees behind clock gates and taps against
# each other only coarsely. These procedures find the branch that each
# register hangs on and put chains of delay cells ahead of early branches.
# Arrivals are the slow corner's, from the current parasitics.

# instance up the tree from a clock pin whose master or name matches one of
# the patterns, through buffers, inverters and clock gates
proc clock_branch_of {clock_pin patterns} {
    set pin $clock_pin
    for {set level 0} {$level < 32} {incr level} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $master] || [string match $pattern $name]} {
                return $cell
            }
        }
        if {[string match ICG* $master]} {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            return ""
        }
    }
    return ""
}

# dict of branch instance name -> list of register clock-pin arrivals (ps),
# leaving out registers whose master matches one of the skipped patterns
proc clock_branches {clock patterns {skipped {}}} {
    set branches {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $master]} { set skip 1 }
        }
        if {$skip} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set branch [clock_branch_of $pin $patterns]
        if {$branch eq ""} continue
        dict lappend branches [get_full_name $branch] $arrival
    }
    return $branches
}

proc clock_spread {arrivals} {
    set sorted [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $sorted {
        set sum [expr {$sum + $arrival}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Chain of COUNT cells of MASTER ahead of the load pins, at the location of
# the first load's instance; returns the number inserted.
set ::clock_balance_serial 0
proc clock_delay_chain {load_pins count master} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $load_pins 0]]]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set index 0} {$index < $count} {incr index} {
        incr ::clock_balance_serial
        insert_buffer -buffer_cell $master -load_pins $load_pins -location $location \
            -buffer_name clock_balance_$::clock_balance_serial -net_name clock_balance_net_$::clock_balance_serial
    }
    return $count
}

# Delay of one cell of MASTER ahead of PIN, measured by inserting it
proc clock_step_delay {pin master} {
    set before [get_property $pin arrival_max_rise]
    clock_delay_chain [list $pin] 1 $master
    estimate_parasitics -placement
    set step [expr {[get_property $pin arrival_max_rise] - $before}]
    if {$step < 4} {
        utl::error FLW 970 "clock balance: $master measured at $step ps"
    }
    return $step
}
