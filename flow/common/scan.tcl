# Scan insertion by odb, for both levels
#   scan_swap_flops ENABLE                 every DFFHQN becomes the SDFH of its drive and Vt, SE on port ENABLE
#   scan_flops ?PATTERN?                   scan flops whose instance name matches PATTERN, with placed centres
#   scan_order FLOPS CHAINS ?STRIP?        FLOPS split by x into CHAINS balanced groups, each ordered in
#                                          north-south strips of STRIP um, snaking so it starts and ends north
#   scan_order_by_clock FLOPS CHAINS ?STRIP?
#                                          the same snake, but flops on one clock net stay together, so
#                                          that neighbours in a chain share a clock gate
#   scan_stitch INPUT OUTPUT FLOPS         one chain from input port INPUT through FLOPS to output port OUTPUT
#   scan_write_chains FILE DESIGN CHAINS   the chain list, one flop a line: chain, position, instance
#
# The kit's scan flop has only QN, so each stage passes its state on
# inverted. A bit shifted in reaches the first flop as it is, and leaves
# flop k of a chain inverted k + 1 times at that flop's QN.

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "scan: no cell $name"
    }
    return $master
}

proc scan_swap_flops {enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $old -> drive vt]} continue
        set master [scan_master SDFHx${drive}_ASAP7_75t_$vt]

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $master $name]
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    utl::info FLW 931 "scan: $swapped flops swapped for SDFH"
    return $swapped
}

proc scan_flops {{pattern *}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        if {![$inst isPlaced]} {
            utl::error FLW 932 "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Strips run north to south. With an even number of strips in a group, the
# snake starts and ends on the north side, where the scan ports are.
proc scan_order {flops chains {strip 8.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sorted [lsort -integer -index 1 $flops]
    set total [llength $sorted]
    set groups {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set group [lrange $sorted $first $last]

        set west [lindex $group 0 1]
        set east [lindex $group end 1]
        set count [expr {max(1, round(($east - $west) / ($strip * $dbu) / 2.0)) * 2}]
        set width [expr {max(1, ($east - $west + 1) / double($count))}]
        set strips [lrepeat $count {}]
        foreach flop $group {
            set index [expr {min($count - 1, int(([lindex $flop 1] - $west) / $width))}]
            lset strips $index [concat [lindex $strips $index] [list $flop]]
        }

        set ordered {}
        for {set index 0} {$index < $count} {incr index} {
            set direction [expr {$index % 2 ? "-increasing" : "-decreasing"}]
            foreach flop [lsort -integer $direction -index 2 [lindex $strips $index]] {
                lappend ordered [lindex $flop 0]
            }
        }
        lappend groups $ordered
    }
    return $groups
}

# Shift links are direct QN to SI wires, so any skew between two
# neighbours' clocks turns into a hold repair. Flops are first grouped by
# the net on their clock pin (a clock gate's output, or the root clock), the
# groups are visited in snake order of their centres, and each group is
# walked in the same snake order. Chains are split evenly, so at most one
# link per chain joins two groups in mid-group.
proc scan_snake_key {x y west width count} {
    set index [expr {min($count - 1, max(0, int(($x - $west) / $width)))}]
    set along [expr {$index % 2 ? $y : -$y}]
    return [list $index $along]
}

proc scan_order_by_clock {flops chains {strip 8.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap flop $flops {lindex $flop 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set count [expr {max(1, round(($east - $west) / ($strip * $dbu) / 2.0)) * 2 * $chains}]
    set width [expr {max(1, ($east - $west + 1) / double($count))}]

    set groups [dict create]
    foreach flop $flops {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend groups $key [concat $flop [scan_snake_key [lindex $flop 1] [lindex $flop 2] $west $width $count]]
    }

    set visits {}
    dict for {key members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set size [llength $members]
        set centre [scan_snake_key [expr {$x / $size}] [expr {$y / $size}] $west $width $count]
        set walk [lsort -integer -index 3 [lsort -real -index 4 $members]]
        lappend visits [list {*}$centre [lmap member $walk {lindex $member 0}]]
    }
    set visits [lsort -integer -index 0 [lsort -real -index 1 $visits]]

    set ordered {}
    foreach visit $visits {
        lappend ordered {*}[lindex $visit 2]
    }

    set total [llength $ordered]
    set result {}
    set first 0
    for {set chain 1} {$chain <= $chains} {incr chain} {
        set target [expr {$chain * $total / $chains}]
        set last [expr {$chain < $chains ? $target : $total}]
        lappend result [lrange $ordered $first [expr {$last - 1}]]
        set first $last
    }
    utl::info FLW 937 "scan: [dict size $groups] clock groups in [llength $result] chains of [join [lmap chain $result {llength $chain}] {, }] flops"
    return $result
}

# A cell of its own at each scan port, placed at the pin, keeps the port
# electrically apart from the chain. Detailed placement legalizes it.
proc scan_port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [scan_master BUFx2_ASAP7_75t_L] $name]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The tie cell must drive nothing else, so its net goes with it unless a
# port keeps it.
proc scan_remove_tie {net port} {
    set tie [scan_driver $net]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 934 "scan: $port is not tied off in the netlist"
    }
    if {[llength [$net getITerms]] > 1} {
        utl::error FLW 936 "scan: the tie cell of $port drives other pins too"
    }
    odb::dbInst_destroy $tie
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

proc scan_stitch {input output flops} {
    set block [ord::get_db_block]

    # scan input: the RTL reads none of it, so the port net drives nothing
    # but perhaps the flow's own port buffer
    set bterm [$block findBTerm $input]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set buffer [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        set previous [[[$buffer getInst] findITerm Y] getNet]
        if {[llength [$previous getITerms]] != 1} {
            utl::error FLW 933 "scan: $input already drives logic"
        }
    } elseif {[llength $loads]} {
        utl::error FLW 933 "scan: $input already drives [llength $loads] pins"
    } else {
        set buffer [scan_port_buffer $bterm "[regsub -all {[][]} $input {}]_buffer"]
        [$buffer findITerm A] connect $port_net
        set previous [odb::dbNet_create $block "[regsub -all {[][]} $input {}]_chain"]
        [$buffer findITerm Y] connect $previous
    }

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output_pin [$inst findITerm QN]
        set previous [$output_pin getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output_pin connect $previous
        }
    }

    # scan output: the RTL ties it low, so the tie cell goes, and the
    # flow's port buffer, if there is one, takes the chain
    set bterm [$block findBTerm $output]
    set port_net [$bterm getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer $driver
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        scan_remove_tie $tie_net $output
    } else {
        scan_remove_tie $port_net $output
        set buffer [scan_port_buffer $bterm "[regsub -all {[][]} $output {}]_buffer"]
        [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] connect $previous
    utl::info FLW 935 "scan: $input -> [llength $flops] flops -> $output"
}

proc scan_write_chains {file design chains} {
    set stream [open $file w]
    puts $stream "# Generated by flow/common/scan.tcl: scan chains of $design, one flop a line from scan input to scan output"
    puts $stream "# chain position instance; every stage inverts, since SDFH has only QN"
    set chain 0
    foreach flops $chains {
        set position 0
        foreach inst $flops {
            puts $stream "$chain $position [$inst getName]"
            incr position
        }
        incr chain
    }
    close $stream
}
