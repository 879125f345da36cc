# Scan chains by location, each inside one clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Flops by tree
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    set root [scan_tree_root $inst]
    if {$root eq ""} {
        error "Scan: [$inst getName] is a scan flop outside every scan clock tree"
    }
    dict lappend trees $root $inst
}

# Chains per tree
# Every tree gets one chain, and the rest go by flop count, largest
# remainder first, so that chains come out about equally long.
set roots [lsort [dict keys $trees]]
if {[llength $roots] > $scan_chain_count} {
    error "Scan: [llength $roots] clock trees for $scan_chain_count chains"
}
set total 0
dict for {root flops} $trees {
    incr total [llength $flops]
}
set chains_of {}
foreach root $roots {
    dict set chains_of $root 1
}
for {set left [expr {$scan_chain_count - [llength $roots]}]} {$left > 0} {incr left -1} {
    set best ""
    foreach root $roots {
        set length [expr {[llength [dict get $trees $root]] / double([dict get $chains_of $root])}]
        if {$best eq "" || $length > $best_length} {
            set best $root
            set best_length $length
        }
    }
    dict incr chains_of $best
}

# A synchronizer's first stage takes its D from another tree or a port
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        return 0
    }
    return [expr {[scan_tree_root $source] ne [scan_tree_root $inst]}]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order
# A tree's flops are cut into vertical strips, one a chain, and each strip
# is walked in bands of five microns, alternately west and east.
set chains {}
foreach root $roots {
    set count [dict get $chains_of $root]
    set flops [lsort -real -index 1 [lmap inst [dict get $trees $root] { list $inst {*}[centre $inst] }]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set order {}
        foreach item [lsort -real -index 2 $strip] {
            lassign $item inst x y
            dict lappend bands [expr {int($y / 5.0)}] $item
        }
        set west_to_east 1
        foreach band [lsort -integer [dict keys $bands]] {
            set items [lsort -real -index 1 [dict get $bands $band]]
            if {!$west_to_east} {
                set items [lreverse $items]
            }
            lappend order {*}[lmap item $items { lindex $item 0 }]
            set west_to_east [expr {!$west_to_east}]
        }
        unset bands
        set last [llength $order]
        while {$last > 0 && [first_stage [lindex $order $last-1]]} {
            incr last -1
        }
        if {$last == 0} {
            error "Scan: every flop of a chain in $root is a synchronizer's first stage"
        }
        set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
        lappend chains [list $root $order]
    }
}

# Stitch
# SI takes the QN net of the flop before it; the chains invert at each
# flop. scan_out is driven through an AND with scan_en, which holds the
# port at 0 in functional mode.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set report {}
set index 0
foreach chain $chains {
    lassign $chain root order
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $in_net
    }
    [[lindex $order 0] findITerm SI] connect $in_net
    for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order $position-1]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$previous findITerm QN] connect $net
        }
        [[lindex $order $position] findITerm SI] connect $net
    }
    set last [lindex $order end]
    set tail_net [[$last findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block "scan_chain_${index}_tail"]
        [$last findITerm QN] connect $tail_net
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $scan_enable_net
    [$gate findITerm B] connect $tail_net
    [$gate findITerm Y] connect $gate_net
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $gate_net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        odb::dbNet_destroy $gate_net
        [$gate findITerm Y] connect $out_net
    }
    lassign [centre $last] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend report [list $index $root [llength $order] [[lindex $order 0] getName] [$last getName]]
    puts "Scan: chain $index in [format %-28s $root] [llength $order] flops"
    incr index
}

set chain_file [open $::env(REPORT_DIR)/scan_chains.txt w]
foreach line $report {
    puts $chain_file [join $line "\t"]
}
close $chain_file
