# Flat timing across the hierarchy, with each lane's accumulate loop, one corner a session (sta or openroad)
# scripts/run_sta.py sets the CHECK_ variables that it reads.

set clock_name core_clk
set corner $::env(CHECK_CORNER)

# Setup is signed off at SS, hold at SS and FF.
set judge_setup [expr {$corner eq "SS"}]

proc check_fail {message} {
    puts "flat_timing: $message"
    puts "FAIL flat timing at $::corner"
    exit 1
}

proc check_inputs {paths} {
    foreach path $paths {
        if {![file isfile $path]} {
            check_fail "missing input $path"
        }
    }
}

proc verdict {good} {
    return [expr {$good ? "PASS" : "FAIL"}]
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
puts "corner $corner, parasitics $parasitics, propagated clocks, the derates of the constraints"

# whole design
set passed 1
puts [format "%-6s %10s %12s" check "WNS ps" "TNS ps"]
foreach {check min_max} {setup -max hold -min} {
    set worst($check) [sta::worst_slack $min_max]
    puts [format "%-6s %10.1f %12.1f" $check $worst($check) [sta::total_negative_slack $min_max]]
}
set good [expr {$worst(hold) >= 0 && (!$judge_setup || $worst(setup) >= 0)}]
set passed [expr {$passed && $good}]
puts "[verdict $good] design at $corner: [expr {$judge_setup ? "setup and hold" : "hold (setup is judged at SS)"}]"

# worst paths, to a file of their own when the driver names one
if {[info exists ::env(CHECK_REPORT)]} {
    report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(CHECK_REPORT)
    report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
} else {
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
}

# scan enable in shift mode
# The tiles' views may lack checks on scan_en, so the paths from the block's
# scan_en through each tile's pin to its SE pins and clock-gate test enables
# are reported and judged here, across the hierarchy.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode eq "shift"} {
    set through [get_pins -quiet */scan_en]
    set what "the [llength $through] tile pins scan_en"
    if {![llength $through]} {
        set through [get_ports scan_en]
        set what "the port scan_en"
    }
    foreach {check min_max} {setup max hold min} {
        set ends [find_timing_paths -through $through -path_delay $min_max -group_path_count 1]
        if {![llength $ends]} {
            set passed 0
            puts "FAIL no $check path through $what"
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set good [expr {$slack >= 0 || ($check eq "setup" && !$judge_setup)}]
        set passed [expr {$passed && $good}]
        puts [format "%s %s through %s: worst slack %.1f ps, %s to %s" [verdict $good] $check $what $slack \
            [regsub -all {\\} [get_full_name [get_property [lindex $ends 0] startpoint]] {}] \
            [regsub -all {\\} [get_full_name [get_property [lindex $ends 0] endpoint]] {}]]
        report_checks -through $through -path_delay $min_max -format full_clock_expanded -digits 1
    }
}

# accumulators by lane
# Lanes work in threes, so lane number = 3 * unit + lane within the unit.
set level_name [get_name [[sta::top_instance] cell]]
set lanes {}
foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {![regexp {g_unit\\?\[(\d+)\\?\]\.g_lane\\?\[(\d+)\\?\]\.u_lane\\?/accumulator\\?\[(\d+)\\?\]} $name -> unit lane bit]} {
        continue
    }
    set owner $cell
    while {[$owner parent] ne "NULL" && [[$owner parent] parent] ne "NULL"} {
        set owner [$owner parent]
    }
    set group [expr {[$owner is_leaf] ? $level_name : [get_full_name $owner]}]
    dict lappend lanes [list $group [expr {3 * $unit + $lane}]] $cell
}
set expected $::env(CHECK_LANES)
if {[dict size $lanes] != $expected} {
    set passed 0
    puts "FAIL found [dict size $lanes] lanes with accumulators, expected $expected"
}

# accumulate loop of each lane, accumulator to accumulator
puts ""
puts [format "%-8s %4s %5s %9s %9s %9s  %s" instance lane flops "clock ps" "setup ps" "hold ps" "worst setup path"]
set loop_setup_worst ""
set loop_hold_worst ""
foreach key [lsort -dictionary [dict keys $lanes]] {
    lassign $key group lane
    set registers [dict get $lanes $key]
    set clock_pins [get_pins -of_objects $registers -filter "direction == input && is_clock == 1"]
    set arrival 0.0
    foreach pin $clock_pins {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    # A search frees the paths of the one before, so each is read at once.
    set setup [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {[llength $setup]} {
        set setup_slack [get_property [lindex $setup 0] slack]
        set path "[get_full_name [get_property [lindex $setup 0] startpoint]] -> [get_full_name [get_property [lindex $setup 0] endpoint]]"
    }
    set hold [find_timing_paths -from $registers -to $registers -path_delay min -group_path_count 1]
    if {[llength $hold]} {
        set hold_slack [get_property [lindex $hold 0] slack]
    }
    if {![llength $setup] || ![llength $hold]} {
        set passed 0
        puts [format "%-8s %4d %5d %9.1f  no accumulator to accumulator path" $group $lane [llength $registers] $arrival]
        continue
    }
    set mark ""
    if {$hold_slack < 0 || ($judge_setup && $setup_slack < 0) || [llength $registers] != 40} {
        set passed 0
        set mark "  FAIL"
    }
    if {$loop_setup_worst eq "" || $setup_slack < $loop_setup_worst} {
        set loop_setup_worst $setup_slack
    }
    if {$loop_hold_worst eq "" || $hold_slack < $loop_hold_worst} {
        set loop_hold_worst $hold_slack
    }
    puts [format "%-8s %4d %5d %9.1f %9.1f %9.1f  %s%s" $group $lane [llength $registers] $arrival \
        $setup_slack $hold_slack [regsub -all {\\} $path {}] $mark]
}
if {$loop_setup_worst ne ""} {
    puts [format "accumulate loops: worst setup %.1f ps, worst hold %.1f ps over %d lanes" \
        $loop_setup_worst $loop_hold_worst [dict size $lanes]]
}

puts "[verdict $passed] flat timing at $corner ($parasitics)"
exit [expr {$passed ? 0 : 1}]
