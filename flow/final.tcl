# Extraction, reports, the netlist and the LEF abstract

# The constraints propagate the clocks only once the tree is built.
set clock_tree_built 1
source flow/setup.tcl

set report_dir $::env(REPORT_DIR)
set out [file rootname $::env(LAYOUT_OUT)]

check_placement
drt::check_drc -output_file $report_dir/drc.rpt

write_db $::env(LAYOUT_OUT)
write_def $out.def
set fill_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && [lsearch -exact $fill_cells $master] < 0} {
        lappend fill_cells $master
    }
}
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out.v
write_abstract_lef -bloat_occupied_layers $out.lef

# The abstract names its generator in place of the layout tool's stamp, so
# that the committed copy under views/ says where it comes from.
set channel [open $out.lef]
set text [read $channel]
close $channel
regsub {^#[^\n]*\n} $text "" text
set channel [open $out.lef w]
puts -nonewline $channel "# Abstract of $design, written by flow/final.tcl (make final) from the routed database; regenerate, do not edit.\n$text"
close $channel

# Parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef

# Timing on extracted wires
# Setup and hold come from one corner a session (flow/final_timing.tcl).
# scan_en and scan_mode change with the mode, so their trees' slew is
# counted with them free, as sign-off judges it: final-18 counted none while
# sign-off found a scan_en leaf at 445 ps.
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/timing_limits.rpt
set_case_analysis 0 $mode_ports
set file [open $report_dir/timing_limits.rpt]
puts "Timing: [regexp -all {VIOLATED} [read $file]] slew, capacitance or fanout violations"
close $file
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_design_area
