# Repair on the routed database
# A first session in shift mode sets scan_clk's pads on extracted wires
# (flow/scan_balance.tcl) and repairs the shift hold misses left. Slew and
# setup are repaired in a session with the slow corner alone, on extracted
# wires, with a margin for sign-off's own extraction. Hold is repaired with
# both corners loaded, so that its buffers keep setup at the slow corner,
# and only at the ends under its margin: each new cell near the crowded
# register-file pins costs the router. A last session repairs the slew that
# the others' routes left and routes until the router's violations are gone.
# Before scan_clk's pads, shift-mode hold repaired here put buffers on the
# ports' paths that broke functional setup by 144 ps, so only the ends that
# still miss are repaired, and the slew session repairs setup after it.

source flow/setup.tcl

set block [ord::get_db_block]
set step $::env(ECO_STEP)
set report_dir $::env(REPORT_DIR)

# Parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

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

# Repair
remove_fillers
set before [cell_places]
global_route -start_incremental
report_step before
set changed_nets {}
if {$step eq "route"} {
    # Slew left by the other steps' routes
    # The router's detours round the switch's south macros lengthen some
    # wires after the slew step has repaired them: final-16 ended with 14
    # slew misses, up to 650 ps against 320 ps.
    set mode_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $mode_ports
    repair_design -case_ports -slew_margin $eco_slew_margin
    set_case_analysis 0 $mode_ports
    report_step slew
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
detailed_placement

# Wires of moved cells
# The router keeps a wire whose pin has moved under it, so every net of a
# cell that moved, turned or changed its master is routed again.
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

# Fill and detailed route
set fill_cells {}
foreach vt $vt_suffixes {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
# A call that stops with violations left (DRT-9910) is followed by another:
# final-6 kept 28 after the first and none after the second. Taking out the
# wires of the nets in violations before the next call made it worse (55 to
# 84 in route-11). The last step routes even when it changed nothing, to
# clear what the others left.
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
if {[dict size $nets] || $step eq "route"} {
    set_thread_count $route_thread_count
    for {set call 1} {$call <= $eco_route_calls} {incr call} {
        detailed_route -output_drc $report_dir/drc_$step.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
        set violations [violation_count $report_dir/drc_$step.rpt]
        puts "ECO: $violations router violations after call $call"
        if {!$violations} break
    }
    check_antennas
}

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
report_design_area
