# core_clk insertion delay and skew at every flop, one corner a session (sta or openroad)
# scripts/run_sta.py sets the CHECK_ variables that it reads.

set insertion_limit 595.0
set block_skew_limit [expr {$::env(CHECK_LEVEL) eq "top" ? 100.0 : 80.0}]
set tile_skew_limit 80.0
set clock_name core_clk
set corner $::env(CHECK_CORNER)

proc check_fail {message} {
    puts "clock_tree_check: $message"
    puts "FAIL clock tree at $::corner"
    exit 1
}

proc check_inputs {paths} {
    foreach path $paths {
        if {![file isfile $path]} {
            check_fail "missing input $path"
        }
    }
}

# libraries of the corner, the versions that the platform reads
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
    }
    lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
check_inputs $libraries
set extra_libraries [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]
check_inputs $extra_libraries
foreach library [concat $libraries $extra_libraries] {
    read_liberty $library
}

# design
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    check_inputs $::env(CHECK_ODB)
    read_db $::env(CHECK_ODB)
} else {
    check_inputs $::env(CHECK_NETLISTS)
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_TOP)
}
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
check_inputs $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The tree targets are nominal delays, so the constraints' OCV derates,
# which belong to path timing, are taken off.
unset_timing_derate

# parasitics
set spefs [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : {}}]
if {[llength $spefs]} {
    foreach item $spefs {
        if {[regexp {^([^=]+)=(.+)$} $item -> instance path]} {
            check_inputs $path
            read_spef -path $instance $path
        } else {
            check_inputs $item
            read_spef $item
        }
    }
    set parasitics "extracted (SPEF)"

    # A net with loads left out of the SPEF would be timed without wires.
    source [file join [file dirname [info script]] unannotated.tcl]
    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        check_fail "the SPEF misses [llength $missing] loaded drivers: [lrange $missing 0 9]"
    }
} elseif {[llength [info commands estimate_parasitics]]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    } else {
        set parasitics "estimated from global routing"
    }
} else {
    check_fail "no SPEF given, and this tool can't estimate parasitics"
}
puts "corner $corner, parasitics $parasitics, propagated clocks"

# clock source
# Insertion counts from the clock port, behind the driving cell that the
# constraints give it, so the driver's own delay is included.
if {![llength [get_ports $clock_name]]} {
    check_fail "no port $clock_name"
}

set level_name [get_name [[sta::top_instance] cell]]

# Flops are grouped by the top-level instance that holds them: a hardened
# block's copy when it is hierarchical, otherwise the level itself.
set arrivals {}
set groups {}
set unclocked 0
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set instance [$pin instance]
    if {![regexp {^(S?DFF|SDF|ASYNC_DFF)} [get_property $instance ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        incr unclocked
        continue
    }
    set owner $instance
    while {[$owner parent] ne "NULL" && [[$owner parent] parent] ne "NULL"} {
        set owner [$owner parent]
    }
    set group [expr {[$owner is_leaf] ? $level_name : [get_full_name $owner]}]
    lappend arrivals [list $arrival [get_full_name $pin] $group]
    dict lappend groups $group [llength $arrivals]
}
if {![llength $arrivals]} {
    check_fail "no flop is clocked by $clock_name"
}
if {$unclocked} {
    puts "$unclocked flops get no arrival from $clock_name"
}
set sorted [lsort -real -index 0 $arrivals]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set passed [expr {$unclocked == 0}]

# insertion
puts "[llength $arrivals] flops on $clock_name, arrivals from the port with its driving cell"
set good [expr {[lindex $latest 0] <= $insertion_limit}]
set passed [expr {$passed && $good}]
puts [format "%s insertion: latest %.1f ps at %s, limit %.0f" [expr {$good ? "PASS" : "FAIL"}] \
    [lindex $latest 0] [lindex $latest 1] $insertion_limit]
puts [format "     earliest %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]

# skew across the block
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set good [expr {$skew <= $block_skew_limit}]
set passed [expr {$passed && $good}]
puts [format "%s skew across the block: %.1f ps, limit %.0f" [expr {$good ? "PASS" : "FAIL"}] $skew $block_skew_limit]

# skew within each hardened block
if {[dict size $groups] > 1 || ![dict exists $groups $level_name]} {
    puts [format "%-10s %6s %9s %9s %7s  %s" group flops earliest latest skew "latest flop"]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set members [lsort -real -index 0 [lmap index [dict get $groups $group] {lindex $arrivals [expr {$index - 1}]}]]
        set first [lindex $members 0 0]
        set last [lindex $members end 0]
        set spread [expr {$last - $first}]
        set limit [expr {$group eq $level_name ? $block_skew_limit : $tile_skew_limit}]
        set mark [expr {$spread <= $limit ? "" : "  over"}]
        if {$mark ne ""} {
            set passed 0
        }
        puts [format "%-10s %6d %9.1f %9.1f %7.1f  %s%s" $group [llength $members] $first $last $spread \
            [lindex $members end 1] $mark]
    }
    puts "tile skew limit [format %.0f $tile_skew_limit] ps"
}

puts "[expr {$passed ? "PASS" : "FAIL"}] clock tree at $corner ($parasitics)"
exit [expr {$passed ? 0 : 1}]
