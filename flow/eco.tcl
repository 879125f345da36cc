# Repair on the routed database
# Slew and setup are repaired in a session with the slow corner alone, on
# extracted wires, with a margin for sign-off's own extraction. Hold is
# repaired with both corners loaded, so that its buffers keep setup at the
# slow corner, and only at the ends under its margin: each new cell near the
# crowded register-file pins costs the router.
# Shift-mode hold is left to the clock tree stage: repaired here, its buffers
# on the ports' paths broke functional setup by 144 ps, which no repair in
# shift mode can see.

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
if {$step eq "slew"} {
    repair_design -case_ports -slew_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    report_step setup
} elseif {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    report_step hold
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
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength [dict keys $nets]] nets of [expr {[dict size $after] - [dict size $before]}] new and moved cells routed again"
global_route -end_incremental

# Fill and detailed route
set fill_cells {}
foreach vt $vt_suffixes {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
if {[dict size $nets]} {
    set_thread_count $route_thread_count
    detailed_route -output_drc $report_dir/drc_$step.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    check_antennas
}

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
report_design_area
