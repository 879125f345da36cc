# Parasitics as sign-off's extraction reads the wires
# Run by the open layout tool on a DEF that the repair stage writes. The
# layout tool's own extractor reads a wire at its drawn width, where the
# extraction rules give each layer's resistance at one width only, which
# sign-off's extractor takes for every wire. On the trunk's 0.16 um wires
# the two read 1,151 ohm and 2,996 ohm for the same net, and sign-off's
# reading put core_clk's leaves about 40 ps later (final-18), so hold that
# the layout's own reading met by +1.6 ps missed by 38.3 ps at sign-off.
# The repair stage therefore times on this reading.
# The cut layers take the platform's via resistances, which its RC settings
# give in kilo-ohms and the technology LEF leaves out.

source flow/settings.tcl
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
}
puts "Extraction: $cuts cut layers with the platform's via resistances"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
