# Tile timing from extracted parasitics at SS and FF, in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# The kit has one set of extraction rules, so both corners read the same
# SPEF, each on its own: read once, the fast corner keeps the slow one's.
set spef [file rootname $::env(REPORT_DB)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(REPORT_DB)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
read_sdc $::env(TILE_CONSTRAINTS)/rnea_tile_$mode.sdc

set report $::env(TILE_REPORTS)/$::env(REPORT_NAME)_$mode.rpt
set summary {}
foreach corner $::env(CORNERS) {
    foreach {side label} {max setup min hold} {
        # one path a group, and the worst over the groups
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
            set value [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
        set slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        lappend summary [format "%-5s %-5s %-5s worst slack %8s ps" $mode $corner $label $slack]
    }
}
lappend summary "$mode setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
 hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

# Vt mix of the placed cells, fillers and taps aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
lappend summary [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]

set stream [open $report w]
puts $stream "rnea_tile, $::env(REPORT_DB)"
puts $stream [join $summary \n]
close $stream
utl::redirectFileAppendBegin $report
foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# Insertion and skew at the register clock pins, without the OCV derates,
# against the plan's figures for a tile (about 200 ps, skew at most 80 ps)
set clock_lines {}
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_clock_latency -scenes $corner -digits 1
    set text [utl::redirectStringEnd]
    regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $text -> earliest latest skew
    lappend clock_lines [format "%-5s %-5s clock latency %s to %s ps, skew %s ps" $mode $corner $earliest $latest $skew]
}

set stream [open $report a]
puts $stream [join $clock_lines \n]
close $stream
puts [join [concat $summary $clock_lines] \n]
