# Clock trees, timing repair and hold at both corners

source flow/setup.tcl

# Tree
# Clock wires are priced on M5, where the tree is routed; the platform's
# default is three times as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair, setup at the slow corner and hold at both
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def

# Reports
set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_latency -digits 1 > $report_dir/clock_latency.rpt
foreach {region pattern node side} $clock_gates {
    foreach pin [get_pins -hierarchical $pattern/CLK] {
        report_arrival -scene slow -digits 1 [get_full_name $pin] >> $report_dir/clock_gates.rpt
    }
}
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    report_checks -corner slow -path_group $clock -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $report_dir/timing_$clock.rpt
    set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1]
    puts [format "Timing: %-9s setup %7.1f ps at slow, hold %7.1f ps at fast" $clock \
        [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
}
report_design_area
