# Libraries, design and constraints for every layout stage

source flow/settings.tcl
set_thread_count $thread_count

set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
# Sequential cells from the copies without the clock gates' conditions
# (Makefile, "Sequential libraries"); a step without them stops.
set seq_lib_dir $::env(SEQ_LIB_DIR)

# Corners
# A view or a report may load one corner alone.
if {[info exists ::env(CORNER)]} {
    set corners [dict filter $corners key $::env(CORNER)]
}

# The macros have a typical view only, so it serves both corners under a
# wider derate that the constraints set.
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt $vt_suffixes {
        read_liberty -corner $corner $seq_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        foreach group {INVBUF AO OA SIMPLE} date {220122 211120 211120 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# Design
if {[info exists ::env(LAYOUT_IN)]} {
    read_db $::env(LAYOUT_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Timer settings of the reporting sessions, kept with the tools (tools/)
# The layout stages keep the layout tool's defaults, which read setup and
# hold a few ps more pessimistically than sign-off. A report, a view or a
# model check without these settings stops.
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
} elseif {[info exists ::reporting_session]} {
    error "the timer settings of the reporting sessions (TIMING_HOOK) are not given"
}

source $platform_dir/setRC.tcl
if {[info exists ::env(LAYOUT_IN)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
}
