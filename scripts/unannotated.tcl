# Drivers that the SPEF leaves out although their nets have loads

# The tree builder's dummy loads (clkload*) and unread input ports drive
# nets with no load and no wire, so the SPEF rightly leaves them out.
proc unannotated_loaded_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated} $report -> count names partial]} {
        return [list "unreadable annotation report: [string range $report 0 200]"]
    }
    set missing {}
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            lappend missing "$name (not found)"
            continue
        }
        # an output left open (the dummy loads') has no net
        if {![llength $net] || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} {
            lappend missing $name
        }
    }
    if {$partial > 0} {
        lappend missing "$partial partially annotated drivers"
    }
    return $missing
}
