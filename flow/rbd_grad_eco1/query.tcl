# Queries on the routed top for ECO 1: cells, nets and places found by name and connection

proc eco_is_fill {inst} {
    return [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1040 "eco1: no cell $name in the database"
    }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean place of the cells matching a pattern, or of a list of cells
proc eco_centroid {cells} {
    set block [ord::get_db_block]
    if {[llength $cells] == 1 && [string match *\\** $cells]} {
        set pattern $cells
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { lappend cells $inst }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [eco_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $cells]} {
        utl::error FLW 1041 "eco1: no cell for a centroid"
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc eco_named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1042 "eco1: no net $name in the database"
    }
    return $net
}

proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1043 "eco1: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc eco_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# An input port's net after its port buffer and any hold or repair buffers
# in line: the first net that reaches logic.
proc eco_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![eco_is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    utl::error FLW 1044 "eco1: no logic behind port $port"
}

# the cell at a port: its input or output buffer
proc eco_port_cell {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [eco_driver $net]
    if {$driver ne "NULL"} { return [$driver getInst] }
    return [[lindex [$net getITerms] 0] getInst]
}

# An output port's net ahead of its output buffer
proc eco_output_net {port} {
    set buffer [eco_port_cell $port]
    if {![eco_is_buffer $buffer]} {
        utl::error FLW 1045 "eco1: port $port has no output buffer"
    }
    return [[$buffer findITerm A] getNet]
}

# The net of a buffer tree nearest a place, with the polarity asked for
# (0 as the root, 1 inverted), found by walking buffers and inverters.
proc eco_tree_net {root inverted place} {
    lassign $place px py
    set best NULL
    set best_distance 1e18
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$polarity == $inverted} {
            set driver [eco_driver $net]
            if {$driver ne "NULL"} {
                lassign [eco_center [$driver getInst]] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $polarity]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 1046 "eco1: no net of polarity $inverted under [$root getName]"
    }
    return $best
}

# the clock net of the flop nearest a place among those that a net reaches
# through at most a few gates
proc eco_port_register_clock {net place} {
    lassign $place px py
    set best NULL
    set best_distance 1e18
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDF* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] ne "D"} continue
                    lassign [eco_center $inst] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$distance < $best_distance} {
                        set best [[$inst findITerm CLK] getNet]
                        set best_distance $distance
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    if {$best eq "NULL"} {
        utl::error FLW 1047 "eco1: no register behind [$net getName]"
    }
    return $best
}
