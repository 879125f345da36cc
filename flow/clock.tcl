# Clock trees, timing repair and hold at both corners

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_east - $core_west}]
set trunk_y [expr {($core_south + $core_north) / 2.0}]

# Clock wires are priced on M5, where the tree is routed; the platform's
# default is three times as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# Cells of the clock network that this script places, legalized at the end
set clock_cells {}

proc place_cell {inst x y} {
    global dbu core_west core_east core_south core_north clock_cells
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {min(max($x - $width / 2.0, $core_west), $core_east - $width)}]
    set y [expr {min(max($y - $height / 2.0, $core_south), $core_north - $height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend clock_cells [$inst getName]
}

# A net may not share its name with a cell, which the netlist would break.
proc add_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_cell $inst $x $y
    return $output
}

proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock roots
# Each clock mux stands at its clock port, and the cfg_clk divider and its
# mux beside the core_clk mux.
foreach port {core_clk cli_clk line_clk} {
    set term [$block findBTerm $port]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [[$term getNet] getITerms] {
        place_cell [$iterm getInst] $x $y

        # The mux's select inverter goes with it, or its output would run
        # the whole way to the port (419 ps of slew at the line_clk mux).
        foreach pin [[$iterm getInst] getITerms] {
            if {[[$pin getMTerm] getName] ne "A2" || [$pin getNet] eq "NULL"} continue
            set driver [[$pin getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
                place_cell [$driver getInst] $x $y
            }
        }
    }
}
set core_mux [[lindex [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {![string match AO22* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
}] 0] getInst]
lassign [pin_location [$core_mux findITerm Y]] root_x root_y

# core_clk port buffer
# buffer_ports passes clock ports by, so the mux and the divider would meet
# the port directly.
set port_buffer [insert_buffer -net core_clk -buffer_cell $clock_port_buffer -buffer_name core_clk_port -net_name core_clk_buffered]
place_cell [$block findInst [get_full_name $port_buffer]] $root_x $root_y

set cfg_source [lindex [get_property [get_clocks cfg_clk] sources] 0]
set cfg_mux [$block findInst [get_full_name [get_property $cfg_source instance]]]
place_cell $cfg_mux $root_x [expr {$root_y - 1.0}]

# The divider's output reaches the cfg_clk mux through an inverter; both,
# and every other load of the divider, stand at the root too.
foreach iterm [$cfg_mux getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
    set source [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match DFF* [[[$source getInst] getMaster] getName]]} continue
    set inverter [$driver getInst]
    foreach load [[[$inverter findITerm A] getNet] getITerms] {
        place_cell [$load getInst] $root_x [expr {$root_y - 2.0}]
    }
}

# Clock muxes, the divider and its inverter in the fastest threshold
foreach inst [concat [list $core_mux $cfg_mux $inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]] [lmap port {cli_clk line_clk} {
    [lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst
}]] {
    set master [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Scan clock and mode feeders
# scan_clk and scan_mode enter at the west edge, and the line_clk and
# cli_clk muxes stand at their own ports up to 300 um away. A bare port
# buffer left 384 ps of slew there, and the tree builder does not see these
# nets, so each mux beyond reach takes a chain of repeaters of its own.
proc feed_far_loads {port master prefix} {
    global block scan_feeder_reach feeder_repeater_distance
    # The feeders start behind the port's input buffer.
    set term [$block findBTerm $port]
    set net [$term getNet]
    set box [$term getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        set net [$output getNet]
        lassign [pin_location $output] from_x from_y
    }
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        if {abs($x - $from_x) + abs($y - $from_y) > $scan_feeder_reach} {
            lappend far [list $iterm $x $y]
        }
    }

    # Loads within 15 um of each other share a chain.
    set fed 0
    while {[llength $far]} {
        lassign [lindex $far 0] first to_x to_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load iterm x y
            if {abs($x - $to_x) + abs($y - $to_y) <= 15.0} {
                lappend group $iterm
            } else {
                lappend rest $load
            }
        }
        set far $rest
        # The chain runs along the middle of the core and turns to the mux at
        # its last repeater. Along the edge it passed over the south macro
        # row, where the router left it in 13 violations (route-18).
        set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set count [expr {int(ceil($distance / $feeder_repeater_distance))}]
        set input $net
        incr fed
        for {set index 1} {$index <= $count} {incr index} {
            set share [expr {$index / double($count)}]
            set y [expr {$index == $count ? $to_y : $::trunk_y}]
            set input [add_buffer ${prefix}_${fed}_$index $master \
                [expr {$from_x + ($to_x - $from_x) * $share}] $y $input]
            if {$master ne $::trunk_buffer} {
                $input setSigType SIGNAL
            }
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $input
        }
    }
    return $fed
}

# Placement's repair buffered scan_clk on its way to the muxes as it saw
# fit, about 600 ps and 165 ps of slew at SS. Those buffers and inverters
# go, which keeps each mux input's polarity, and the feeder starts from a
# port buffer of its own.
proc strip_buffers {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        incr removed [strip_buffers $output]
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} continue
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}
set scan_net [[$block findBTerm scan_clk] getNet]
set stripped [strip_buffers $scan_net]
set scan_port_buffer [$block findInst [get_full_name [insert_buffer -net scan_clk -buffer_cell $clock_port_buffer \
    -buffer_name scan_clk_port -net_name scan_clk_buffered]]]
set box [[$block findBTerm scan_clk] getBBox]
place_cell $scan_port_buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
[[$scan_port_buffer findITerm Y] getNet] setSigType CLOCK
puts "Clock tree: $stripped placement buffers taken off scan_clk"
puts "Clock tree: [feed_far_loads scan_clk $trunk_buffer scan_clock_feeder] scan_clk and [feed_far_loads scan_mode BUFx4_ASAP7_75t_SL scan_mode_feeder] scan_mode feeders"

# Macros' clock pins
# The tree builder would put the macros on a tree of their own, clocked
# early, so they leave their nets now and join the register leaves nearest
# to them once the trees stand.
set macro_clocks {}
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
    dict set macro_clocks $iterm [$iterm getNet]
    lappend macro_clock_pins $pin
    $iterm disconnect
}

# Trunk
# From the root at the west edge one stage reaches the centre of the core,
# the next the quarter points and the last the four nodes at 1/8, 3/8, 5/8
# and 7/8 of the core's width, each 7/8 of the width from the root.
set core_root [[$core_mux findITerm Y] getNet]
set root_sinks [lmap iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
foreach iterm $root_sinks {
    $iterm disconnect
}

set node_x [lmap share {0.125 0.375 0.625 0.875} { expr {$core_west + $share * $core_width} }]
set centre_x [expr {$core_west + 0.5 * $core_width}]
set root_net [add_buffer clock_trunk_root $trunk_buffer $root_x $trunk_y $core_root]
set centre_net [add_buffer clock_trunk_centre $trunk_stage_buffer $centre_x $trunk_y $root_net]
set trunk_nets [list $root_net $centre_net]
set node_nets {}
foreach half {west east} share {0.25 0.75} {
    set quarter_net [add_buffer clock_trunk_$half $trunk_stage_buffer [expr {$core_west + $share * $core_width}] $trunk_y $centre_net]
    lappend trunk_nets $quarter_net
    lappend node_nets $quarter_net $quarter_net
}

# The trunk's nets, and the functional clocks' feeders below, take a rule
# of the layers' own minimum width with twice their spacing, as the tree
# builder's nets do; like every clock net that reaches no register, they
# route on M6 and M7. The extraction rules model one width per layer, so a
# wider wire was read at one resistance by the layout's extraction and at
# another by sign-off's (Extraction of record, in the plan); at the minimum
# width both read the same wire. The doubled spacing keeps the neighbours'
# coupling off the trunk's long runs.
create_ndr -name trunk -spacing "M4:M5 $trunk_lower_spacing M6:M7 $trunk_spacing"
foreach net $trunk_nets {
    assign_ndr -ndr trunk -net [$net getName]
}

proc nearest_node {x} {
    global node_x
    set best 0
    foreach value $node_x index {0 1 2 3} {
        if {abs($value - $x) < abs([lindex $node_x $best] - $x)} {
            set best $index
        }
    }
    return $best
}

# Sinks by branch
# A branch is a region's sinks, or the ungated ones, around one node. The
# macros join their branch's tree after it is built.
set branches {}
set gate_of {}
foreach {region pattern} $clock_gates {
    set gate [lindex [lmap inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set inst
    }] 0]
    dict set gate_of $region $gate
    set output [[$gate findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            error "Clock tree: [$output getName] of [$gate getName] drives a buffer"
        }
        $iterm disconnect
        dict lappend branches [list $region [nearest_node [lindex [pin_location $iterm] 0]]] $iterm
    }
}
set gate_cells [dict values $gate_of]
foreach iterm $root_sinks {
    if {[lsearch -exact $gate_cells [$iterm getInst]] >= 0} continue
    dict lappend branches [list free [nearest_node [lindex [pin_location $iterm] 0]]] $iterm
}
# A macro clocked by cli_clk, line_clk or cfg_clk keeps its own clock and
# joins that tree's nearest leaf.
set macro_taps {}
dict for {iterm net} $macro_clocks {
    set region ""
    if {$net eq $core_root} {
        set region free
    }
    dict for {name gate} $gate_of {
        if {$net eq [[$gate findITerm GCLK] getNet]} {
            set region $name
        }
    }
    if {$region eq ""} {
        lappend macro_taps [list $iterm $net]
        continue
    }
    dict lappend branches [list $region [nearest_node [lindex [pin_location $iterm] 0]]] $iterm
}

# Gate cells on the nodes
# Each branch gets a gate cell of its own at its node, in its region's
# enable domain; an ungated branch has its enable tied high. A branch over
# the limit is split by position into cells side by side, as many as keep
# each within it: G2's 4,000 sinks at node 2 took 158 ps of tree as two
# halves (cts-12). The region's netlist gate serves its largest branch.
set master [[ord::get_db] findMaster $clock_gate_cell]
set gate_width [expr {[$master getWidth] / double($dbu)}]
set node_slots {0 0 0 0}
set gates {}

proc place_gate {gate node} {
    global node_x node_slots trunk_y gate_width
    set slot [lindex $node_slots $node]
    lset node_slots $node [expr {$slot + 1}]
    set offset [expr {($slot % 2 ? 1 : -1) * (int($slot / 2) + 0.5) * ($gate_width + 0.6)}]
    place_cell $gate [expr {[lindex $node_x $node] + $offset}] [expr {$trunk_y + 1.5}]
}

# A branch is cut into parts that stand close together: each cut halves
# the sinks, in proportion to the parts on either side, across the longer
# side of their bounding box. Strips the width of a node's quarter took
# three buffer levels below each gate cell (final-21); a compact part of
# about 500 sinks takes two.
proc split_sinks {located count} {
    if {$count <= 1 || [llength $located] < 2} {
        return [list $located]
    }
    set xs [lmap item $located { lindex $item 1 }]
    set ys [lmap item $located { lindex $item 2 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$x_span >= $y_span ? 1 : 2}] $located]
    set first_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first_count / $count}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $first_count] \
        [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

set largest {}
dict for {key sinks} $branches {
    lassign $key region node
    if {$region eq "free"} continue
    if {![dict exists $largest $region] || [llength $sinks] > [llength [dict get $branches [dict get $largest $region]]]} {
        dict set largest $region $key
    }
}
dict for {key sinks} [lsort -stride 2 -index 0 $branches] {
    lassign $key region node
    set count [expr {int(ceil([llength $sinks] / double($clock_branch_limit)))}]
    set located [lmap iterm $sinks { concat [list $iterm] [pin_location $iterm] }]
    set parts [lmap part [split_sinks $located $count] { lmap item $part { lindex $item 0 } }]
    set part_index 0
    foreach part $parts {
        incr part_index
        set name clock_gate_${region}_node[expr {$node + 1}]_$part_index
        if {$region ne "free" && $part_index == 1 && [dict get $largest $region] eq $key} {
            set gate [dict get $gate_of $region]
            set output [[$gate findITerm GCLK] getNet]
        } else {
            set gate [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_gclk]
            $output setSigType CLOCK
            [$gate findITerm GCLK] connect $output
            set model [expr {$region eq "free" ? [lindex $gate_cells 0] : [dict get $gate_of $region]}]
            [$gate findITerm SE] connect [[$model findITerm SE] getNet]
            if {$region eq "free"} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tie_cell] ${name}_tie]
                set high [odb::dbNet_create $block ${name}_enable]
                [$tie findITerm H] connect $high
                [$gate findITerm ENA] connect $high
            } else {
                [$gate findITerm ENA] connect [[[dict get $gate_of $region] findITerm ENA] getNet]
            }
        }
        [$gate findITerm CLK] connect [lindex $node_nets $node]
        place_gate $gate $node
        if {$region eq "free"} {
            lassign [pin_location [$gate findITerm ENA]] x y
            place_cell $tie [expr {$x - $gate_width}] $y
        }
        foreach iterm $part {
            if {[dict exists $macro_clocks $iterm]} {
                lappend macro_taps [list $iterm $output]
            } else {
                $iterm connect $output
            }
        }
        dict set gates $gate [list $region [expr {$node + 1}] [llength $part]]
        puts [format "Clock tree: %-28s %-4s node %d, %5d sinks" [$gate getName] $region [expr {$node + 1}] [llength $part]]
    }
}
set taps [lmap gate [dict keys $gates] { [$gate findITerm GCLK] getNet }]

source flow/trunk_wires.tcl

# Feeders
# The other clocks' roots stand at their ports, away from their sinks, so a
# feeder of trunk buffers takes each to the middle of its sinks first.
proc feed_tree {name net} {
    global dbu trunk_buffer feeder_repeater_distance
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set to_x [expr {$sum_x / [llength $loads]}]
    set to_y [expr {$sum_y / [llength $loads]}]
    lassign [pin_location [$net getFirstOutput]] from_x from_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$distance < 0.5 * $feeder_repeater_distance} {
        return $net
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    # The mux drives only the first repeater, beside it, and the last one
    # drives the wire to the tree's root.
    set count [expr {max(1, int(ceil($distance / $feeder_repeater_distance - 0.05)))}]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$index / double($count)}]
        set net [add_buffer ${name}_$index $trunk_buffer [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}] $net]
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    return $net
}

# Local trees
# Below each gate cell stand two buffer levels: a root buffer in the middle
# of the part's sinks, and leaf buffers, each in the middle of a compact
# group of about $clock_leaf_sinks sinks. The tree builder took three levels
# and more below each gate cell (125.2 ps on final-21, where the plan's row
# is 85 ps), since it grows a tree of its own over the clusters.
proc build_local_tree {net name} {
    global clock_leaf_sinks clock_local_root clock_leaf_buffer clock_root_reach
    set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $sinks]} {
        error "Clock tree: [$net getName] has no sinks"
    }
    # A macro's second clock pin, which is no register clock to the timer,
    # is still a sink here; it loads a leaf as much as a whole group, so it
    # takes a leaf buffer of its own beside it.
    set located {}
    set macro_pins {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [concat [list $iterm] [pin_location $iterm]]
        } else {
            lappend located [concat [list $iterm] [pin_location $iterm]]
        }
        $iterm disconnect
    }
    # The root stands beside its gate cell, a step towards the middle of its
    # sinks: the gate cell then drives a short wire, and the root's larger
    # drive takes the way to the leaves. With the root in the middle of the
    # sinks the gate cells took up to 36 ps into 40 to 80 um of wire
    # (trial cts-23).
    lassign [group_centre [expr {[llength $located] ? $located : $macro_pins}]] centre_x centre_y
    lassign [pin_location [$net getFirstOutput]] gate_x gate_y
    set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
    set share [expr {$distance > $clock_root_reach ? $clock_root_reach / $distance : 1.0}]
    set root_net [add_buffer ${name}_root $clock_local_root [expr {$gate_x + $share * ($centre_x - $gate_x)}] \
        [expr {$gate_y + $share * ($centre_y - $gate_y)}] $net]
    set index 0
    foreach item $macro_pins {
        lassign $item iterm x y
        $iterm connect [add_buffer ${name}_leaf_[incr index] $clock_leaf_buffer $x $y $root_net]
    }
    set count [expr {max(1, int(round([llength $located] / double($clock_leaf_sinks))))}]
    set groups {}
    foreach group [expr {[llength $located] ? [split_sinks $located $count] : {}}] {
        lappend groups {*}[split_span $group]
    }
    foreach group $groups {
        set leaf_net [add_buffer ${name}_leaf_[incr index] $clock_leaf_buffer {*}[group_centre $group] $root_net]
        foreach item $group {
            [lindex $item 0] connect $leaf_net
        }
    }
    assign_ndr -ndr trunk -net [$root_net getName]
    return $index
}

# A group that spreads wider than the leaf span is halved until it fits: in
# a branch of few sinks, a third of them spread over 40 um left its leaf at
# 51 ps of slew and 393 ps of arrival (trial cts-23).
proc split_span {located} {
    global clock_leaf_span
    set xs [lmap item $located { lindex $item 1 }]
    set ys [lmap item $located { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $clock_leaf_span || [llength $located] < 2} {
        return [list $located]
    }
    set halves [split_sinks $located 2]
    return [concat [split_span [lindex $halves 0]] [split_span [lindex $halves 1]]]
}

proc group_centre {located} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $located {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $located]}] [expr {$sum_y / [llength $located]}]]
}

set leaf_count 0
foreach net $taps {
    incr leaf_count [build_local_tree $net clock_local_[regsub {_gclk$} [[[$net getFirstOutput] getInst] getName] ""]]
}
puts "Clock tree: [llength $taps] local trees of two levels, $leaf_count leaf buffers"

set tree_nets {}
set clock_roots {}
foreach clock {cfg_clk cli_clk line_clk} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[get_property $source is_port]} {
        set mux [[lindex [[[$block findBTerm [get_full_name $source]] getNet] getITerms] 0] getInst]
    } else {
        set mux [$block findInst [get_full_name [get_property $source instance]]]
    }
    set net [feed_tree clock_feeder_[regsub {_clk$} $clock ""] [[$mux findITerm Y] getNet]]
    dict set clock_roots $clock $net
    lappend tree_nets [$net getName]
}

foreach inst [$block getInsts] {
    if {[string match clock_feeder_* [$inst getName]]} {
        assign_ndr -ndr trunk -net [[[$inst findITerm Y] getNet] getName]
    }
}

# The other clocks' trees
# The tree builder works on the other clocks' roots, and leaves the trunk
# and the local trees below the gate cells as built.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_slew $clock_max_slew -max_skew $clock_tree_skew -no_inverters -no_gate_clones
set_propagated_clock [all_clocks]

source flow/clock_branches.tcl

# Macros onto the register tree
# A macro's clock pin carries about as much as a whole leaf, so each gets a
# leaf buffer of its own, fed from the net that feeds the nearest register
# leaf of its tree.
foreach entry $macro_taps {
    lassign $entry iterm tap
    lassign [pin_location $iterm] x y
    set best ""
    foreach leaf [leaf_nets $tap] {
        set driver [[lindex $leaf 0] getFirstOutput]
        lassign [pin_location $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    set name clock_macro_[incr macro_count]
    set net [add_buffer $name [[$best getMaster] getName] $x $y [[$best findITerm A] getNet]]
    $iterm connect $net
}

# Far leaves
# A part's corner can lie 90 um from its node, and a leaf 50 to 80 um from
# its root buffer took 66 ps on final-22, on the root net's long resistive
# wire under the load of every leaf. Leaves more than $clock_far_leaf um from
# the root get a root buffer of their own among them, fed by the gate cell
# on a wire with that buffer as its only load. Each part is timed on the
# estimate with and without it, and keeps the tree whose latest leaf is
# earlier.
estimate_parasitics -placement
trunk_parasitics
set far_roots {}
foreach net $taps {
    set name [regsub {_gclk$} [[[$net getFirstOutput] getInst] getName] ""]
    set root [$block findInst clock_local_${name}_root]
    if {$root eq "NULL"} continue
    lassign [pin_location [$root findITerm A]] root_x root_y
    set far {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_location $iterm] x y
        if {abs($x - $root_x) + abs($y - $root_y) > $clock_far_leaf} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} continue
    set latest [tap_latest [[$net getFirstOutput] getInst]]
    set far_net [add_buffer clock_local_${name}_far $clock_local_root {*}[group_centre $far] $net]
    foreach item $far {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $far_net
    }
    assign_ndr -ndr trunk -net [$far_net getName]
    dict set far_roots $name [list $net $latest [llength $far]]
}
estimate_parasitics -placement
trunk_parasitics
dict for {name entry} $far_roots {
    lassign $entry net before count
    set after [tap_latest [[$net getFirstOutput] getInst]]
    set far [$block findInst clock_local_${name}_far]
    if {$after < $before} {
        puts [format "Clock tree: %s keeps a far root for %d leaves, latest leaf %.1f ps against %.1f ps" $name $count $after $before]
        continue
    }
    set root_net [[[$block findInst clock_local_${name}_root] findITerm Y] getNet]
    remove_pad $far
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_local_${name}_root"} continue
        $iterm disconnect
        $iterm connect $root_net
    }
    puts [format "Clock tree: %s takes no far root, latest leaf %.1f ps against %.1f ps" $name $before $after]
}

# Balance
# Each branch below a node is delayed at its root, a pad at a time, until its
# latest leaf comes within the tolerance of the latest leaf of all branches
# as built; cfg_clk is held to the same arrival, as its leaves exchange data
# with core_clk's. A pad that would take a branch's latest leaf past that
# arrival is taken out again, so that no pad sets the insertion delay. Up to
# final-18 the branches were balanced by the middles of their leaves, and a
# pad's step of 10 to 25 ps took wide branches past the latest bare one: a
# pad ahead of the branch that holds the switch map macro made that macro
# core_clk's latest leaf (361.4 ps at SS against 350 ps).
estimate_parasitics -placement
trunk_parasitics
set cfg_driver [[[dict get $clock_roots cfg_clk] getFirstOutput] getInst]
set drivers [lmap net $taps { [$net getFirstOutput] getInst }]
set goal 0.0
foreach driver $drivers {
    lassign [leaf_window [[tap_output $driver] getNet]] low high
    puts [format "Clock tree: branch %s leaves %.1f to %.1f ps" [$driver getName] $low $high]
    set goal [expr {max($goal, $high)}]
}
puts [format "Clock tree: branches balanced to a latest leaf of %.1f ps" $goal]
set pad_count 0
# cfg_clk follows core_clk's leaves even past its own insertion limit. Held
# short of them, its paths into core_clk took about 100 ps of hold buffers in
# both modes, which broke setup on the long ones.
foreach driver [concat [list $cfg_driver] $drivers] {
    set pads 0
    while {$pads < 16 && [tap_latest $driver] < $goal - $clock_balance_tolerance} {
        set pad [insert_buffer -net [[[tap_output $driver] getNet] getName] -buffer_cell $clock_pad_buffer \
            -buffer_name clock_pad_[incr pad_count] -net_name clock_pad_${pad_count}_out]
        set pad_name [get_full_name $pad]
        if {[tap_latest $driver] > $goal} {
            remove_pad [$block findInst $pad_name]
            break
        }
        lappend clock_cells $pad_name
        incr pads
    }
    lassign [leaf_window [[tap_output $driver] getNet]] low high
    puts [format "Clock tree: branch %s leaves %.1f to %.1f ps after %d pads" [$driver getName] $low $high $pads]
}

# Legalize, then hold the clock network
global_connect
detailed_placement
set kept {}
foreach name [lsort -unique $clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Clock tree: $name is gone"
        continue
    }
    $inst setPlacementStatus FIRM
    lappend kept $name
}
set_dont_touch $kept

# Port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
trunk_parasitics

# Repair, setup at the slow corner and hold at both
# The macros need 50 ps of hold and have a typical view only, so their
# clock pins take a hold uncertainty of 48 ps in place of the clocks' 8 ps.
# This margin is the layout's own and sign-off does not see it.
set macro_hold_uncertainty 48
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Input port buffers
# Setup repair takes out some of the port buffers that placement put on the
# inputs (scan_in[1], scan_in[2] and axi_wvalid so far), so an input with no
# buffer left gets a kept one again. One that still has its buffer keeps its
# tree as it is: a kept buffer put ahead of scan_en's tree left 434 ps of slew
# at the chains' ends. The clock ports have their own.
set port_count 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] in {core_clk cli_clk line_clk scan_clk}} continue
    set bare [lmap iterm [[$term getNet] getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $bare] || [llength $bare] < [llength [[$term getNet] getITerms]]} continue
    set name [regsub -all {\W} [$term getName] _]_kept
    set_dont_touch [insert_buffer -net [string map {[ \\[ ] \\]} [[$term getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name $name -net_name ${name}_out]
    incr port_count
}
puts "Clock tree: $port_count inputs buffered again"

# Slew on the moved clock muxes' select nets and on hold buffers
set design_slew_margin 10
repair_design -case_ports -slew_margin $design_slew_margin
detailed_placement

# Hold in shift mode
# The shift constraints replace the functional ones for good, so the
# functional reports come first.
estimate_parasitics -placement
trunk_parasitics
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1]
    puts [format "Timing: %-9s setup %7.1f ps at slow, hold %7.1f ps at fast" $clock \
        [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
}
set report_dir $::env(REPORT_DIR)
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_latency -digits 1 > $report_dir/clock_latency.rpt
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    report_checks -corner slow -path_group $clock -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $report_dir/timing_$clock.rpt
}
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/timing_hold.rpt

set_mode shift
read_sdc constraints/oduxc_shift.sdc
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
estimate_parasitics -placement
trunk_parasitics

# Scan clock balance
# The scan_clk feeder's slew comes first, as it sets the trees' arrivals.
repair_design -case_ports -slew_margin $design_slew_margin
estimate_parasitics -placement
trunk_parasitics
source flow/scan_balance.tcl
balance_scan_clock
detailed_placement
estimate_parasitics -placement
trunk_parasitics

set hold [find_timing_paths -path_delay min -corner fast -group_path_count 1]
puts [format "Timing: shift     hold %7.1f ps at fast before repair" [get_property [lindex $hold 0] slack]]
repair_timing -hold -hold_margin $shift_hold_margin
repair_design -case_ports -slew_margin $design_slew_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
trunk_parasitics
foreach corner {slow fast} {
    set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    puts [format "Timing: shift     hold %7.1f ps at %s" [get_property [lindex $hold 0] slack] $corner]
}
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/timing_hold_shift.rpt

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def

report_design_area
