# Trunk report, insertion delay and skew of each clock tree in one mode and corner

source flow/setup.tcl
source $::env(CLOCK_TARGETS)

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
set corner [lindex [dict keys $corners] 0]
set failures {}
puts "Clock report: mode $mode, corner $corner, [expr {[info exists ::env(SPEF)] ? "parasitics from $::env(SPEF)" : "parasitics estimated from the placement"}]"

# Arrivals are looked up by net, since a search by pin name scans the design.
set net_arrivals {}
proc arrival {iterm} {
    global net_arrivals
    set net [$iterm getNet]
    set key [$net getName]
    if {![dict exists $net_arrivals $key]} {
        set values {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $key]]] {
            dict set values [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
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
# Node buffers are named clock_node_N by the clock script, west to east.
set nodes [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clock_node_* [$inst getName]]} continue
    set inst
}]]
puts "\nTrunk nodes: [llength $nodes]"
if {[llength $nodes] != 4} {
    lappend failures "trunk has [llength $nodes] nodes, not 4"
}
set gate_arrivals {}
foreach node $nodes {
    set net [[$node findITerm Y] getNet]
    set x [expr {[lindex [[$node findITerm Y] getAvgXY] 1] / double([$block getDefUnits])}]
    puts [format "\n%s at x %.1f um, arrival %.1f ps" [$node getName] $x [arrival [$node findITerm Y]]]
    set node_values {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "branch"}]
        set input_arrival [arrival $iterm]
        if {$kind eq "gate"} {
            dict set gate_arrivals [$inst getName] $input_arrival
        }
        puts [format "  %-6s %-30s input arrival %7.1f ps" $kind [$inst getName] $input_arrival]
        set branch_values {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            foreach leaf [leaf_nets [$output getNet]] {
                lassign $leaf leaf_net loads
                set values {}
                foreach load $loads {
                    set value [arrival $load]
                    if {$value ne ""} {
                        lappend values $value
                    }
                }
                lassign [summary $values] count low high mean
                puts [format "    leaf %-40s %4d sinks  min %6.1f  max %6.1f  mean %6.1f" [$leaf_net getName] $count $low $high $mean]
                lappend branch_values {*}$values
            }
        }
        lassign [summary $branch_values] count low high mean
        puts [format "  %-6s %-30s %5d sinks  min %6.1f  max %6.1f  mean %6.1f ps" $kind [$inst getName] $count $low $high $mean]
        lappend node_values {*}$branch_values
    }
    lassign [summary $node_values] count low high mean
    puts [format "  node   %-30s %5d sinks  min %6.1f  max %6.1f  mean %6.1f ps" [$node getName] $count $low $high $mean]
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

if {$mode eq "func"} {
    if {[dict size $gate_arrivals] != 3} {
        lappend failures "found [dict size $gate_arrivals] gates on the trunk nodes, not 3"
    } else {
        set values [dict values $gate_arrivals]
        check "gate arrivals on the trunk" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $gate_spread_limit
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
