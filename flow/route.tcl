# Global and detailed routing, M2 to M7, with fill

# The constraints propagate the clocks only once the tree is built.
set clock_tree_built 1
source flow/setup.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Routing resources
# M2 and M3 carry the cells' pins and the macros' channel wiring, so they
# give up some of their tracks where cells stand. M4 to M7 carry no pin, and their 5% held
# back made the neck between the north and south macros at 260 to 280 um
# overflow on 182 edges, each with free tracks (final-18's first route).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

# The die's margin outside the core carries no M2 or M3 wire: along the
# south edge the router ran nets on M2 between the die's edge and the
# switch's macros, and overflowed there (trial route-27). The ports enter
# on M4 and M5.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach layer {M2 M3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach box [list \
        [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
        [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
        [list [$die xMin] [$core yMin] [$core xMin] [$core yMax]] \
        [list [$core xMax] [$core yMin] [$die xMax] [$core yMax]]] {
        odb::dbObstruction_create $block $tech_layer {*}$box
    }
}

# Global route
# An overflow stops the stage here, before detailed routing; the
# congestion report names each overflowing edge (make congestion-map draws
# them).
# The router writes its congestion report again on each incremental call,
# so each call's report is kept under a name of its own.
proc check_congestion {copy} {
    global route_overflow_limit route_reserve_overflow_limit
    set path $::env(REPORT_DIR)/congestion.rpt
    # The router writes the report only where an edge overflows; its own
    # table of the call then shows none, which the make rule checks in the
    # log (Makefile, Routing).
    if {![file exists $path]} {
        set report [open $path w]
        close $report
    }
    file copy -force $path $::env(REPORT_DIR)/$copy
    set report [open $path]
    set text [read $report]
    close $report
    set overflow [regexp -all {violation type:} $text]
    set within 0
    foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        incr within [expr {$usage - $capacity <= 1}]
    }
    if {[regexp -all {comment: capacity:} $text] != $overflow} {
        error "Route: an overflowing edge in $copy has no capacity and usage"
    }
    puts "Route: global routing overflows on $overflow gcell edges, $within of them by one track ($copy)"
    if {$overflow - $within > $route_overflow_limit || $within > $route_reserve_overflow_limit} {
        error "Route: global routing overflows on $overflow gcell edges; see $copy"
    }
}
file delete -force $::env(REPORT_DIR)/congestion.rpt
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose -allow_congestion
check_congestion congestion_global.rpt

# Repair on global routes
# Setup repair here keeps every buffer, since it would take out the shift
# mode's hold buffers, which the functional constraints do not see.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
repair_design -case_ports -slew_margin 10
detailed_placement
file delete -force $::env(REPORT_DIR)/congestion.rpt
global_route -start_incremental
global_route -end_incremental
check_congestion congestion_incremental.rpt

# Antennas
repair_antennas
check_antennas

# Fill
# Decaps and fillers go in before detailed routing, so that the router sees them.
set fill_cells {}
foreach vt $vt_suffixes {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
set_thread_count $route_thread_count
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def

# Timing on the routed wires, slow corner for setup and fast for hold
estimate_parasitics -global_routing
foreach clock {core_clk cfg_clk cli_clk line_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1]
    puts [format "Timing: %-9s setup %7.1f ps at slow, hold %7.1f ps at fast" $clock \
        [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
}
report_design_area
