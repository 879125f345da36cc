# Layout settings by stage

# Setup
set design oduxc
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set thread_count 4
set corners {slow SS fast FF}
set vt_suffixes {R L SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set typical_macro_derate 0.10
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set core_utilization 0.52
set aspect_ratio 4.0
set core_margin 1.08
# Scan, the clock tree, taps, hold and repair add about 13.5% to the
# synthesized cell area, so that the routed layout fills 52% of the core.
set layout_growth 0.135
set macro_halo 2.0
set macro_channel 15.0
set macro_pair_gap 2.0
set tap_distance 25

# Macro groups, west to east: name, master, instance pattern, edge, centre as a share of the core width
# The switch's north and south rows are set apart along the core, so that
# east-west routes can pass each of them on its open side. A row repeats
# every 33.72 um (two macros, the pair gap and a channel), so the north row
# moves as a whole: 15 um east of its centre at 0.79 it clears the map macro
# of the south row by about 4.9 um and the first egress macro by about
# 1.5 um, where the neck between them at 260 to 280 um overflowed in
# global routing on final-21 (73 edges).
set macro_groups {
    ingress  fakeregfile_64x64  *ingress*  north 0.09
    elastic  fakeregfile_128x64 *elastic*  both  0.22
    measure  fakeregfile_128x64 *measure*  south 0.38
    switch   fakeregfile_128x64 *switch*   both  {0.8297 0.63}
    egress   fakeregfile_64x64  *egress*   south 0.91
}

# Groups whose rows pair the macros that share the most nets (the
# switch's banks take the same write word), where the others pair by name
set macro_pairing {switch}

# Pins: interface, port patterns, edge, span as shares of the edge
# The express and line pins stay clear of the switch's south row, whose
# channels have no room for their escapes.
set pin_groups {
    config  {axi_* cfg_phase core_clk core_rst_n} west  {0.10 0.90}
    scan    {scan_*}                              west  {0.05 0.10}
    client  {cli_*}                               north {0.02 0.48}
    express {exp_*}                               south {0.33 0.52}
    line    {line_*}                              south {0.74 0.98}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7}
set supply_pin_layer M7

# Scan
set scan_chain_count 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Clock gates: region and gate pattern
# The clock script clones each gate at every trunk node whose quarter holds
# sinks of its region, and hangs the ungated sinks on the same cell with its
# enable tied high.
set clock_gates {
    g1 *u_g1_gate*
    g2 *u_g2_gate*
    g3 *u_g3_gate*
}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_tie_cell TIEHIx1_ASAP7_75t_SL

# Mapper constants' region: its centre as a share of the core width, on the
# boundary of the two middle quarters, and the density that sizes it
set constants_pattern u_mapper.u_constants.*
set constants_centre 0.50
set constants_density 0.60
# The express input's port registers, held in a strip this tall that
# reaches this far past the express pins on either side
set express_pin_pattern exp_*
set express_register_pattern u_express_in.in_*
set express_strip_height 8.0
set express_strip_reach 20.0

# Placement
set place_density 0.50

# Clock tree
# The trunk has three stages with no repeater between its splits: the root
# buffer drives the wire to the centre, the centre buffer those to the
# quarter points, and each quarter buffer those to its two nodes. The trunk
# is routed on M6 and M7 at the layers' minimum width (0.032 um) with twice
# their spacing, and reaches the cells' pins on M4 and M5 at 0.024 um with
# twice their spacing. On that wire, about 13 ohm per um, a stage's input
# costs delay on the wire ahead of it: the CKINVDCx20 inverters of final-22
# (11.9 fF each) took about 29 ps on the root wire and 15 ps on each centre
# wire, where a buffer of 2.3 fF input is slower in itself by less than that.
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_stage_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing 0.064
set trunk_lower_spacing 0.048
# Per um of the routed trunk with its vias, as sign-off's extraction reads
# the root net (189.3 um, 2,519 ohm, 30.3 fF in final-18). That extraction
# read the earlier 0.16 um wires at the minimum width's resistance already,
# so these figures hold for the minimum-width trunk.
set trunk_resistance 0.0133
set trunk_capacitance 0.160
set clock_port_buffer BUFx6f_ASAP7_75t_SL
# A branch below a node with more sinks than this is split into gate cells
# side by side, each within the limit, over parts that stand close together.
# Two buffer levels below a gate cell serve about 500 sinks (the plan's
# local-tree row of 85 ps).
set clock_branch_limit 500
# Local trees below the gate cells: a root buffer and leaf buffers of about
# this many sinks each
set clock_local_root BUFx24_ASAP7_75t_SL
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_sinks 32
# Widest half-perimeter of a leaf's group, and the root buffer's step from its
# gate cell towards its sinks, in um
set clock_leaf_span 24.0
set clock_root_reach 8.0
# Leaves farther than this from their root buffer, in um, may take a root
# buffer of their own
set clock_far_leaf 35.0
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_slew 60
# The tree builder spends skew on timing unless it is bounded.
set clock_tree_skew 20
# Pads in the trees' own threshold, so that padded and bare branches keep
# their balance from the slow corner to the fast one.
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set clock_balance_tolerance 5
# Rounds of pads on the routed clock, and a pad's delay where none stands
set clock_eco_rounds 3
set clock_pad_default 15.0
# core_clk's insertion limit at SS, in ps, past which a bare branch's far
# leaves are split on the routed clock
set clock_insertion_limit 350.0
set scan_feeder_reach 60
# Feeders of the scan clock and of the other clocks take the trunk's wide
# wire, on which 150 um cost about 8 ps, so a repeater every 150 um.
set feeder_repeater_distance 150
# Most pads on scan_clk's way into one mux, and half a pad's delay at SS
set scan_pad_limit 60
set scan_pad_tolerance 8
set hold_margin 15
# Shift-mode hold is repaired only in the clock tree stage. A margin of
# 30 ps there left more shift misses after routing, not fewer, and 22 slew
# misses at the chains' ends.
set shift_hold_margin 15

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M6
set route_thread_count 8
# Detailed routing starts only from a global route with no overflow. The
# limit stood at 200 edges up to final-21, whose global route overflowed on
# 73 edges at the neck between the north and south switch macros and over
# the south macros, and the router then left 1,369 violations for the
# repair stage (about 100 minutes of it).
set route_overflow_limit 0
# Edges over by one track are taken up to this count. Every such edge in
# the first routes of release 1.4 lay above the switch's south corner, over
# the M2 reserve above with free tracks (the router's own note), and the
# overflow moved along the south row with the placement draw (run record
# "The switch's south corner").
set route_reserve_overflow_limit 2

# ECO on the routed database
# The repair stage times on sign-off's own reading of the wires
# (flow/extract.tcl), so its margins only keep what the later steps' routes
# take: those of final-18 (10 ps in func mode, 20 ps in shift mode) were for
# the layout's own extraction, which read up to 40 ps more hold than
# sign-off's, and in shift mode the first step added 1,215 cells (final-20).
set eco_setup_margin 10
set eco_hold_margin 5
set eco_shift_hold_margin 5
set eco_mend_margin 25
set eco_mend_setup 20
set eco_mend_cell HB4xp67_ASAP7_75t_SL
set eco_route_calls 4
# Rounds of the last step, each a repair, a route and an extraction
set eco_last_rounds 3
set eco_slew_margin 10
# Hold that a hold buffer's removal must leave at the fast corner in func
# mode; shift mode had 16 ps less on the same input paths (final-11).
set eco_unhold_margin 40
