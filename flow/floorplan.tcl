# Outline, macros, taps, power grid and pins

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area from the synthesized netlist
# Flops are counted at the size of their scan twins, and the growth allowance
# covers the clock tree, hold buffers and repair.
set twin_area {}
foreach {flop twin} $scan_swap {
    foreach vt $vt_suffixes {
        set master [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt]
        dict set twin_area ${flop}_ASAP7_75t_$vt [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[dict exists $twin_area [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1.0 + $layout_growth) + $macro_area) / $core_utilization}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Outline
# The die is 4:1 and the core sits one margin inside it. Rows come in pairs
# so that every rail pair of the grid is whole.
set row_height 0.270
set site_width 0.054
set margin $core_margin
set die_height [expr {(2.0 * $margin * ($aspect_ratio + 1.0) + sqrt(pow(2.0 * $margin * ($aspect_ratio + 1.0), 2) - 4.0 * $aspect_ratio * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect_ratio)}]
set row_pairs [expr {int(ceil(($die_height - 2.0 * $margin) / (2.0 * $row_height)))}]
set core_height [expr {$row_pairs * 2.0 * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

source flow/scan_swap.tcl

# Macros
# Each group stands along the north or south edge of its unit, in pairs
# whose pin edges face a shared channel: the west macro of a pair is
# mirrored (MY) so that its pins, on the west edge in R0, face east. A group
# is centred on its unit unless the group west of it on the same edge
# pushes it east.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set edge_free [dict create north $core_west south $core_west]

proc place_macro_row {names edge centre} {
    global block dbu core_south core_north macro_channel macro_pair_gap edge_free
    set widths [lmap name $names { expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)} }]
    set gaps {}
    set row_width 0.0
    set index 0
    foreach width $widths {
        set gap [expr {$index == 0 ? 0.0 : ($index % 2 ? $macro_channel : $macro_pair_gap)}]
        lappend gaps $gap
        set row_width [expr {$row_width + $gap + $width}]
        incr index
    }
    set x [expr {max($centre - $row_width / 2.0, [dict get $edge_free $edge] + $macro_channel)}]
    set index 0
    foreach name $names width $widths gap $gaps {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {$x + $gap}]
        # place_macro moves a macro onto the pin tracks by up to half a
        # track, so it starts one track inside the core edge.
        set y [expr {$edge eq "north" ? $core_north - $height - 0.048 : $core_south + 0.048}]
        set orientation [expr {$index % 2 ? "R0" : "MY"}]

        # Pin column midway between tracks
        # We put the pin column halfway between two tracks of the layer above,
        # because a via on a track less than 11 nm from a pin's centre reaches
        # within 24 nm of the macro's own supply stripes, which begin 24 nm
        # behind the pins, and the router then shorts to them.
        set pin_low {}
        set pin_high {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pin_low [$box xMin]
                    lappend pin_high [$box xMax]
                    set pin_layer [$box getTechLayer]
                }
            }
        }
        set pin_middle [expr {([tcl::mathfunc::min {*}$pin_low] + [tcl::mathfunc::max {*}$pin_high]) / 2}]
        set upper_layer [[$pin_layer getUpperLayer] getUpperLayer]
        set tracks [[$block findTrackGrid $upper_layer] getGridX]
        set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set left [expr {round($x * $dbu)}]
        set column [expr {$orientation eq "R0" ? $left + $pin_middle : $left + [$master getWidth] - $pin_middle}]
        set offset [expr {($column - [lindex $tracks 0] - $track_pitch / 2) % $track_pitch}]
        if {$offset > $track_pitch / 2} {
            set offset [expr {$offset - $track_pitch}]
        }
        place_macro -macro_name $name -location [list [expr {($left - $offset) / double($dbu)}] $y] -orientation $orientation
        if {[lindex [$inst getLocation] 0] != $left - $offset} {
            error "Floorplan: place_macro moved $name off its pin column"
        }

        # The router still takes the inner of the two tracks now and then, so
        # we block it along the macro's height.
        set inner [expr {$column - $offset + ($orientation eq "R0" ? 1 : -1) * $track_pitch / 2}]
        set bottom [lindex [$inst getLocation] 1]
        odb::dbObstruction_create $block $upper_layer [expr {$inner - [$upper_layer getWidth] / 2}] $bottom \
            [expr {$inner + [$upper_layer getWidth] / 2}] [expr {$bottom + [$master getHeight]}]

        set x [expr {$x + $width}]
        incr index
    }
    dict set edge_free $edge $x
}

# Pairs by shared nets
# The two macros of a pair face one channel, so the macros that share the
# most nets, such as the two banks that take the same half of a write word,
# form the pairs. In name order the switch's south row paired the two halves
# of one bank, and each write data bit ran from one channel to the next over
# a macro on M6, the only east-west layer there, which left about 950
# router violations over those macros (trial route-25). The groups so
# paired are named in the settings; the elastic buffer's rows, paired so,
# crowded their read side (trial route-26).
proc macro_nets {name} {
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] 1
        }
    }
    return $nets
}

proc pair_by_nets {names} {
    if {[llength $names] < 4} {
        return $names
    }
    set scores {}
    foreach first $names {
        set first_nets [macro_nets $first]
        foreach second $names {
            if {[lsearch -exact $names $second] <= [lsearch -exact $names $first]} continue
            set shared 0
            dict for {net -} [macro_nets $second] {
                incr shared [dict exists $first_nets $net]
            }
            lappend scores [list $first $second $shared]
        }
    }
    set left $names
    set pairs {}
    foreach score [lsort -integer -decreasing -index 2 $scores] {
        lassign $score first second
        if {[lsearch -exact $left $first] < 0 || [lsearch -exact $left $second] < 0} continue
        lappend pairs [list [lsearch -exact $names $first] $first $second]
        set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $left $first] $second]
        if {[llength $left] < 2} break
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lappend ordered [lindex $pair 1] [lindex $pair 2]
    }
    return [concat $ordered $left]
}

foreach {group master pattern edge share} $macro_groups {
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
        $inst getName
    }]]
    if {![llength $names]} {
        error "Floorplan: no $master macro matches $pattern"
    }
    set centres [lmap value $share { expr {$core_west + $value * ($core_east - $core_west)} }]
    set centre [lindex $centres 0]
    if {$edge eq "both"} {
        # Whole pairs go north, so that the two halves of a word stay together.
        set half [expr {2 * ([llength $names] / 4)}]
        set north [lrange $names 0 $half-1]
        set south [lrange $names $half end]
        if {[lsearch -exact $macro_pairing $group] >= 0} {
            set north [pair_by_nets $north]
            set south [pair_by_nets $south]
        }
        place_macro_row $north north [lindex $centres 0]
        place_macro_row $south south [lindex $centres end]
        puts "Floorplan: $group rows, north [lmap name $north { regsub -all {^u_\w+\.|\.u_sram\.u_macro$|\.u_macro$} $name "" }], south [lmap name $south { regsub -all {^u_\w+\.|\.u_sram\.u_macro$|\.u_macro$} $name "" }]"
    } else {
        if {[lsearch -exact $macro_pairing $group] >= 0} {
            set names [pair_by_nets $names]
        }
        place_macro_row $names $edge $centre
    }
    puts "Floorplan: $group [llength $names] macros, $edge, centre [format %.1f $centre] um"
}

dict for {edge x} $edge_free {
    if {$x > $core_east} {
        error "Floorplan: the $edge macro row ends at [format %.1f $x] um, past the core"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "Floorplan: macro [$inst getName] is in no group"
    }
}

# Taps
# The halo cuts the rows round every macro; it keeps cells off the pin
# edges by one micron and leaves the channel for hold buffers.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/power_grid.tcl
source flow/pins.tcl

source flow/checks.tcl
check_macros
check_supplies

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
