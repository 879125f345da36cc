# Fill, extraction, reports and the netlist

source flow/setup.tcl

set fill_cells {}
foreach vt $vt_suffixes {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

set report_dir $::env(REPORT_DIR)
drt::check_drc -output_file $report_dir/drc.rpt
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] [file rootname $::env(LAYOUT_OUT)].v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(LAYOUT_OUT)].spef
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1]
    puts [format "Timing: %-9s setup %7.1f ps at slow, hold %7.1f ps at fast" $clock \
        [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
}
report_design_area
