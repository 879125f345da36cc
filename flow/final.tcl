# Checks, the netlist and the LEF abstract of the routed database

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

# Parasitics and timing
# The parasitics of record are sign-off's reading of the wires
# (flow/extract.tcl), written next to this database by the make rule; the
# layout tool's own extraction is quoted nowhere. Timing, the limits and the
# skew come from flow/final_timing.tcl on that SPEF, one mode and corner a
# session.
report_design_area
