# Repair on the routed database
# A first session in shift mode sets scan_clk's pads on extracted wires
# (flow/scan_balance.tcl) and repairs the shift hold misses left. Slew and
# setup are repaired in a session with the slow corner alone, on extracted
# wires, with a margin for sign-off's own extraction. Hold is repaired with
# both corners loaded, so that its buffers keep setup at the slow corner,
# and only at the ends under its margin: each new cell near the crowded
# register-file pins costs the router. Two last sessions, one in each
# mode, repair the slew and the hold (and in func mode the setup) that the
# others' routes left, route, extract again and repeat while any misses.
# Every session times on parasitics extracted as sign-off extracts them.
# Before scan_clk's pads, shift-mode hold repaired here put buffers on the
# ports' paths that broke functional setup by 144 ps, so only the ends that
# still miss are repaired, and the slew session repairs setup after it.

source flow/setup.tcl

set block [ord::get_db_block]
set step $::env(ECO_STEP)
set report_dir $::env(REPORT_DIR)

# Parasitics as sign-off reads them (flow/extract.tcl)
proc extract_wires {} {
    global report_dir step
    set def $report_dir/extract_$step.def
    set spef $report_dir/extract_$step.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -threads 1 -no_init -no_splash -exit flow/extract.tcl \
        > $report_dir/extract_$step.log 2>@1
    read_spef $spef
}
extract_wires

proc report_step {label} {
    global step
    puts [format "Timing: %s %-6s setup %7.1f ps, hold %7.1f ps" $step $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# Slew violations, counted as the timer reports them
proc slew_violations {} {
    global report_dir step
    report_check_types -max_slew -violators > $report_dir/slew_$step.rpt
    set file [open $report_dir/slew_$step.rpt]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    return $count
}

# Repair
remove_fillers
set before [cell_places]
global_route -start_incremental
report_step before
set changed_nets {}
if {$step in {route close clock}} {
    # Repaired in rounds below
} elseif {$step eq "scan"} {
    # Port budgets follow the extracted arrivals.
    read_sdc $::env(SDC)
    source flow/scan_balance.tcl
    set changed_nets [balance_scan_clock]
    if {[sta::worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $eco_shift_hold_margin -hold_missed_only
    }
    report_step hold
} elseif {$step eq "slew"} {
    # scan_en and scan_mode change with the mode, so sign-off judges the slew
    # of their trees without case analysis, and so must the repair.
    set mode_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $mode_ports
    repair_design -case_ports -slew_margin $eco_slew_margin
    set_case_analysis 0 $mode_ports
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    report_step setup
} else {
    # Hold buffers that setup cannot afford
    # The clock stage puts hold buffers on estimated wires, and some are not
    # needed on extracted ones: a slow HB1xp67 (210 ps at SS) ahead of an
    # express input register left its setup 16.7 ps short, with 155 ps of
    # hold to spare (final-11). A delay cell or hold buffer right ahead of
    # an end that misses its setup margin goes where the hold slack through
    # it, less its delay at the fast corner, keeps the unhold margin.
    set removed 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch {get_property $pin direction} direction] || $direction ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(HB|BUF)} $master] || [llength [[$iterm getNet] getITerms]] != 2} break
            set name [$inst getName]
            set input [get_pins $name/A]
            set output [get_pins $name/Y]
            set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
            set hold [get_property [lindex [find_timing_paths -through $input -path_delay min] 0] slack]
            set next [$inst findITerm A]
            if {[string match hold* $name] || [string match HB* $master]} {
                if {$hold - $delay >= $eco_unhold_margin} {
                    remove_buffers $name
                    lappend changed_nets [$iterm getNet]
                    incr removed
                    puts [format "ECO: %s (%s) taken out ahead of %s, hold %.1f ps less %.1f ps" $name $master [get_full_name $pin] $hold $delay]
                    break
                }
            }
            set iterm $next
        }
    }
    puts "ECO: $removed hold buffers taken out where setup missed"
    report_step unhold

    # Slew and setup with both corners loaded
    # A buffer taken out leaves its driver the whole wire, which broke the
    # slew limit on three express inputs (507 ps against 320 ps, final-14),
    # so slew is repaired first. The slow corner alone met setup by 10.4 ps
    # where both corners together left the express inputs' long wires
    # 19.5 ps short (final-13), so the buffers on them are sized again here,
    # ahead of the hold repair.
    repair_design -slew_margin $eco_slew_margin
    if {[sta::worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    report_step setup
}
if {$step eq "hold" && [sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    report_step hold

    # Ends left under the margin
    # Hold repair stops short at a few ends (RSZ-0064), such as cfg_phase,
    # whose launch at the core_clk port and capture at the tree's leaves give
    # sign-off's derates 16 ps more to take. Where setup has room, delay
    # cells go straight ahead of the pin.
    # The chain ahead of such a pin goes to SLVT first, whose delay grows less
    # from the fast corner to the slow one, so that its hold costs setup less.
    proc fast_chain {pin} {
        set iterm [sta::sta_to_db_pin $pin]
        set swapped 0
        for {set depth 0} {$depth < 40} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(HB|BUF|INV)} $master]} break
            if {[regexp {^HB.*_ASAP7_75t_[RL]$} $master]} {
                $inst swapMaster [[ord::get_db] findMaster [regsub {_[RL]$} $master _SL]]
                incr swapped
            }
            set iterm [$inst findITerm A]
        }
        return $swapped
    }
    set mended 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch {get_property $pin direction} direction] || $direction ne "input"} continue
        set swapped [fast_chain $pin]
        for {set count 0} {$count < 8} {incr count} {
            set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
            if {$hold >= $eco_mend_margin || $setup < $eco_mend_setup} break
            insert_buffer -load_pins $pin -buffer_cell $eco_mend_cell -buffer_name hold_mend -net_name hold_mend_out
            incr mended
        }
        puts [format "ECO: %s hold %.1f ps, setup %.1f ps after %d cells to SLVT and %d delay cells" [get_full_name $pin] $hold $setup $swapped $count]
    }
    puts "ECO: $mended delay cells at ends that hold repair left"
    report_step mended
}
# Legalize, route again and route
# The router keeps a wire whose pin has moved under it, so every net of a
# cell that moved, turned or changed its master is routed again. A call of
# the router that stops with violations left (DRT-9910) is followed by
# another: final-6 kept 28 after the first and none after the second. Taking
# out the wires of the nets in violations before the next call made it worse
# (55 to 84 in route-11). The last step routes even when it changed nothing,
# to clear what the others left.
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
proc finish_round {before changed_nets} {
    global step vt_suffixes route_thread_count thread_count eco_route_calls report_dir min_routing_layer max_routing_layer
    set block [ord::get_db_block]
    detailed_placement
    set after [cell_places]
    set nets {}
    dict for {name place} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $changed_nets {
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "ECO: %d nets routed again, %+d cells" [llength [dict keys $nets]] [expr {[dict size $after] - [dict size $before]}]]
    global_route -end_incremental

    set fill_cells {}
    foreach vt $vt_suffixes {
        lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    if {[dict size $nets] || $step in {route close}} {
        set_thread_count $route_thread_count
        for {set call 1} {$call <= $eco_route_calls} {incr call} {
            detailed_route -output_drc $report_dir/drc_$step.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
            set violations [violation_count $report_dir/drc_$step.rpt]
            puts "ECO: $violations router violations after call $call"
            if {!$violations} break
        }
        set_thread_count $thread_count
        check_antennas
    }
}

if {$step in {route close}} {
    # Last steps
    # final-18 kept a scan_en leaf at 445 ps of slew against 320 ps, which
    # its rerouted wires had taken past the limit after this step's repair,
    # and sign-off read 552 shift-mode ends under hold at FF, which the
    # steps after the first had not looked at again. Two last steps, the
    # first in shift mode and the second in func mode, each repair in rounds
    # the slew, with scan_en and scan_mode free, as sign-off judges the slew
    # of their trees, and the hold misses of their mode, and in func mode
    # setup misses, then route, extract and count again.
    if {[string match *shift* $::env(SDC)]} {
        set mode shift
        set mode_value 1
        set hold_margin $eco_shift_hold_margin
    } else {
        set mode func
        set mode_value 0
        set hold_margin $eco_hold_margin
    }
    set mode_ports [get_ports {scan_en scan_mode}]
    for {set round 1} {1} {incr round} {
        unset_case_analysis $mode_ports
        set slews [slew_violations]
        set_case_analysis $mode_value $mode_ports
        if {$round > 1} {
            set hold [sta::worst_slack -min]
            set setup [expr {$mode eq "func" ? [sta::worst_slack -max] : 0.0}]
            puts [format "ECO: round %d in %s mode, %d slew violations, setup %.1f ps and hold %.1f ps after routing" \
                [expr {$round - 1}] $mode $slews $setup $hold]
            if {($slews == 0 && $hold >= 0 && $setup >= 0) || $round > $eco_last_rounds} break
            remove_fillers
            set before [cell_places]
            global_route -start_incremental
        }
        unset_case_analysis $mode_ports
        repair_design -case_ports -slew_margin $eco_slew_margin
        set_case_analysis $mode_value $mode_ports
        report_step slew
        if {[sta::worst_slack -min] < $hold_margin} {
            repair_timing -hold -hold_margin $hold_margin -hold_missed_only
            report_step hold
        }
        if {$mode eq "func" && [sta::worst_slack -max] < 0} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
            report_step setup
        }
        finish_round $before {}
        extract_wires
    }
} elseif {$step eq "clock"} {
    # Balance pads on the routed clock
    # The clock stage pads each branch on estimated wires, and on final-22
    # these read node 3's branches 8 to 19 ps earlier than the extraction of
    # record, so a 25 ps pad landed on the branch that holds core_clk's
    # latest leaf. Here every branch's pads are set again from the
    # extraction: the goal is the latest leaf of the branches without pads,
    # a padded branch past it loses pads from its end, and a branch more
    # than the tolerance early gains as many as the slowest pad of this
    # reading fits into the gap. cfg_clk's branch is held to the same goal
    # and never sets it, and it only loses pads: a pad on it delays the
    # launch of the long cfg_clk paths into the mapper's constants, which
    # went 15.3 ps short with one (trial eco-1 on route-28). Only the changed
    # nets are routed again, and the next round reads them extracted.
    source flow/clock_branches.tcl
    source flow/trunk_wires.tcl
    set drivers [concat [gate_drivers] [list [cfg_driver]]]
    set cfg [lindex $drivers end]

    # The clock stage holds its cells, which no pin may then leave or join.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held [$inst getName]
        }
    }

    proc branch_figures {drivers} {
        set figures {}
        foreach driver $drivers {
            set pads [pad_chain $driver]
            set delays [lmap pad $pads {
                expr {[pin_arrival [$pad findITerm Y]] - [pin_arrival [$pad findITerm A]]}
            }]
            set root_net [expr {[llength $pads] ? [[[lindex $pads end] findITerm Y] getNet] : [[tap_output $driver] getNet]}]
            set root ""
            foreach iterm [$root_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set output [[$iterm getInst] findITerm Y]
                if {$output eq "NULL"} continue
                set value [pin_arrival $output]
                if {$value ne "" && ($root eq "" || $value > $root)} {
                    set root $value
                }
            }
            dict set figures [$driver getName] [list [pin_arrival [tap_output $driver]] $root \
                [tap_latest $driver] [llength $pads] $delays]
        }
        return $figures
    }

    proc format_ps {value} {
        return [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }

    # The estimate of the clock stage, for the record
    estimate_parasitics -placement
    trunk_parasitics
    set estimate [branch_figures $drivers]
    read_spef $report_dir/extract_$step.spef
    set first [branch_figures $drivers]
    set pad_index 0
    set dbu [$block getDefUnits]
    # A branch that lost a pad gains none again, and the last round only
    # takes pads out, so that every pad that stays has been read extracted.
    # A pad put in by the feeder's end drove the wire to cfg_clk's tree root
    # and took 48.8 ps where the clock stage's took 25 ps, so a new pad
    # stands beside the net's first load.
    set lost {}

    # Far roots over the insertion limit
    # The clock stage puts a far root at the centre of its far leaves. Where
    # those lie on two sides of the gate cell, the root stands between them
    # and every far leaf hangs on one long wire: on final-24 the east free
    # branch's latest leaf, a switch macro's clock pin 50 um north of its
    # far root, read 352.0 ps against the 350 ps insertion limit, and as
    # the latest bare branch it set the goal of every pad. A bare branch
    # past the limit has its far leaves cut into two groups by their
    # positions, and each group gets a far root at its centre, fed by the
    # gate cell. The rounds of pads below then read the new tree extracted.
    proc load_points {net} {
        set dbu [[ord::get_db_block] getDefUnits]
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        return $points
    }
    proc points_centre {points} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    proc cut_points {points} {
        # Two groups, seeded by the extreme loads across the longer side of
        # the spread and settled by the nearer centre
        set xs [lsort -real [lmap point $points {lindex $point 1}]]
        set ys [lsort -real [lmap point $points {lindex $point 2}]]
        set axis [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 2 : 1}]
        set sorted [lsort -real -index $axis $points]
        set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
        for {set pass 0} {$pass < 20} {incr pass} {
            set groups [list {} {}]
            foreach point $sorted {
                set distances [lmap centre $centres {
                    expr {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1])}
                }]
                set index [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
                lset groups $index [concat [lindex $groups $index] [list $point]]
            }
            if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
            set next [list [points_centre [lindex $groups 0]] [points_centre [lindex $groups 1]]]
            if {$next eq $centres} break
            set centres $next
        }
        return $groups
    }
    set split_done 0
    foreach driver [lrange $drivers 0 end-1] {
        lassign [dict get $first [$driver getName]] gate root latest pads
        if {$pads || $latest eq "" || $latest <= $clock_insertion_limit} continue
        set far [$block findInst clock_local_[$driver getName]_far]
        if {$far eq "NULL"} {
            puts [format "ECO: clock %s is past the insertion limit at %.1f ps and has no far root" [$driver getName] $latest]
            continue
        }
        set far_net [[$far findITerm Y] getNet]
        set gate_net [[$far findITerm A] getNet]
        lassign [cut_points [load_points $far_net]] kept moved
        if {[llength $kept] < 1 || [llength $moved] < 1} continue
        lassign [points_centre $kept] x y
        $far setPlacementStatus PLACED
        $far setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set name clock_local_[$driver getName]_far_2
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [[$far getMaster] getName]] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$inst findITerm A] connect $gate_net
        [$inst findITerm Y] connect $net
        lassign [points_centre $moved] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach point $moved {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $net
        }
        assign_ndr -ndr trunk -net [$net getName]
        lappend held [$inst getName]
        lappend changed_nets $gate_net $far_net $net
        puts [format "ECO: clock %s at %.1f ps past the %.1f ps limit, far leaves cut into %d and %d" \
            [$driver getName] $latest $clock_insertion_limit [llength $kept] [llength $moved]]
        set split_done 1
    }
    if {$split_done} {
        finish_round $before $changed_nets
        extract_wires
    }

    for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
        set figures [branch_figures $drivers]
        set goal ""
        set slowest 0.0
        dict for {name figure} $figures {
            lassign $figure gate root latest pads delays
            foreach delay $delays {
                set slowest [expr {max($slowest, $delay)}]
            }
            if {$name eq [$cfg getName] || $pads} continue
            if {$goal eq "" || $latest > $goal} {
                set goal $latest
            }
        }
        if {$slowest == 0.0} {
            set slowest $clock_pad_default
        }
        puts [format "ECO: clock round %d, goal %.1f ps, slowest pad %.1f ps" $round $goal $slowest]
        if {$round > 1 || $split_done} {
            remove_fillers
            set before [cell_places]
            global_route -start_incremental
        }
        set changed_nets {}
        foreach driver $drivers {
            lassign [dict get $figures [$driver getName]] gate root latest pads delays
            set chain [pad_chain $driver]
            if {$latest > $goal && $pads} {
                set removed 0
                while {[llength $chain] && $latest > $goal} {
                    set latest [expr {$latest - [lindex $delays end]}]
                    set delays [lrange $delays 0 end-1]
                    lappend changed_nets [remove_pad [lindex $chain end]]
                    set chain [lrange $chain 0 end-1]
                    incr removed
                }
                puts [format "ECO: clock %s loses %d pads" [$driver getName] $removed]
                dict set lost [$driver getName] 1
            } elseif {$latest < $goal - $clock_balance_tolerance && $round < $clock_eco_rounds && $driver ne $cfg
                      && ![dict exists $lost [$driver getName]]} {
                set count [expr {int(($goal - $latest) / $slowest)}]
                for {set index 0} {$index < $count} {incr index} {
                    set net [[tap_output $driver] getNet]
                    set loads [lmap iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} continue
                        set iterm
                    }]
                    lassign [[lindex $loads 0] getAvgXY] found x y
                    set pad [insert_buffer -net [$net getName] -buffer_cell $clock_pad_buffer \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name clock_pad_eco_[incr pad_index] -net_name clock_pad_eco_${pad_index}_out]
                    set inst [sta::sta_to_db_inst $pad]
                    lappend changed_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
                }
                if {$count} {
                    puts [format "ECO: clock %s gains %d pads" [$driver getName] $count]
                }
            }
        }
        if {![llength $changed_nets]} break
        finish_round $before $changed_nets
        extract_wires
    }
    set last [branch_figures $drivers]
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clock_pad_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Branches before and after, on the estimate and the extraction
    set report [open $report_dir/clock_pads.rpt w]
    puts $report "Balance pads on the routed clock, mode [expr {[string match *shift* $::env(SDC)] ? "shift" : "func"}], corner [dict keys $corners]"
    puts $report "Arrivals in ps: driver's output, the latest root buffer after its pads, latest leaf"
    puts $report [format "%-30s %5s %22s %22s %5s %8s" branch pads "estimate" "extraction" pads "after"]
    foreach driver $drivers {
        set name [$driver getName]
        set row [format "%-30s %5d" $name [lindex [dict get $first $name] 3]]
        foreach figures [list $estimate $first] {
            lassign [dict get $figures $name] gate root latest
            append row [format " %6s %7s %7s" [format_ps $gate] [format_ps $root] [format_ps $latest]]
        }
        lassign [dict get $last $name] gate root latest pads
        append row [format " %5d %8s" $pads [format_ps $latest]]
        puts $report $row
    }
    set latest 0.0
    foreach driver [lrange $drivers 0 end-1] {
        set latest [expr {max($latest, [lindex [dict get $last [$driver getName]] 2])}]
    }
    puts $report [format "core_clk latest leaf %.1f ps, cfg_clk latest leaf %.1f ps" $latest [lindex [dict get $last [$cfg getName]] 2]]
    close $report
    puts [format "ECO: clock core_clk latest leaf %.1f ps, cfg_clk latest leaf %.1f ps" $latest [lindex [dict get $last [$cfg getName]] 2]]

    # Setup into the mapper's constants after the pads
    # Pulling their clock in takes skew that their input paths used.
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 100] {
        set end [get_full_name [get_property $path endpoint]]
        if {![string match u_mapper.u_constants* $end]} continue
        set worst $path
        break
    }
    if {$worst ne ""} {
        puts [format "Timing: clock constants setup %.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        report_checks -path_delay max -to [get_property $worst endpoint] -format full_clock_expanded -digits 1 > $report_dir/timing_constants.rpt
    } else {
        puts "Timing: clock constants setup above 100 ps"
    }
    report_step after
} else {
    finish_round $before $changed_nets
}

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
report_design_area
