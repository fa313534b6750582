# ECO 1 on the released top's routed database: port wait counters

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
source $::env(ECO1_SETUP)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO1_GRAFT)
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] route.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# start state, for the checks at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[eco_is_fill $inst]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
utl::info FLW 1000 "eco1: [dict size $start_cells] cells and [dict size $start_nets] nets in the released database"
proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_pins [$net getName] [eco_net_pins $net] }
}
eco_route::begin

# existing nets that the grafted logic reads
set status_area [eco_centroid u_status_crossing/*]
set ring_area [eco_centroid u_ring_node/response*]
set port_area [eco_centroid [list [eco_port_cell load_valid] [eco_port_cell drain_valid]]]

set found [dict create]
dict set found load_valid [eco_input_net load_valid]
dict set found drain_ready [eco_input_net drain_ready]
dict set found load_ready [eco_output_net load_ready]
dict set found drain_valid [eco_output_net drain_valid]
dict set found horizon_end [eco_named_net u_batch_sched/horizon_end]
dict set found request_n [eco_pin_net {u_status_crossing/request$_SDFF_PP0_} QN]
dict set found acknowledge_seen_n [eco_pin_net {u_status_crossing/u_acknowledge_sync/q$_DFF_P_} QN]
dict set found ring_reset_seen_n [eco_pin_net {u_ring_reset_seen/q$_DFF_P_} QN]
dict set found send [eco_named_net u_status_crossing/send]
dict set found request_next [eco_pin_net {u_status_crossing/request$_SDFF_PP0_} D]

# The crossing's gated clocks each reach their flops through one buffer. The
# new flops get a buffer of their own beside it, on the gate's output, so
# that the released flops keep their load.
proc eco_clock_buffer {gated_net name} {
    set block [ord::get_db_block]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]]} { set twin [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block [$twin getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    lassign [$twin getLocation] x y
    $buffer setLocation $x $y
    return [list $buffer $net]
}
lassign [eco_clock_buffer [eco_named_net u_status_crossing/hold_clk] eco1/hold_clk_buffer] hold_buffer hold_clk_net
lassign [eco_clock_buffer [eco_named_net u_status_crossing/status_clk] eco1/status_clk_buffer] status_buffer status_clk_net
dict set found hold_clk $hold_clk_net
dict set found status_clk $status_clk_net
for {set bit 0} {$bit < 8} {incr bit} {
    dict set found "in_data_n\[$bit\]" [eco_pin_net [format {u_ring_node/in_data\[%d\]$_DFF_P_} $bit] QN]
}
dict set found ring_in_valid [eco_input_net ring_in_valid]
foreach {port flop} {in_valid_n {in_valid$_DFF_P_} armed_n {armed$_SDFF_PP0_} previous_valid_n {previous_valid$_DFF_P_}
    own_message_n {own_message$_SDFF_PP0_}} {
    dict set found $port [eco_pin_net u_ring_node/$flop QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set found "command_n\[$bit\]" [eco_pin_net [format {u_ring_node/command\[%d\]$_SDFFE_PP0P_} $bit] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set found "byte_count_n\[$bit\]" [eco_pin_net [format {u_ring_node/byte_count\[%d\]$_SDFF_PP0_} $bit] QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set found "response_next\[$bit\]" [eco_pin_net [format {u_ring_node/response\[%d\]$_SDFF_PP0_} [expr {$bit + 8}]] D]
}

# Load port
# A beat held by a horizon is taken from the edge after the horizon's end,
# so horizon_active becomes busy. Its inverter read the AND of the idle
# state and round due, and now reads the idle state alone. The AND keeps
# its place, without a load.
proc eco_source_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    utl::error FLW 1048 "eco1: no source of [$net getName] within 8 buffers"
}
set inverter [[eco_driver [eco_named_net horizon_active]] getInst]
set idle [eco_source_net [[[[eco_driver [eco_named_net busy]] getInst] findITerm A] getNet]]
set round_gate [[eco_driver [eco_source_net [[$inverter findITerm A] getNet]]] getInst]
set round_inputs [lmap iterm [$round_gate getITerms] {expr {[$iterm isInputSignal] ? [[eco_source_net [$iterm getNet]] getName] : [continue]}}]
if {![string match INV* [[$inverter getMaster] getName]] || ![string match AND2* [[$round_gate getMaster] getName]] ||
        [lsearch -exact $round_inputs [$idle getName]] < 0} {
    utl::error FLW 1011 "eco1: horizon_active is not the inverse of idle and round due ([$inverter getName], [$round_gate getName] on $round_inputs)"
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $idle
utl::info FLW 1012 "eco1: [$inverter getName] drives horizon_active from [$idle getName], [$round_gate getName] has no load"

# Resets and scan enable come from the nearest net of their buffer trees
# with the right polarity, so the new loads stay local.
set core_reset_root [eco_pin_net {core_reset_pipe\[2\]$_DFF_P_} QN]
set ring_reset_root [eco_pin_net {u_ring_reset_sync/reset$_DFF_PN1_} QN]
set scan_en_root [eco_input_net scan_en]
dict set found core_reset [eco_tree_net $core_reset_root 1 $status_area]
dict set found ring_reset [eco_tree_net $ring_reset_root 1 $status_area]
dict set found scan_en [eco_tree_net $scan_en_root 0 $status_area]
dict for {port net} $found {
    utl::info FLW 1001 "eco1: $port on [$net getName]"
}

# new cells
# Registers take the names that the patched RTL's synthesis gives them.
# Flops become their scan twins, as everywhere in the top. Brackets in
# names are escaped, as the database keeps them.
proc eco_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc eco_cell_name {name} {
    if {[regexp {^hold\[(\d+)\](.*)$} $name -> bit rest]} {
        set name "u_status_crossing/hold\[[expr {$bit + 19}]\]$rest"
    } elseif {[regexp {^status_out\[(\d+)\](.*)$} $name -> bit rest]} {
        set name "u_status_crossing/status_out\[[expr {$bit + 19}]\]$rest"
    } elseif {![string match u_port_wait/* $name]} {
        set name "eco1/$name"
    }
    return [eco_escape $name]
}

set new_cells {}
set new_nets [dict create]
set outputs [dict create]
set clock_pins {}
set flops {}
foreach cell $graft_cells {
    lassign $cell graft_name master_name pins
    set name [eco_cell_name $graft_name]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 1002 "eco1: $name is already in the database"
    }
    if {[string match DFFHQN* $master_name]} {
        set master_name SDFHx1_ASAP7_75t_L
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    if {$master_name eq "SDFHx1_ASAP7_75t_L"} {
        lappend flops $inst
        [$inst findITerm SE] connect [dict get $found scan_en]
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$net_name eq "core_clk"} {
            lappend clock_pins $iterm
            continue
        }
        if {[dict exists $found $net_name]} {
            $iterm connect [dict get $found $net_name]
            continue
        }
        if {![dict exists $new_nets $net_name]} {
            dict set new_nets $net_name [odb::dbNet_create $block [eco_escape $net_name]]
        }
        $iterm connect [dict get $new_nets $net_name]
    }
}
utl::info FLW 1003 "eco1: [llength $new_cells] cells and [dict size $new_nets] nets added, [llength $flops] of the cells scan flops"

# The released loads of send, the request's next state and the response
# bits move to the graft's outputs.
proc eco_move_loads {net to {pin_filter {}}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match eco1* [[$iterm getInst] getName]] || [string match u_port_wait* [[$iterm getInst] getName]]} continue
        if {$pin_filter ne "" && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pin_filter} continue
        $iterm disconnect
        $iterm connect $to
    }
}
eco_move_loads [dict get $found send] [dict get $new_nets send_eco]
set request [$block findInst {u_status_crossing/request$_SDFF_PP0_}]
[$request findITerm D] disconnect
[$request findITerm D] connect [dict get $new_nets request_next_eco]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [eco_inst [format {u_ring_node/response\[%d\]$_SDFF_PP0_} [expr {$bit + 8}]]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $new_nets "response_next_eco\[$bit\]"]
}

lappend new_cells $hold_buffer $status_buffer

# core clock
# The port flags take the clock net of the nearest register behind their
# port. The four gates hang beside the crossing's hold gate, on its clock
# net, which drives gates of the same load.
set load_place [eco_center [eco_port_cell load_valid]]
set drain_place [eco_center [eco_port_cell drain_ready]]
set load_flag_clock [eco_port_register_clock [dict get $found load_valid] $load_place]
set drain_flag_clock [eco_port_register_clock [dict get $found drain_ready] $drain_place]
set hold_gate [eco_inst u_status_crossing/u_hold_gate/u_icg]
set gate_clock [[$hold_gate findITerm CLK] getNet]
foreach iterm $clock_pins {
    set name [[$iterm getInst] getName]
    switch -glob -- $name {
        u_port_wait/load_flag* { $iterm connect $load_flag_clock }
        u_port_wait/drain_flag* { $iterm connect $drain_flag_clock }
        u_port_wait/*/u_icg { $iterm connect $gate_clock }
        default { utl::error FLW 1004 "eco1: no clock for $name" }
    }
}
# Each new gate becomes the hold gate's size and drives its 16 flops through
# a buffer of the hold gate's buffer's size, as the released gates do.
set gate_master [$hold_gate getMaster]
set gate_buffer_master [[[lindex [lmap iterm [[[$hold_gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst] getMaster]
foreach inst [lmap inst $new_cells {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
    $inst swapMaster $gate_master
    [$inst findITerm SE] connect [[$hold_gate findITerm SE] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block $gate_buffer_master [eco_escape "[file dirname [$inst getName]]/clock_buffer"]]
    set net [odb::dbNet_create $block [eco_escape "eco1_[file dirname [$inst getName]]/buffered_clk"]]
    $net setSigType CLOCK
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    lappend new_cells $buffer
}
foreach name {load_flag_clock drain_flag_clock gate_clock} {
    utl::info FLW 1005 "eco1: $name [[set $name] getName]"
}
foreach net [dict values $new_nets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} { $net setSigType CLOCK }
    }
}

# Scan enable, and the resets and horizon end where several new cells read
# them, reach the new cells through buffers of their own, so the released
# nets take one load each and no net of the tree carries a bank.
proc eco_split {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return $buffer
}
proc eco_is_new {inst} {
    return [expr {[lsearch -exact $::new_cells $inst] >= 0}]
}
proc eco_new_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [eco_is_new [$iterm getInst]] ? $iterm : [continue]}}]
}
foreach port {horizon_end core_reset ring_reset} {
    set net [dict get $found $port]
    set loads [eco_new_loads $net]
    if {[llength $loads] > 1} {
        lappend new_cells [eco_split $net $loads BUFx4f_ASAP7_75t_R eco1/${port}_buffer]
    }
}
set scan_groups [dict create]
foreach inst $flops {
    set name [$inst getName]
    switch -glob -- $name {
        u_port_wait/*flag* { continue }
        u_status_crossing/status_out* { set group status }
        u_status_crossing/hold* { set group hold }
        default { set group [file tail [file dirname $name]] }
    }
    dict lappend scan_groups $group [$inst findITerm SE]
}
dict for {group loads} $scan_groups {
    lappend new_cells [eco_split [dict get $found scan_en] $loads BUFx4f_ASAP7_75t_R eco1/scan_en_${group}_buffer]
}

# places
# Each new cell starts at the mean place of the cells it connects to, the
# new ones included, with the ports' flags and the gates held at their
# anchors; legalization then finds free sites nearby.
set anchors [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    switch -glob -- $name {
        u_port_wait/load_flag* { dict set anchors $name $load_place }
        u_port_wait/drain_flag* { dict set anchors $name $drain_place }
        u_port_wait/*/u_icg - u_port_wait/*/clock_buffer { dict set anchors $name [eco_center $hold_gate] }
        eco1/*_clk_buffer { dict set anchors $name [eco_center $inst] }
    }
}
set place [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set place $name [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : $status_area}]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $anchors $name]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                lassign [expr {[dict exists $place $other_name] ? [dict get $place $other_name] : [eco_center $other_inst]}] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# Each cell takes the nearest free site to its aim whose pins no other net's
# wire crosses (flow/rbd_grad_eco1/route.tcl), anchored cells first.
set ordered [concat [lmap inst $new_cells {expr {[dict exists $anchors [$inst getName]] ? $inst : [continue]}}] \
    [lmap inst $new_cells {expr {[dict exists $anchors [$inst getName]] ? [continue] : $inst}}]]
proc eco_place_at {inst x y} {
    set master [$inst getMaster]
    set site [eco_route::pick_site $master [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}] 20000]
    if {$site eq ""} {
        utl::error FLW 1022 "eco1: no free site within 20 um of the aim of [$inst getName]"
    }
    eco_route::take_site $inst {*}[lrange $site 0 2]
    return [expr {[lindex $site 3] > 0}]
}
proc eco_place_beside {inst other} {
    eco_place_at $inst {*}[eco_center $other]
}
set crossed 0
foreach inst $ordered {
    incr crossed [eco_place_at $inst {*}[dict get $place [$inst getName]]]
}
utl::info FLW 1023 "eco1: [llength $ordered] cells on free sites, $crossed of them with another net's wire over a pin"

# Fillers go and come back at the end; every released cell is fixed while
# the new ones are legalized, which should move none of them.
proc eco_legalize {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    if {$moved} {
        utl::error FLW 1006 "eco1: legalization moved $moved released cells"
    }
}
remove_fillers
# The fillers are gone, so sites taken from here on destroy none.
array unset eco_route::spacers
eco_legalize
set far 0
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    lassign [eco_center $inst] cx cy
    set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
}
utl::info FLW 1007 "eco1: [llength $new_cells] new cells placed, at most [expr {$far / 1000.0}] um from their aims; no released cell moved"

# scan
# New core flops go into chains 16 (load side) and 17 (drain side) and the
# ring flops into chain 18, each group after the chain's flop nearest to it
# and in nearest-neighbour order from there. Every stage inverts (QN to SI),
# as in the released chains.
set chains [dict create]
set stream [open $::env(ECO1_CHAINS_IN)]
set header {}
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} {
        lappend header $line
        continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position name
    dict lappend chains $chain $name
}
close $stream

set groups [dict create 16 {} 17 {} 18 {}]
foreach inst $flops {
    set name [$inst getName]
    switch -glob -- $name {
        u_status_crossing/status_out* { dict lappend groups 18 $inst }
        u_port_wait/load_flag* - u_port_wait/u_load_counter/* { dict lappend groups 16 $inst }
        u_port_wait/drain_flag* - u_port_wait/u_drain_counter/* { dict lappend groups 17 $inst }
        u_status_crossing/hold* {
            if {![regexp {hold\[(\d+)\]} [string map {\\ {}} $name] -> bit]} {
                utl::error FLW 1010 "eco1: no bit in $name"
            }
            dict lappend groups [expr {$bit < 35 ? 16 : 17}] $inst
        }
        default { utl::error FLW 1008 "eco1: no chain for $name" }
    }
}

proc eco_distance {a b} {
    lassign [eco_center $a] ax ay
    lassign [eco_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

dict for {chain group} $groups {
    set names [dict get $chains $chain]
    set centre [eco_centroid $group]
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
        lassign [eco_center [eco_inst [lindex $names $index]]] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set before [eco_inst [lindex $names $best]]
    set after [eco_inst [lindex $names [expr {$best + 1}]]]

    set order {}
    set current $before
    while {[llength $group]} {
        set nearest 0
        set nearest_distance 1e18
        for {set index 0} {$index < [llength $group]} {incr index} {
            set distance [eco_distance $current [lindex $group $index]]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set current [lindex $group $nearest]
        lappend order $current
        set group [lreplace $group $nearest $nearest]
    }

    set previous [[$before findITerm QN] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    # The repair can't buffer a net ahead of a released cell's pin, so the
    # link back into the released chain gets its hold buffer here. It sits
    # beside the chain's last new flop and drives the way back.
    set link [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco1/scan_link_$chain]
    set link_net [odb::dbNet_create $block eco1/scan_link_${chain}_net]
    [$link findITerm A] connect $previous
    [$link findITerm Y] connect $link_net
    eco_place_beside $link [lindex $order end]
    lappend new_cells $link
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $link_net
    dict set chains $chain [concat [lrange $names 0 $best] [lmap inst $order {$inst getName}] [lrange $names [expr {$best + 1}] end]]
    utl::info FLW 1009 "eco1: chain $chain takes [llength $order] flops after [$before getName]"
}

set stream [open $::env(ECO1_CHAINS_OUT) w]
puts $stream "# Generated by flow/rbd_grad_eco1/eco1.tcl: scan chains of rbd_grad with ECO 1, one flop a line from scan input to scan output"
foreach line [lrange $header 1 end] { puts $stream $line }
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $stream "$chain $position $name"
        incr position
    }
}
close $stream
global_connect

# The constraints bound the crossings from the registers that existed when
# they were read, so the bounds are given again with the new ones.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]

# timing from placement estimates
estimate_parasitics -placement

# The port flags move to the leaf clock net near their port whose flops are
# clocked nearest the clock's mean arrival, which the port budgets count
# from.
proc eco_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}
set ungated [dict create]
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set ungated [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} { lappend queue $output }
        }
    }
}
set total 0.0
set count 0
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sum 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
        if {[eco_is_new [$iterm getInst]]} continue
        set arrival [eco_arrival $iterm]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr sinks
    }
    if {!$sinks} continue
    set total [expr {$total + $sum}]
    incr count $sinks
    if {[dict exists $ungated [$net getName]]} {
        dict set leaves [$net getName] [list $net [expr {$sum / $sinks}]]
    }
}
set mean [expr {$total / $count}]
utl::info FLW 1018 [format "eco1: %d flops, %d ungated leaf nets, mean clock arrival %.1f ps (estimate, with derates)" $count [dict size $leaves] $mean]
foreach flag {load_flag drain_flag} port {load_valid drain_ready} {
    set inst [eco_inst "u_port_wait/${flag}\$_SDFF_PP0_"]
    lassign [eco_center $inst] px py
    set best ""
    set best_off 1e9
    dict for {name leaf} $leaves {
        lassign $leaf net arrival
        lassign [eco_center [[eco_driver $net] getInst]] x y
        if {abs($x - $px) + abs($y - $py) > 60000} continue
        if {abs($arrival - $mean) < $best_off} {
            set best $net
            set best_off [expr {abs($arrival - $mean)}]
        }
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
    utl::info FLW 1019 [format "eco1: %s on %s, whose flops are %.1f ps from the mean" $flag [$best getName] $best_off]
}

if {[env_var_exists_and_non_empty ECO1_PLACED]} {
    write_db $::env(ECO1_PLACED)
}

# Long nets of small new drivers get a buffer beside the driver. The
# flow's estimates give such nets much less slew than sign-off's extraction
# (the port flags' outputs, 80 um to the counters, reached 409 ps at SS), so
# they are found by length.
set long_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set new_only 1
    foreach iterm [$net getITerms] {
        if {![eco_is_new [$iterm getInst]]} { set new_only 0 }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {!$new_only || $driver eq "" || [eco_is_buffer $driver]} continue
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span < [$block micronsToDbu $::env(ECO1_LONG_NET)]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [eco_split $net $loads BUFx4f_ASAP7_75t_R "[$driver getName]_drive"]
    eco_place_beside $buffer $driver
    lappend new_cells $buffer
    incr long_nets
    utl::info FLW 1027 [format "eco1: %s spans %.1f um, buffered beside its driver" [$net getName] [$block dbuToMicrons $span]]
}
utl::info FLW 1028 "eco1: $long_nets long nets buffered"

# repair
# Released cells are not touched: the repair sizes new cells and buffers
# nets, and the legalizer places what it adds with the released cells fixed.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] || [$net isSpecial]} continue
    set_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO1_HOLD_MARGIN) -verbose
eco_legalize
estimate_parasitics -placement

# clock arrival of the new flops against the released ones
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [string map {\\ {}} [$inst getName]] 1
}
foreach clock {core_clk ring_clk} {
    set released [list 1e9 -1e9]
    set added [list 1e9 -1e9]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [$pin instance]
        if {![string match SDF* [get_property $inst ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        set key [expr {[dict exists $new_names [string map {\\ {}} [get_full_name $inst]]] ? "added" : "released"}]
        lassign [set $key] low high
        set $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
    utl::info FLW 1020 [format "eco1: %s flops clocked from %.1f to %.1f ps, the new ones from %.1f to %.1f ps (estimate, with derates)" \
        $clock {*}$released {*}$added]
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# route
# The nets whose pins changed, new ones included, and the nets whose wires
# cross the new cells' pins are routed again; every other wire stays.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net]} {
        lappend touched $net
    }
}
set added [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] || [eco_is_fill $inst] ? [continue] : $inst}}]
utl::info FLW 1024 "eco1: [llength $added] cells added, [llength $touched] nets touched"
if {[env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
set rerouted [eco_route::route $added $touched -passes 4]
utl::info FLW 1025 "eco1: wires of $rerouted nets routed again"

set antennas [check_antennas]
if {$antennas} {
    utl::error FLW 1026 "eco1: $antennas nets break the antenna rules after the route"
}

# new cells, for the picture of the layout
set stream [open $::env(ECO1_REPORTS)/new_cells.txt w]
puts $stream "# Generated by flow/rbd_grad_eco1/eco1.tcl: cells that ECO 1 added, box in um"
foreach inst $added {
    set box [$inst getBBox]
    puts $stream [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
}
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO1_OUT)
