# Trunk report, insertion delay and skew of each clock tree in one mode and corner

set reporting_session 1
source flow/setup.tcl
source $::env(CLOCK_TARGETS)

# A bad case under tests/cases edits the loaded design before it is timed.
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
}

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "parasitics from $::env(SPEF)"
} else {
    set parasitics "parasitics estimated from the placement"
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    source flow/trunk_wires.tcl
    trunk_parasitics
}

# Pads of the clock ECO, each branch on the estimate and on the extraction
if {[info exists ::env(CLOCK_PADS)]} {
    set channel [open $::env(CLOCK_PADS)]
    puts "\n[string trimright [read $channel]]\n"
    close $channel
}

set block [ord::get_db_block]
set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
set corner [lindex [dict keys $corners] 0]
set failures {}
puts "Clock report: mode $mode, corner $corner, $parasitics"

# Arrivals are looked up by net, since a search by pin name scans the design.
set net_arrivals {}
proc arrival {iterm {edge rise}} {
    global net_arrivals
    set net [$iterm getNet]
    set key [$net getName]/$edge
    if {![dict exists $net_arrivals $key]} {
        set values {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]] {
            dict set values [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_$edge]
        }
        dict set net_arrivals $key $values
    }
    set name [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![dict exists $net_arrivals $key $name]} {
        error "Clock report: no timing pin for $name on [$net getName]"
    }
    set value [dict get $net_arrivals $key $name]
    if {$value eq "" || [string match *INF* $value]} {
        return ""
    }
    return $value
}

proc is_tree_cell {inst} {
    regexp {^(BUF|HB|CKINV|INV|ICG|AO22)} [[$inst getMaster] getName]
}

# Sinks below a net: every input that is no buffer, inverter, gate or mux,
# by the net that drives it
proc leaf_nets {net} {
    set leaves {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend leaves [list $net $loads]
    }
    return $leaves
}

proc summary {values} {
    if {![llength $values]} {
        return [list 0 0 0 0]
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

proc check {name value limit} {
    global failures
    set verdict [expr {$value <= $limit ? "meets" : "MISSES"}]
    puts [format "  %-34s %7.1f ps  limit %5.0f ps  %s" $name $value $limit $verdict]
    if {$value > $limit} {
        lappend ::failures "$name [format %.1f $value] ps over $limit ps"
    }
}

# Trunk
# The core_clk mux drives the trunk's root buffer; the gate cells hang on
# the nets of the quarter buffers, at the four nodes.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set node_x [lmap share {0.125 0.375 0.625 0.875} { expr {([$core xMin] + $share * [$core dx]) / double($dbu)} }]
set core_mux [$block findInst u_clock_root.u_core_mux.u_select]
if {$core_mux eq "NULL"} {
    lappend failures "no core_clk mux"
}
set mux_arrival [arrival [$core_mux findITerm Y]]
puts [format "\nTrunk: port buffer and scan mux reached at %.1f ps" $mux_arrival]
set stage_arrivals {}
foreach name {clock_trunk_root clock_trunk_centre clock_trunk_west clock_trunk_east} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "no trunk buffer $name"
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set wire [expr {[$net getWire] eq "NULL" ? "" : [format ", %.1f um routed" [expr {[[$net getWire] getLength] / double($dbu)}]]}]
    # The centre and quarter stages invert, so their clock edge alternates.
    set inverted [expr {$name in {clock_trunk_west clock_trunk_east}}]
    set edges [expr {[string match *INV* [[$inst getMaster] getName]] ? ($inverted ? {fall rise} : {rise fall}) : {rise rise}}]
    puts [format "  %-20s %-24s input %6.1f ps  output %6.1f ps  at x %6.1f um%s" $name [[$inst getMaster] getName] \
        [arrival [$inst findITerm A] [lindex $edges 0]] [arrival $output [lindex $edges 1]] \
        [expr {[lindex [$output getAvgXY] 1] / double($dbu)}] $wire]
}

# Gate cells
# A cell's region follows from its name. Its enable is traced back through
# buffers and inverters to the register behind it, or to the tie cell of an
# ungated branch.
proc gate_region {gate} {
    global clock_gates
    set name [$gate getName]
    if {[regexp {^clock_gate_([a-z0-9]+)_node} $name -> region]} {
        return [expr {$region eq "free" ? "ungated" : $region}]
    }
    foreach {region pattern} $clock_gates {
        if {[string match $pattern $name]} {
            return $region
        }
    }
    return ""
}

proc enable_source {gate} {
    set term [$gate findITerm ENA]
    set inverted 0
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[$term getNet] eq "NULL"} {
            return ""
        }
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            if {[string match *N [[$driver getMTerm] getName]]} {
                set inverted [expr {!$inverted}]
            }
            return [list $source $inverted]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set term [$source findITerm A]
    }
    return ""
}

# Repair may buffer a flop's D net, so copies are compared by the net ahead
# of those buffers.
proc data_net {flop} {
    set term [$flop findITerm D]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return ""
    }
    set net [$term getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

proc nearest_node {x} {
    global node_x
    set best 0
    foreach value $node_x index {0 1 2 3} {
        if {abs($value - $x) < abs([lindex $node_x $best] - $x)} {
            set best $index
        }
    }
    return [expr {$best + 1}]
}

proc pin_name {iterm} {
    string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Enable path of one gate cell: launch at its flop, capture at the cell's
# own CLK pin one period later, with no exception between them
proc enable_path {gate flop} {
    global failures
    set name [$gate getName]
    set ends [find_timing_paths -to [get_pins [pin_name [$gate findITerm ENA]]] -path_delay max]
    if {![llength $ends]} {
        lappend failures "the enable of $name is not timed"
        return ""
    }
    set end [lindex $ends 0]
    if {![$end is_check] || [$end check_role] ne "setup"} {
        lappend failures "the enable of $name ends at no setup check of its cell"
    }
    set capture_pin [string map {\\ ""} [get_full_name [get_property $end endpoint_clock_pin]]]
    if {$capture_pin ne "$name/CLK"} {
        lappend failures "the enable of $name is captured at $capture_pin, not at its own CLK"
    }
    set clock [get_property $end endpoint_clock]
    set launch_clock [get_full_name [get_property $end startpoint_clock]]
    set period [get_property $clock period]
    set edge [ps [$end target_clk_time]]
    if {$launch_clock ne [get_full_name $clock] || abs($edge - $period) > 0.05} {
        lappend failures [format "the enable of %s is launched by %s and captured at %.1f ps, not one period of %s" \
            $name $launch_clock $edge [get_full_name $clock]]
    }
    if {![get_property $clock is_propagated]} {
        lappend failures "the enable of $name is captured on an ideal clock"
    }

    set points [get_property $end points]
    set start [string map {\\ ""} [get_full_name [get_property [get_property [lindex $points 0] pin] instance]]]
    if {$start ne [string map {\\ ""} [$flop getName]]} {
        lappend failures "the enable of $name is launched at $start, not at its flop [$flop getName]"
    }
    set flop_edge [expr {[regexp {^(DFFL|SDFL)} [[$flop getMaster] getName]] ? "fall" : "rise"}]
    set flop_clock [arrival [$flop findITerm CLK] $flop_edge]
    set q_arrival [get_property [lindex $points 0] arrival]
    set enable_arrival [get_property [lindex $points end] arrival]
    set gate_clock [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    set setup [ps [$end margin]]
    set crpr [ps [$end check_crpr]]
    set uncertainty [ps [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end data_required_time]}]]
    set slack [get_property $end slack]
    if {$slack < 0} {
        lappend failures [format "the enable of %s misses by %.1f ps" $name $slack]
    }
    if {$flop_clock eq ""} {
        lappend failures "the enable flop [$flop getName] of $name has no clock arrival"
        return [list $edge "" "" [expr {$enable_arrival - $q_arrival}] $gate_clock $setup $uncertainty $crpr $slack]
    }
    return [list $edge $flop_clock [expr {$q_arrival - $flop_clock}] [expr {$enable_arrival - $q_arrival}] \
        $gate_clock $setup $uncertainty $crpr $slack]
}

set gates {}
foreach name {clock_trunk_west clock_trunk_east} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            lappend failures "[$gate getName] on a trunk node is not a clock-gate cell"
            continue
        }
        lappend gates $gate
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} {
        lappend failures "clock-gate cell [$inst getName] is not on a trunk node"
    }
}
puts [format "\nGate cells: %d\n" [llength $gates]]
puts [format "  %-30s %-8s %4s %6s %8s %8s %8s %8s %8s %9s %5s %8s" cell region node sinks trunk gate "leaf min" "leaf max" tree "enable" far "far max"]
set trunk_values {}
set gate_delays {}
set tree_delays {}
set leaf_high 0.0
set latest_value -1.0
set latest_load ""
set enable_flops {}
set enable_rows {}
set far_reach 57.0
set far_sinks {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set region [gate_region $gate]
    set node [nearest_node [expr {[lindex [[$gate findITerm CLK] getAvgXY] 1] / double($dbu)}]]
    set source [enable_source $gate]
    set flop ""
    if {$source eq ""} {
        lappend failures "the enable of [$gate getName] has no source"
    } else {
        lassign $source source inverted
        set master [[$source getMaster] getName]
        if {[string match TIEHI* $master]} {
            if {$region eq ""} {
                set region ungated
            } elseif {$region ne "ungated"} {
                lappend failures "[$gate getName] of region $region has its enable tied high"
            }
        } elseif {![regexp {^(DFF|SDF)} $master]} {
            lappend failures "the enable of [$gate getName] comes from [$source getName] ($master), not a register"
        } elseif {$region eq "ungated"} {
            lappend failures "ungated [$gate getName] takes an enable from [$source getName]"
        } else {
            set flop $source
            if {$region eq "" && ![regexp {^(g[0-9]+)_enable} [$flop getName] -> region]} {
                lappend failures "the region of [$gate getName] is not known"
            }
            dict lappend enable_flops $region [list [$flop getName] [data_net $flop] $inverted [$gate getName]]
        }
    }
    if {$region eq ""} {
        set region "?"
    }

    set clock_in [arrival [$gate findITerm CLK]]
    set clock_out [arrival [$gate findITerm GCLK]]
    set values {}
    set far_values {}
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
        foreach load [lindex $leaf 1] {
            set value [arrival $load]
            lassign [$load getAvgXY] found x y
            set far [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $far_reach}]
            if {$far} {
                dict incr far_sinks [list $region $node]
            }
            if {$value ne ""} {
                lappend values $value
                if {$far} {
                    lappend far_values $value
                }
                if {$value > $latest_value} {
                    set latest_value $value
                    set latest_load $load
                }
            }
        }
    }
    lassign [summary $values] count low high mean

    set slack ""
    if {$flop ne ""} {
        set parts [enable_path $gate $flop]
        set slack [expr {[llength $parts] ? [format %.1f [lindex $parts end]] : "untimed"}]
        lappend enable_rows [list [$gate getName] $region $node $parts [$flop getName]]
    } elseif {$region eq "ungated"} {
        lappend enable_rows [list [$gate getName] $region $node tied ""]
    }
    set far_count [llength $far_values]
    set far_high [expr {$far_count ? [format %.1f [tcl::mathfunc::max {*}$far_values]] : "-"}]
    puts [format "  %-30s %-8s %4d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9s %5d %8s" [$gate getName] $region \
        $node $count $clock_in $clock_out $low $high [expr {$high - $clock_out}] $slack $far_count $far_high]
    lappend trunk_values $clock_in
    lappend gate_delays [expr {$clock_out - $clock_in}]
    lappend tree_delays [expr {$high - $clock_out}]
    set leaf_high [expr {max($leaf_high, $high)}]
}

# Far sinks
# A leaf within 35 um of a root buffer that stands within 10 um of its gate
# cell, over groups of 24 um half-perimeter, reaches sinks within about
# 57 um of the cell (Manhattan). Sinks beyond that, per region and node:
puts [format "\nSinks beyond %.0f um of their gate cell, by region and node" $far_reach]
puts [format "  %-8s %7s %7s %7s %7s %7s" region "node 1" "node 2" "node 3" "node 4" total]
foreach region [lsort -unique [lmap key [dict keys $far_sinks] { lindex $key 0 }]] {
    set row [format "  %-8s" $region]
    set total 0
    foreach node {1 2 3 4} {
        set count [expr {[dict exists $far_sinks [list $region $node]] ? [dict get $far_sinks [list $region $node]] : 0}]
        append row [format " %7d" $count]
        incr total $count
    }
    puts [append row [format " %7d" $total]]
}

# Enable paths
# Slack is the capture edge plus the cell's clock, less uncertainty and
# setup, plus CRPR, less the enable's arrival at ENA.
set capture_edges [lsort -unique -real [lmap row $enable_rows {
    if {[llength [lindex $row 3]] < 2} continue
    lindex $row 3 0
}]]
puts [format "\nEnable paths, captured at %s ps, arrivals from the clock edge" [join [lmap edge $capture_edges { format %.1f $edge }] ", "]]
puts [format "  %-30s %-8s %4s %8s %8s %8s %8s %8s %8s %8s %8s  %s" cell region node "flop CLK" "CLK-Q" "Q-ENA" \
    "gate CLK" setup uncert CRPR slack "enable flop"]
foreach row $enable_rows {
    lassign $row name region node parts flop
    if {$parts eq "tied"} {
        puts [format "  %-30s %-8s %4d  enable tied high" $name $region $node]
    } elseif {![llength $parts]} {
        puts [format "  %-30s %-8s %4d  untimed, enable flop %s" $name $region $node $flop]
    } else {
        lassign $parts edge flop_clock clock_to_q logic gate_clock setup uncertainty crpr slack
        puts [format "  %-30s %-8s %4d %8s %8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $name $region $node \
            [expr {$flop_clock eq "" ? "-" : [format %.1f $flop_clock]}] [expr {$clock_to_q eq "" ? "-" : [format %.1f $clock_to_q]}] \
            $logic $gate_clock $setup $uncertainty $crpr $slack $flop]
    }
}

# Enable flops by region
# Copies of a region's flop are accepted when they share one D net and
# drive the clones in one polarity.
puts "\nEnable flops"
dict for {region entries} $enable_flops {
    set flops {}
    foreach entry $entries {
        lassign $entry flop data inverted gate
        dict lappend flops [list $flop $data $inverted] $gate
    }
    dict for {key cells} $flops {
        lassign $key flop data inverted
        puts [format "  %-8s %-32s D net %-24s %-8s %s" $region $flop $data \
            [expr {$inverted ? "inverted" : "true"}] [expr {[llength $cells] == 1 ? "1 cell" : "[llength $cells] cells"}]]
    }
    set data_nets [lsort -unique [lmap key [dict keys $flops] { lindex $key 1 }]]
    set polarities [lsort -unique [lmap key [dict keys $flops] { lindex $key 2 }]]
    if {[llength $data_nets] > 1} {
        lappend failures "region $region takes its enable from flops with different D nets:\
            [join [lmap key [dict keys $flops] { format "%s (D net %s)" [lindex $key 0] [lindex $key 1] }] ", "]"
    } elseif {[llength $polarities] > 1} {
        lappend failures "region $region takes its enable from flops in both polarities"
    }
}

# Clock path of the latest leaf, from the leaf back to the core_clk mux
if {$latest_load ne ""} {
    puts [format "\nLatest leaf %s/%s at %.1f ps, by way of" [[$latest_load getInst] getName] [[$latest_load getMTerm] getName] $latest_value]
    set iterm $latest_load
    set edge rise
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        puts [format "  %-44s %-26s output %7.1f ps" [$inst getName] $master [arrival $driver $edge]]
        if {$inst eq $core_mux} break
        if {[regexp {^(CKINV|INV)} $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} break
    }
}

# Budget of core_clk
# The rows hold at SS in the functional mode; other sessions show their
# parts without a verdict.
if {[llength $gates]} {
    set judged [expr {$mode eq "func" && $corner eq "slow"}]
    set trunk_low [tcl::mathfunc::min {*}$trunk_values]
    set trunk_high [tcl::mathfunc::max {*}$trunk_values]
    set total [dict get $insertion_limit core_clk]
    if {$judged} {
        puts "\nBudget at SS from the core_clk port, $parasitics"
    } else {
        puts "\nParts of the budget at SS, here in mode $mode at corner $corner, $parasitics"
    }
    set margin_left [expr {$total - $leaf_high}]
    foreach {name value budget} [list \
        "port buffer and scan mux" $mux_arrival [dict get $trunk_budget port] \
        "trunk, three stages, largest" [expr {$trunk_high - $mux_arrival}] [dict get $trunk_budget trunk] \
        "gate cell, largest" [tcl::mathfunc::max {*}$gate_delays] [dict get $trunk_budget gate] \
        "local tree, largest" [tcl::mathfunc::max {*}$tree_delays] [dict get $trunk_budget tree] \
        "margin, left under the total" $margin_left [dict get $trunk_budget margin] \
        "total, latest leaf" $leaf_high $total] {
        if {!$judged} {
            set verdict ""
        } elseif {[string match margin* $name]} {
            set verdict [expr {$value >= $budget ? "kept" : "SHORT"}]
        } else {
            set verdict [expr {$value <= $budget ? "within" : "OVER"}]
        }
        puts [string trimright [format "  %-34s %7.1f ps  budget %4.0f ps  %s" $name $value $budget $verdict]]
    }
    if {$mode eq "func"} {
        check "gate cells' arrivals on the trunk" [expr {$trunk_high - $trunk_low}] $gate_spread_limit
    } else {
        puts [format "  %-34s %7.1f ps  target %2.0f ps in the functional mode" "gate cells' arrivals on the trunk" \
            [expr {$trunk_high - $trunk_low}] $gate_spread_limit]
    }
} else {
    lappend failures "no gate cell on the trunk"
}

# Trees by their root mux
puts "\nTrees"
set roots {}
foreach inst [$block getInsts] {
    if {[string match *_mux.u_select [$inst getName]]} {
        lappend roots $inst
    }
}
if {[llength $roots] != 4} {
    lappend failures "found [llength $roots] clock muxes, not 4"
}
foreach root [lsort -dictionary $roots] {
    set output [$root findITerm Y]
    set clock_name [lindex [get_property [get_pins -quiet [$root getName]/Y] clocks] 0]
    if {$clock_name eq ""} {
        lappend failures "no clock reaches [$root getName]"
        continue
    }
    set clock_name [get_full_name $clock_name]
    set values {}
    set untimed 0
    foreach leaf [leaf_nets [$output getNet]] {
        foreach load [lindex $leaf 1] {
            set value [arrival $load]
            if {$value eq ""} {
                incr untimed
            } else {
                lappend values $value
            }
        }
    }
    lassign [summary $values] count low high mean
    set tree [regsub {^.*u_(\w+)_mux.*$} [$root getName] {\1}]
    puts [format "%-5s tree, clock %-9s %5d sinks  min %6.1f  max %6.1f  mean %6.1f ps" $tree $clock_name $count $low $high $mean]
    if {$untimed} {
        lappend failures "$untimed sinks of the $tree tree have no arrival"
    }
    if {$count == 0} {
        lappend failures "the $tree tree has no sinks"
        continue
    }
    if {[dict exists $insertion_limit $clock_name]} {
        check "$clock_name insertion" $high [dict get $insertion_limit $clock_name]
    }
    check "$clock_name skew in the $tree tree" [expr {$high - $low}] $skew_limit
}


# Express port registers
# The express budget counts from core_clk's mean arrival at the registers,
# so the port registers' own arrival is held against a share of the period.
if {$mode eq "func"} {
    set core [get_clocks core_clk]
    set period [get_property $core period]
    set mean [mean_clock_arrival core_clk $corner]
    set offsets {}
    foreach inst [$block getInsts] {
        if {![string match {u_express_in.in_*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set value [arrival [$inst findITerm CLK]]
        if {$value eq ""} {
            lappend failures "the express port register [$inst getName] has no clock arrival"
            continue
        }
        lappend offsets [expr {$value - $mean}]
    }
    lassign [summary $offsets] count low high
    set limit [expr {$express_offset_share * $period}]
    puts [format "\nExpress port registers: %d, core_clk mean arrival %.1f ps, offset %.1f to %.1f ps" $count $mean $low $high]
    if {$count == 0} {
        lappend failures "no express port register found"
    } else {
        check "express register offset from the mean" [expr {max(abs($low), abs($high))}] $limit
    }
}

puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS clock targets, mode $mode, corner $corner"
