# Trunk report, insertion delay and skew of each clock tree in one mode and corner

source flow/setup.tcl
source $::env(CLOCK_TARGETS)

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    source flow/trunk_wires.tcl
    trunk_parasitics
}

set block [ord::get_db_block]
set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
set corner [lindex [dict keys $corners] 0]
set failures {}
puts "Clock report: mode $mode, corner $corner, [expr {[info exists ::env(SPEF)] ? "parasitics from $::env(SPEF)" : "parasitics estimated from the placement"}]"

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
# A cell's region follows from the flop behind its enable; a tied enable
# marks an ungated branch.
proc enable_source {gate} {
    set term [$gate findITerm ENA]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match TIEHI* $master]} {
            return ungated
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [$source getName]
        }
        set term [$source findITerm A]
    }
    return ""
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
puts [format "  %-30s %-8s %4s %6s %8s %8s %8s %8s %8s %9s" cell region node sinks trunk gate "leaf min" "leaf max" tree "enable"]
set trunk_values {}
set gate_delays {}
set tree_delays {}
set leaf_high 0.0
set latest_value -1.0
set latest_load ""
set regions {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set source [enable_source $gate]
    if {$source eq ""} {
        lappend failures "the enable of [$gate getName] has no source"
        set region "?"
    } elseif {$source eq "ungated"} {
        set region ungated
    } elseif {[regexp {^(g[0-9])_enable} $source -> region]} {
        dict lappend regions $region $source
    } else {
        lappend failures "the enable of [$gate getName] comes from $source, not a region's enable flop"
        set region "?"
    }
    set clock_in [arrival [$gate findITerm CLK]]
    set clock_out [arrival [$gate findITerm GCLK]]
    set values {}
    foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
        foreach load [lindex $leaf 1] {
            set value [arrival $load]
            if {$value ne ""} {
                lappend values $value
                if {$value > $latest_value} {
                    set latest_value $value
                    set latest_load $load
                }
            }
        }
    }
    lassign [summary $values] count low high mean
    set slack ""
    if {$region ni {ungated ?}} {
        set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
        if {![llength $path]} {
            lappend failures "the enable of [$gate getName] is not timed"
            set slack "untimed"
        } else {
            set slack [format %.1f [get_property [lindex $path 0] slack]]
            if {$slack < 0} {
                lappend failures "the enable of [$gate getName] misses by $slack ps"
            }
        }
    }
    puts [format "  %-30s %-8s %4d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9s" [$gate getName] $region \
        [nearest_node [expr {[lindex [[$gate findITerm CLK] getAvgXY] 1] / double($dbu)}]] $count $clock_in $clock_out $low $high \
        [expr {$high - $clock_out}] $slack]
    lappend trunk_values $clock_in
    lappend gate_delays [expr {$clock_out - $clock_in}]
    lappend tree_delays [expr {$high - $clock_out}]
    set leaf_high [expr {max($leaf_high, $high)}]
}
dict for {region sources} $regions {
    if {[llength [lsort -unique $sources]] != 1} {
        lappend failures "region $region takes its enable from [llength [lsort -unique $sources]] flops"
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

# Budget at this mode and corner
if {[llength $gates]} {
    set trunk_low [tcl::mathfunc::min {*}$trunk_values]
    set trunk_high [tcl::mathfunc::max {*}$trunk_values]
    puts "\nBudget"
    puts [format "  %-32s %7.1f ps  budget 50 ps" "port buffer and scan mux" $mux_arrival]
    puts [format "  %-32s %7.1f ps  budget 95 ps" "trunk, three stages" [expr {$trunk_high - $mux_arrival}]]
    puts [format "  %-32s %7.1f ps  budget 25 ps" "gate cell, largest" [tcl::mathfunc::max {*}$gate_delays]]
    puts [format "  %-32s %7.1f ps  budget 160 ps" "local tree, largest" [tcl::mathfunc::max {*}$tree_delays]]
    puts [format "  %-32s %7.1f ps  budget 330 ps, 20 ps margin" "latest leaf" $leaf_high]
    puts [format "  %-32s %7.1f ps  target 20 ps" "spread of the gate cells' arrivals" [expr {$trunk_high - $trunk_low}]]
    if {$mode eq "func"} {
        check "gate cells' arrivals on the trunk" [expr {$trunk_high - $trunk_low}] $gate_spread_limit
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


puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS clock targets, mode $mode, corner $corner"
