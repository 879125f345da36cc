# Timing of the routed block in one mode at one corner

# It reads the parasitics of flow/extract.tcl, as the repair stage does. On
# the layout tool's own extraction final-21 read -18.3 ps of core_clk setup
# and -15.9 ps of shift hold at FF, where the sign-off read +12.3 ps and
# +2.2 ps; on this reading the final stage gives +12.3 ps too.
set clock_tree_built 1
source flow/setup.tcl

set corner [lindex [dict keys $corners] 0]
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
read_spef $::env(SPEF)

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -digits 1 > $report_dir/timing_${mode}_${corner}_$side.rpt
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set figures {}
    foreach side {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            lappend figures $check "   none"
        } else {
            lappend figures $check [format %7.1f [get_property $path slack]]
        }
    }
    puts [format "Timing: %-5s %-4s %-9s setup %s ps, hold %s ps" $mode $corner $clock \
        [dict get $figures setup] [dict get $figures hold]]
}
