# Early clock-to-output arcs for a timing view written by write_timing_model
#
# write_timing_model keeps one clock-to-output arc for each output, built
# from the latest arrival there, so a hold check against the view takes the
# latest register and the latest clock branch behind the output as its
# earliest too (up to 21 ps optimistic at SS on the routed tile). This adds
# to each output pin a second rising_edge arc whose delay tables are the
# late ones less the output's spread, its latest arrival less its earliest,
# for each edge, measured in the session that wrote the view.
#
# OpenSTA keeps one arc of a pin pair, role and condition and drops any
# later copy, so the early arc carries sdf_cond "early". That string only
# names the arc for SDF back-annotation; no arc is disabled by it. With two
# arcs, a timer takes the later for setup and the earlier for hold. The
# slew tables stay the late arc's, since the same driver and load set them.
#
# add_early_output_arcs LIBERTY: rewrites the file in place.

proc early_arcs_arrival {port edge side} {
    set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
    if {[llength $paths] != 1} {
        utl::error FLW 981 "early arcs: no $side path to [get_full_name $port] ($edge)"
    }
    return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

proc add_early_output_arcs {liberty} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream

    set result ""
    set position 0
    set count 0
    set spreads {}
    # each output pin's group, with its one clock-to-output arc
    set pattern {pin\("([^"]+)"\) \{\s*direction : output;}
    while {[regexp -start $position -indices $pattern $text match name]} {
        set port_name [string range $text {*}$name]
        set start [string first "timing() \{" $text [lindex $match 1]]
        set next_pin [string first "pin(" $text [lindex $match 1]]
        if {$start < 0 || ($next_pin >= 0 && $start > $next_pin)} {
            # an output with no timing (none on the tile): nothing to add
            append result [string range $text $position [lindex $match 1]]
            set position [expr {[lindex $match 1] + 1}]
            continue
        }
        # the end of the timing group, by its braces
        set depth 0
        for {set index $start} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} { incr depth -1; if {$depth == 0} break }
        }
        set group [string range $text $start $index]
        if {![string match "*timing_type : rising_edge;*" $group]} {
            utl::error FLW 982 "early arcs: $port_name has a timing group that is not rising_edge"
        }
        if {[string first "timing() \{" $text [expr {$index + 1}]] >= 0 &&
            [string first "timing() \{" $text [expr {$index + 1}]] < [string first "pin(" $text [expr {$index + 1}]]} {
            utl::error FLW 983 "early arcs: $port_name has more than one timing group"
        }

        set port [get_ports $port_name]
        set early $group
        foreach edge {rise fall} {
            set spread [expr {[early_arcs_arrival $port $edge max] - [early_arcs_arrival $port $edge min]}]
            if {$spread < 0} {
                utl::error FLW 984 "early arcs: $port_name $edge has an earliest arrival after its latest"
            }
            lappend spreads $spread
            # a cell_rise or cell_fall table: its index_1 line, then values
            set table_pattern [format {(cell_%s\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))} $edge]
            if {![regexp -indices $table_pattern $early all head values tail]} {
                utl::error FLW 985 "early arcs: no cell_$edge table on $port_name"
            }
            set shifted {}
            foreach value [split [string range $early {*}$values] ,] {
                lappend shifted [format %.5f [expr {[string trim $value] - $spread}]]
            }
            set early [string replace $early {*}$values [join $shifted ,]]
        }
        set early [string map [list "timing() \{" "timing() \{\n        sdf_cond : \"early\";"] $early]
        append result [string range $text $position $index] "\n      " $early
        set position [expr {$index + 1}]
        incr count
    }
    append result [string range $text $position end]
    if {!$count} {
        utl::error FLW 986 "early arcs: no clock-to-output arc in $liberty"
    }
    set stream [open $liberty w]
    puts -nonewline $stream $result
    close $stream
    set spreads [lsort -real $spreads]
    utl::report [format "early arcs: %d outputs in %s, spread %.1f to %.1f ps" $count [file tail $liberty] \
        [lindex $spreads 0] [lindex $spreads end]]
}
