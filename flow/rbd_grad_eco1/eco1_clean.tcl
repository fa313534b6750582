# Released wiring back on the nets that ECO 1's routes changed needlessly,
# patches trimmed at the new items, and the router's check of the whole top
#
# The ECO's detailed routes write every net that they keep as ordinary
# routing, and the router adds patches (RECT) to the vias of the nets that it
# writes; it also moves kept nets at its markers. It checks neither against
# the corners of the held wires around them, so new corner-spacing and
# end-of-line items appear along the kept nets. After the router-check
# stage, 85 nets differed from the released top only by such patches and 82
# more were routed differently with their pins unchanged; 13 of the
# sign-off's 24 routing items named a net of the first kind. The stage
# (flow/rbd_grad_eco1/eco1.mk, make eco1-clean) gives those nets their
# released wiring back (restore_nets.py picks them from the DEFs), checks
# the whole top, and gives the ECO's wiring back to each restored net that a
# new item names, since its released wires may meet the ECO's new cells or
# wires. It then drops the patches that lie at the markers of the new items
# between two nets, and gives a trimmed net its patches back if the next
# check names it.
#
# ECO1_CLEAN_STEP:
#   def      ECO1_DRC_IN written as DEF to ECO1_CLEAN_DEF
#   restore  the wires of the nets listed in ECO1_CLEAN_LIST (first word of
#            each line) replaced by their routing in ECO1_CLEAN_RESTORE
#            (DEF), written to ECO1_DRC_OUT
#   check    every item of the router's check of ECO1_DRC_IN over the whole
#            top (type, nets, layer) to ECO1_DRC_OUT, and every marker with
#            its box to ECO1_DRC_OUT.boxes
#   compare  the items of ECO1_CLEAN_NOW that are not in ECO1_DRC_BEFORE:
#            those between two nets or more to ECO1_CLEAN_PAIRS (with their
#            markers to ECO1_CLEAN_BOXES if given), the nets of every new
#            item (one net against itself or a cell included) to
#            ECO1_CLEAN_NETS; reads no database

set script_dir [file dirname [info script]]

proc eco_clean_read {file} {
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    return [lsearch -all -inline -not -glob $lines #*]
}

switch $::env(ECO1_CLEAN_STEP) {
    def {
        read_db $::env(ECO1_DRC_IN)
        write_def $::env(ECO1_CLEAN_DEF)
    }
    restore {
        read_db $::env(ECO1_DRC_IN)
        set block [ord::get_db_block]
        set nets {}
        foreach line [eco_clean_read $::env(ECO1_CLEAN_LIST)] {
            # the first word as written, with the name's escapes
            set name [lindex [split $line " "] 0]
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                utl::error FLW 1098 "eco1 clean: net $name of [file tail $::env(ECO1_CLEAN_LIST)] is not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend nets $net
        }
        if {[llength $nets]} {
            read_def -floorplan_initialize $::env(ECO1_CLEAN_RESTORE)
        }
        foreach net $nets {
            if {[$net getWire] eq "NULL"} {
                utl::error FLW 1099 "eco1 clean: [$net getName] has no wire after the restore"
            }
        }
        utl::info FLW 1094 "eco1 clean: wiring of [llength $nets] nets replaced from [file tail $::env(ECO1_CLEAN_RESTORE)]"
        write_db $::env(ECO1_DRC_OUT)
    }
    check {
        # the router-check stage's procedures, without a step of its own
        set ::env(ECO1_DRC_STEP) none
        source [file join $script_dir eco1_drc.tcl]
        set die [$block getDieArea]
        set strips $::env(ECO1_CLEAN_STRIPS)
        set areas {}
        for {set index 0} {$index < $strips} {incr index} {
            set x0 [expr {[$die xMin] + [$die dx] * $index / $strips}]
            set x1 [expr {[$die xMin] + [$die dx] * ($index + 1) / $strips}]
            lappend areas [list $x0 [$die yMin] $x1 [$die yMax]]
        }
        # items as the router-check stage reads them (type, nets, layer), and
        # each marker's box in um, for the patch trim
        set found {}
        set boxes {}
        foreach area $areas {
            drt::check_drc -box $area -output_file $::env(ECO1_DRC_OUT).rpt
            set stream [open $::env(ECO1_DRC_OUT).rpt]
            set text [read $stream]
            close $stream
            foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
                {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text] {
                set nets [lsort [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
                lappend found [list $type $nets $layer]
                lappend boxes [list $type $nets $layer [list $x0 $y0 $x1 $y1]]
            }
            if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline {bbox = } $text]]} {
                utl::error FLW 1095 "eco1 clean: unparsed marker in the router's report"
            }
        }
        set found [lsort -unique $found]
        set stream [open $::env(ECO1_DRC_OUT) w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_clean.tcl: the router's check of\
            [file tail $::env(ECO1_DRC_IN)] over the whole top in $strips strips, type nets layer"
        foreach item $found { puts $stream [list {*}$item] }
        close $stream
        set stream [open $::env(ECO1_DRC_OUT).boxes w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_clean.tcl: markers of the router's check, type nets layer box (um)"
        foreach item [lsort -unique $boxes] { puts $stream [list {*}$item] }
        close $stream
        utl::info FLW 1090 "eco1 clean: [llength $found] items over the whole top"
    }
    compare {
        set before [eco_clean_read $::env(ECO1_DRC_BEFORE)]
        set pairs {}
        set single {}
        set names [dict create]
        foreach item [eco_clean_read $::env(ECO1_CLEAN_NOW)] {
            if {[lsearch -exact $before $item] >= 0} continue
            if {[llength [lindex $item 1]] >= 2} {
                lappend pairs $item
            } else {
                lappend single $item
            }
            foreach name [lindex $item 1] { dict set names $name 1 }
        }
        set stream [open $::env(ECO1_CLEAN_PAIRS) w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_clean.tcl: items of [file tail $::env(ECO1_CLEAN_NOW)]\
            between two nets that the released top does not have, type nets layer"
        foreach item $pairs { puts $stream [list {*}$item] }
        close $stream
        # the new two-net items' markers, one line each: layer, box in um, nets
        if {[info exists ::env(ECO1_CLEAN_BOXES)]} {
            set stream [open $::env(ECO1_CLEAN_BOXES) w]
            puts $stream "# Generated by flow/rbd_grad_eco1/eco1_clean.tcl: markers of the new items between two nets, layer x0 y0 x1 y1 (um) nets"
            foreach marker [eco_clean_read $::env(ECO1_CLEAN_NOW).boxes] {
                lassign $marker type nets layer box
                if {[llength $nets] < 2 || [lsearch -exact $pairs [list $type $nets $layer]] < 0} continue
                puts $stream [join [concat $layer $box $nets] " "]
            }
            close $stream
        }
        set stream [open $::env(ECO1_CLEAN_NETS) w]
        puts $stream "# Generated by flow/rbd_grad_eco1/eco1_clean.tcl: nets of the new items of [file tail $::env(ECO1_CLEAN_NOW)]"
        foreach name [dict keys $names] { puts $stream $name }
        close $stream
        utl::info FLW 1091 "eco1 clean: [llength $pairs] new items between two nets, [llength $single] new items of one net"
        foreach item [concat $pairs $single] { puts "  $item" }
    }
    default {
        utl::error FLW 1092 "eco1 clean: unknown step $::env(ECO1_CLEAN_STEP)"
    }
}
