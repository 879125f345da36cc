# Placement with clock gates and scan chains, timed at the slow corner

source flow/setup.tcl
source flow/scan_domains.tcl

# Port buffers
# scan_en and scan_mode sit under case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_buffered
}

source flow/clock_gates.tcl

# First placement, for the chains' order
global_placement -density $place_density -random_seed 1

# The constants' region guides the first placement only. Held as a fence
# through the timing-driven pass, it kept every other cell out of a band
# across the core and overflowed global routing on over 5,000 edges, and the
# legalizer would push the clock tree's and the repairs' buffers for these
# flops to its edge.
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup constants]
foreach region [$block getRegions] {
    if {[$region getName] eq "constants"} {
        odb::dbRegion_destroy $region
    }
}
source flow/scan_stitch.tcl
for {set index 0} {$index < $scan_chain_count} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_${index}_port -net_name scan_in_${index}_buffered
}

# Placement with the chains, then repair
# -case_ports lets repair build the buffer tree of scan_en, which the
# functional constraints hold at 0.
global_placement -incremental -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Setup repair at the slow corner, with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/checks.tcl
check_macros
check_supplies
check_endpoints

# Timing, slow corner
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    report_checks -corner slow -path_group $clock -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $report_dir/timing_$clock.rpt
    set failing [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "Timing: %-9s worst %7.1f ps, total %9.1f ps, %d ends failing" $clock [get_property [lindex $worst 0] slack] $total [llength $failing]]
}
report_checks -corner slow -path_delay min -group_path_count 5 -digits 1 > $report_dir/timing_hold.rpt
report_checks -corner slow -path_group asynchronous -digits 1 > $report_dir/timing_asynchronous.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/timing_limits.rpt
report_design_area

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
write_verilog -remove_cells [list $tap_master] [file rootname $::env(LAYOUT_OUT)].v
